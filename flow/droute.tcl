# Chennai-GRE detailed route

source [file dirname [info script]]/setup.tcl
if {[info exists ::env(GRE_THREADS)]} {
  set_thread_count $::env(GRE_THREADS)
}
set report_dir $::env(GRE_REPORTS)
file mkdir $report_dir

set ::clock_tree_built 1
gre_read_design $::env(GRE_INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "detailed route: $::env(GRE_INPUT) holds no global routes"
}

# Route in detail on the layers set above
set start [clock seconds]
detailed_route -output_drc $report_dir/5_2_route.drc.rpt -drc_report_iter_step 10 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# Check antennas
# The ASAP7 technology LEF gives no antenna rules, so the check is run for the record and no diodes are inserted.
check_antennas -report_file $report_dir/5_2_route.antenna.rpt

# Count nets without wires and router violations
# A database with router violations is kept, so that sign-off reports them, but one with unrouted nets is not.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set violations 0
if {[file exists $report_dir/5_2_route.drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $report_dir/5_2_route.drc.rpt]]]]
}
puts "detailed route: [llength $unrouted] unrouted nets, $violations router violations"
if {[llength $unrouted]} {
  gre_save [file rootname $::env(GRE_OUTPUT)]-failed.odb
  error "detailed route: unrouted nets remain: [lrange $unrouted 0 9]"
}
gre_save $::env(GRE_OUTPUT)
