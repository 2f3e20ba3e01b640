# Chennai-GRE revision B0 ECO route

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count [expr {[info exists ::env(GRE_THREADS)] ? $::env(GRE_THREADS) : $flow_threads}]
set report_dir $::env(GRE_REPORTS)
file mkdir $report_dir

# Read the held design
# Every net but the changed ones is a special net here, with its A0 wiring as fixed shapes, so the router routes
# the changed nets alone and needs no access point on any other pin.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# Read the master copies of the cells on the changed nets
# Their pins are reached on the M2 pads of the A0 VIA12s that stay, on their own M2, or else only where a new VIA12
# pad fits inside the pin.
if {$::env(GRE_ECO_LEF) ne ""} {
  read_lef $::env(GRE_ECO_LEF)
}
read_def $::env(GRE_INPUT)
set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend routed $net
  }
}
puts "eco route: [llength $routed] nets to route"

# Keep the changed nets off the boxes where the check of an earlier round's spliced routing found a violation
# Each line of the file is 'keepout LAYER X1 Y1 X2 Y2' in database units; an empty file adds none.
set tech [ord::get_db_tech]
set keepouts 0
set file [open $::env(GRE_KEEPOUTS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6 || [lindex $line 0] ne "keepout" || [$tech findLayer [lindex $line 1]] eq "NULL"} {
    error "eco route: cannot read '$line' in $::env(GRE_KEEPOUTS)"
  }
  odb::dbObstruction_create $block [$tech findLayer [lindex $line 1]] {*}[lrange $line 2 5]
  incr keepouts
}
close $file
puts "eco route: $keepouts keep-outs"

# Route the changed nets globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
global_route -verbose

# Route them in detail with every VIA12 inside its pin
# A VIA12 whose M1 pad reaches past the end of a pin would change M1, which B0 must keep as A0 drew it.
set start [clock seconds]
detailed_route -output_drc $report_dir/eco_b0_route.drc.rpt \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
puts "eco route: detailed route [expr {[clock seconds] - $start}] s"

# Count unrouted nets and router violations
set unrouted {}
foreach net $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set violations 0
if {[file exists $report_dir/eco_b0_route.drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $report_dir/eco_b0_route.drc.rpt]]]]
}
puts "eco route: [llength $unrouted] unrouted nets, $violations router violations"
if {[llength $unrouted] || $violations} {
  error "eco route: [llength $unrouted] unrouted nets and $violations violations"
}
write_def $::env(GRE_OUTPUT)
