# Chennai-GRE pin placement

set block [ord::get_db_block]
set pin_layer M5
set pin_size {0.024 0.288}
set track_offset 0.012
set track_pitch 0.048
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Snap a position to the M5 track grid
proc gre_track_x {x} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

# List a bus bit by bit from bit 0
proc gre_bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Order the north edge as the uplink fabric router abuts it
set north_pins [concat \
  [gre_bus s_axis_tdata 128] s_axis_tvalid s_axis_tready s_axis_tlast \
  [gre_bus m_axis_res_tdata 64] m_axis_res_tvalid m_axis_res_tready m_axis_res_tlast \
  rb_req_valid rb_req_ready [gre_bus rb_req_slot 4] \
  [gre_bus m_axis_rb_tdata 128] m_axis_rb_tvalid m_axis_rb_tready m_axis_rb_tlast]
if {[llength $north_pins] != 335} {
  error "pins: [llength $north_pins] north pins, expected 335"
}

# Spread the north pins evenly over the core width
set north_x0 [expr {$core_margin + 2.0}]
set north_x1 [expr {$die_width - $core_margin - 2.0}]
set north_step [expr {($north_x1 - $north_x0) / ([llength $north_pins] - 1)}]
set index 0
foreach name $north_pins {
  set x [gre_track_x [expr {$north_x0 + $index * $north_step}]]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] -pin_size $pin_size -force_to_die_boundary
  incr index
}
puts [format "north: %d pins, pitch %.3f um" [llength $north_pins] $north_step]

# Put clocks and resets at the centre of the south edge and each scan chain under its slice
set centre [expr {$die_width / 2}]
set slice [expr {$core_width / $core_chain_count}]
set south_wish [list \
  clk_core [expr {$centre - 1.0}] clk_sched [expr {$centre + 1.0}] \
  rst_core_n [expr {$centre - 3.0}] rst_sched_n [expr {$centre + 3.0}] \
  test_mode [expr {$centre - 5.0}] scan_en [expr {$centre - 7.0}] \
  {scan_in[7]} [expr {$centre + 5.0}] {scan_out[7]} [expr {$centre + 7.0}]]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set middle [expr {$core_margin + ($chain + 0.5) * $slice}]
  lappend south_wish "scan_in\[$chain\]" [expr {$middle - 1.5}] "scan_out\[$chain\]" [expr {$middle + 1.5}]
}
set south_pins [lsort -real -stride 2 -index 1 $south_wish]
if {[llength $south_pins] != 44} {
  error "pins: [expr {[llength $south_pins] / 2}] south pins, expected 22"
}

# Keep south pins at least 1 um apart
set last_x -100.0
foreach {name x} $south_pins {
  set x [gre_track_x [expr {max($x, $last_x + 1.0)}]]
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  set last_x $x
}
puts "south: [expr {[llength $south_pins] / 2}] pins"

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pins: [$bterm getName] has no pin"
  }
}
