# Chennai-GRE OpenROAD setup

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings.tcl

set_thread_count $flow_threads

# Read physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read timing views by corner
source $platform_dir/liberty_suppressions.tcl
# The platform's FF SIMPLE RVT view is a newer release whose XOR arcs are split apart from the SS view, warned once per arc.
suppress_message STA 1111
# SS with maximum RC sets up, FF with minimum RC holds. The macros bring their typical view to both, derated in the SDC.
define_corners ss ff
foreach lib [concat [gre_cell_libs SS] $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat [gre_cell_libs FF] $macro_libs] {
  read_liberty -corner ff $lib
}

# Set parasitics and cell limits once a design is loaded
proc gre_design_setup {} {
  global platform_dir dont_use_cells
  source $platform_dir/setRC.tcl
  # Estimate clock wires on M5, which the tree uses, in place of the platform's average.
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

# Connect every supply pin, new cells included
proc gre_connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# Read a stage database
proc gre_read_design {database} {
  read_db $database
  gre_design_setup
  gre_read_sdc flow
}

# Read the constraints in one mode
proc gre_read_sdc {mode} {
  global sdc_file
  set ::env(GRE_MODE) $mode
  read_sdc $sdc_file
}

# Write a stage database
proc gre_save {database} {
  puts "write $database"
  write_db $database
}
