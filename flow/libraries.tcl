# Chennai-GRE libraries and views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours, primary first
set vt_tags {L R SL}
set primary_vt L

# Standard-cell Liberty by corner
proc gre_cell_libs {corner {tags {}}} {
  global lib_dir vt_tags
  if {![llength $tags]} {
    set tags $vt_tags
  }
  set files {}
  foreach tag $tags {
    lappend files $lib_dir/asap7sc7p5t_AO_${tag}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${tag}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# Macros, typical view only
set macro_masters {fakeram7_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x28}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells kept out of synthesis and repair
# DFFHQx4 and the multi-drive flops have no scan twin, so every flop maps to DFFHQNx1 and can be swapped for SDFHx1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQNx2_* DFFLQNx3_* SDFL* ICG* DHL* DLL*}
