# Chennai-GRE fill, final views and report

source [file dirname [info script]]/setup.tcl
if {[info exists ::env(GRE_THREADS)]} {
  set_thread_count $::env(GRE_THREADS)
}
source $flow_root/flow/report.tcl
set stage_dir [file dirname $::env(GRE_OUTPUT)]
set report_dir $::env(GRE_REPORTS)
file mkdir $report_dir

set ::clock_tree_built 1
gre_read_design $::env(GRE_INPUT)

# Fill the rows
# Only plain fillers are used, since decap cells placed after routing can break spacing to the wires above them.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
gre_connect_supplies
check_placement -verbose

# Write the final views before extraction, which drops the router's patches
gre_save $::env(GRE_OUTPUT)
write_def [file rootname $::env(GRE_OUTPUT)].def
write_verilog [file rootname $::env(GRE_OUTPUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(GRE_OUTPUT)].pg.v

# Extract parasitics and read them at both corners
set spef [file rootname $::env(GRE_OUTPUT)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

# Report each mode
foreach mode {func shift} {
  gre_read_sdc $mode
  report_clock_skew -setup -scenes ss > $report_dir/6_final_$mode.skew.rpt
  report_clock_skew -hold -scenes ff >> $report_dir/6_final_$mode.skew.rpt
  report_clock_latency -scenes ss > $report_dir/6_final_$mode.latency.rpt
  report_clock_latency -scenes ff >> $report_dir/6_final_$mode.latency.rpt
  gre_report $report_dir/6_final_$mode
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical.rpt
