# Chennai-GRE global route

source [file dirname [info script]]/setup.tcl
if {[info exists ::env(GRE_THREADS)]} {
  set_thread_count $::env(GRE_THREADS)
}
set report_dir $::env(GRE_REPORTS)
file mkdir $report_dir
source $flow_root/flow/report.tcl

set ::clock_tree_built 1
gre_read_design $::env(GRE_INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Draw the spare landings
# Each spare output gets a VIA12 inside its pin and a short M2 landing as fixed wiring, so that a later metal-only
# change reaches it on M2 and above.
if {$spare_landings} {
  source $flow_root/flow/landings.tcl
  gre_spare_landings
}

# Reserve routing resources by layer
# M2 and M3 carry the pin access of dense rows and the M2 followpins, so they keep most in reserve. The upper layers stay close to full use.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1

# Route globally
# The run carries on through overflow so that the congestion report and timing are written, and fails at the end.
set congestion_report $report_dir/5_1_grt.congestion.rpt
file delete -force $congestion_report
set start [clock seconds]
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

# Report timing with global-route parasitics
estimate_parasitics -global_routing
gre_report $report_dir/5_1_grt_before_repair

# Fail on overflow
# A congested database is saved under another name, so that make never takes it for a finished stage.
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  gre_save [file rootname $::env(GRE_OUTPUT)]-failed.odb
  error "global route: overflow remains, see $congestion_report"
}

# Repair slew, setup and hold with global-route parasitics
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "repair at global route: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] hold cells added, [expr {[clock seconds] - $start}] s"

# Give the hold paths from input ports a wider margin
# Each endpoint short of the margin at FF gets a chain of BUFx2 at its pin, one for each 8 ps that it lacks.
if {$port_hold_margin > $hold_margin} {
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner ff -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $port_hold_margin]
  set short {}
  foreach path $paths {
    dict set short [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set port_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set port_buffers 0
  dict for {pin_name slack} $short {
    set count [expr {min(4, int(ceil(($port_hold_margin - $slack) / 8.0)))}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $pin_name] -location $location \
        -buffer_name port_hold_$port_buffers -net_name port_hold_net_$port_buffers
      incr port_buffers
    }
    puts [format "port hold: %s at %.1f ps gets %d buffers" $pin_name $slack $count]
  }
  puts "port hold: $port_buffers buffers on [dict size $short] endpoints below $port_hold_margin ps"
}

# Legalize the repairs and route their nets again
set repair_congestion $report_dir/5_1_grt_repair.congestion.rpt
file delete -force $repair_congestion
global_route -start_incremental
detailed_placement
gre_connect_supplies
global_route -end_incremental -congestion_report_file $repair_congestion
check_placement -verbose
if {[file exists $repair_congestion] && [file size $repair_congestion] > 0} {
  gre_save [file rootname $::env(GRE_OUTPUT)]-failed.odb
  error "global route: overflow after repair, see $repair_congestion"
}

# Report timing after repair
estimate_parasitics -global_routing
report_clock_skew -setup -scenes ss > $report_dir/5_1_grt.skew.rpt
report_clock_skew -hold -scenes ff >> $report_dir/5_1_grt.skew.rpt
gre_report $report_dir/5_1_grt
gre_save $::env(GRE_OUTPUT)
