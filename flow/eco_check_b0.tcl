# Chennai-GRE revision B0 ECO check of the spliced routing

# The router of the held session leaves corner spacing between its new wires and the fixed special wiring unchecked,
# and the kept A0 VIA12s with their M2 join the new wires only after it. This session reads the spliced database, in
# which every net is a regular net again, and runs the router's rule check over the area of the changed nets, so that
# flow/eco_b0.tcl can move the changed wires off each violation before any route of the whole database.

source [file dirname [info script]]/settings.tcl
set_thread_count [expr {[info exists ::env(GRE_THREADS)] ? $::env(GRE_THREADS) : $flow_threads}]

read_db $::env(GRE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The area of the changed nets: their pins' box, with a margin for wires that leave it
set names [split [string trim [read [open $::env(GRE_NETS)]]] \n]
if {[llength $names] == 0} {
  error "eco check: no nets listed in $::env(GRE_NETS)"
}
set margin [expr {5 * $dbu}]
set box {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco check: net $name is missing or has no wire"
  }
  set pins [$net getTermBBox]
  set this [list [expr {[$pins xMin] - $margin}] [expr {[$pins yMin] - $margin}] \
    [expr {[$pins xMax] + $margin}] [expr {[$pins yMax] + $margin}]]
  if {$box eq ""} {
    set box $this
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $this 0])}] [expr {min([lindex $box 1], [lindex $this 1])}] \
      [expr {max([lindex $box 2], [lindex $this 2])}] [expr {max([lindex $box 3], [lindex $this 3])}]]
  }
}

# Check in windows of 2 um. The rule check clips shapes at the edges of its windows, and the route's grid of 0.57 um
# gave some hundred false markers there on untouched A0 nets, and a dozen on spare_40_low, which the sign-off's routing
# check of the same wiring did not report. Markers on A0 wiring alone are left to that check.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
set die [$block getDieArea]
set step [expr {2 * $dbu}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set start [clock seconds]
drt::check_drc -box $box -output_file $::env(GRE_REPORT) -marker_name eco_check
set category [$block findMarkerCategory eco_check]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts [format "eco check: %d markers in (%.3f %.3f) - (%.3f %.3f) um, %d s" $count \
  {*}[lmap value $box {expr {$value / double($dbu)}}] [expr {[clock seconds] - $start}]]
