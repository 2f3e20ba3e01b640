# Chennai-GRE floorplan and scan check

set settings_file $::env(GRE_SETTINGS)
source $settings_file
set database $::env(GRE_INPUT)
set failures {}
set tolerance_pct 1.0

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

puts "check: $database against $settings_file"

# Check the flow settings
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7"} {
  fail "signal layers are $min_routing_layer to $max_routing_layer, expected M2 to M7"
} else {
  pass "signal layers M2 to M7"
}
if {abs($core_utilization - 0.53) > 1e-9 || abs($core_aspect - 2.0) > 1e-9} {
  fail "settings ask for utilization $core_utilization and aspect $core_aspect, expected 0.53 and 2.0"
} else {
  pass "settings: utilization 0.53, aspect 2.0"
}
if {$core_chain_count != 7 || $sched_chain_count != 1} {
  fail "settings ask for $core_chain_count + $sched_chain_count chains, expected 7 + 1"
}
if {$spare_pitch > 30.0} {
  fail "spare pitch $spare_pitch um is over 30 um"
}
if {$macro_edge_clearance < 14.0} {
  fail "macro edge clearance $macro_edge_clearance um is under 14 um"
}

# Load the placed design
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Check outline and starting utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 2.0) > 0.02} {
  fail [format "core %.2f x %.2f um has aspect %.3f, expected 2.0" $core_width $core_height $aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}
# The die and core are frozen since RTL freeze (the plan, section RTL freeze), so that every layout keeps the pins
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 271.728) > 0.0005 || abs($die_height - 137.970) > 0.0005 || abs($core_width - 267.408) > 0.0005 \
    || abs($core_height - 133.650) > 0.0005} {
  fail [format "die %.3f x %.3f um and core %.3f x %.3f um, expected the frozen 271.728 x 137.970 and 267.408 x 133.650" \
    $die_width $die_height $core_width $core_height]
} else {
  pass [format "die %.3f x %.3f um and core %.3f x %.3f um, as frozen" $die_width $die_height $core_width $core_height]
}
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL" || $property eq ""} {
  fail "the database holds no synthesized cell area"
  set synth_area 0.0
} else {
  set synth_area [$property getValue]
}
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set start_pct [expr {100.0 * ($synth_area + $macro_area) / ($core_width * $core_height)}]
if {abs($start_pct - 53.0) > $tolerance_pct} {
  fail [format "starting utilization %.2f%%, expected 53%% within a point" $start_pct]
} else {
  pass [format "starting utilization %.2f%% (cells %.1f um2, macros %.1f um2)" $start_pct $synth_area $macro_area]
}

# Check macro roles and orientations
set matched {}
foreach {role master pattern orient expected} $macro_roles {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp -nocase -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $expected} {
    fail "$role matched [llength $found] macros, expected $expected"
  }
  foreach inst $found {
    lappend matched $inst
    if {[$inst getOrient] ne $orient} {
      fail "$role [$inst getName] is [$inst getOrient], expected $orient"
    }
  }
  set role_insts($role) $found
  pass "$role: [llength $found] in $orient"
}
if {[llength [lsort -unique $matched]] != [llength $macros]} {
  fail "[llength $macros] macros, [llength [lsort -unique $matched]] matched by one role each"
}

# Check the lane banks sit in their own lane along the south edge
set lane_width [expr {$core_width / $lane_count}]
foreach role {channel_bank working_bank} {
  foreach inst $role_insts($role) {
    regexp -nocase -- $lane_pattern [$inst getName] -> lane
    set box [$inst getBBox]
    set x0 [expr {[um [expr {[$box xMin] - [$core xMin]}]] - $lane * $lane_width}]
    set x1 [expr {[um [expr {[$box xMax] - [$core xMin]}]] - $lane * $lane_width}]
    if {$x0 < -0.01 || $x1 > $lane_width + 0.01 || [$box yMin] != [$core yMin]} {
      fail "$role [$inst getName] lies outside lane $lane or off the south edge"
    }
  }
}

# Check the R-store pair faces across one channel
if {[llength $role_insts(rstore_west)] == 1 && [llength $role_insts(rstore_east)] == 1} {
  set west [[lindex $role_insts(rstore_west) 0] getBBox]
  set east [[lindex $role_insts(rstore_east) 0] getBBox]
  set channel [um [expr {[$east xMin] - [$west xMax]}]]
  if {$channel <= 0 || [$west yMin] != [$east yMin]} {
    fail "the R-store macros do not face each other across a channel"
  } else {
    pass [format "R-store channel %.2f um" $channel]
  }
}

# Check macro clearances and halos
foreach inst $macros {
  set box [$inst getBBox]
  foreach {edge gap} [list west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
                           south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]] {
    if {$gap > 0.001 && $gap < $macro_edge_clearance} {
      fail [format "%s is %.2f um from the %s core edge, neither flush nor 14 um" [$inst getName] $gap $edge]
    }
  }
}
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells in macro halos"
} else {
  pass "no cell within $macro_halo um of a macro"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < [llength $macros]} {
  fail "$soft soft blockages for [llength $macros] macro pin channels"
} else {
  pass "$soft soft blockages in front of macro pins"
}

# Check pin sides and the north order
set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port [$bterm getName] has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    lappend north [list [$bterm getName] [$box xMin]]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend south [list [$bterm getName] [$box xMin]]
  } else {
    fail "port [$bterm getName] is on neither the north nor the south edge"
  }
}
set expected_north {}
foreach {name width} {s_axis_tdata 128 s_axis_tvalid 0 s_axis_tready 0 s_axis_tlast 0
                      m_axis_res_tdata 64 m_axis_res_tvalid 0 m_axis_res_tready 0 m_axis_res_tlast 0
                      rb_req_valid 0 rb_req_ready 0 rb_req_slot 4
                      m_axis_rb_tdata 128 m_axis_rb_tvalid 0 m_axis_rb_tready 0 m_axis_rb_tlast 0} {
  if {$width} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend expected_north "$name\[$bit\]"
    }
  } else {
    lappend expected_north $name
  }
}
set north_order [lmap item [lsort -integer -index 1 $north] {lindex $item 0}]
if {$north_order ne $expected_north} {
  set first [lsearch -exact -not [lmap a $north_order b $expected_north {expr {$a eq $b}}] 1]
  fail "north edge: [llength $north_order] pins, order differs first at position $first ([lindex $north_order $first], expected [lindex $expected_north $first])"
} else {
  pass "north edge: 335 pins in the fabric order"
}
set south_names [lsort [lmap item $south {lindex $item 0}]]
set expected_south {clk_core clk_sched rst_core_n rst_sched_n test_mode scan_en}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend expected_south "scan_in\[$bit\]" "scan_out\[$bit\]"
}
if {$south_names ne [lsort $expected_south]} {
  fail "south edge holds [llength $south_names] pins: $south_names"
} else {
  pass "south edge: 22 clock, reset, scan and test pins"
}

# Trace a clock pin to its port through gates and buffers
proc source_port {iterm} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Find the loads of a net through repair buffers and the scan_out gates
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[string match BUF* $master] || [string match HB* $master]
                || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $loads
}

# Tell whether a flop samples a register of the other clock
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [$driver getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      set here [source_port [$inst findITerm CLK]]
      set there [source_port [$driver findITerm CLK]]
      return [expr {$there ne "" && $there ne $here}]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Trace each chain from scan_in to scan_out
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
set in_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $core_chain_count + $sched_chain_count} {incr chain} {
  set expected_clock [expr {$chain < $core_chain_count ? "clk_core" : "clk_sched"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on port $object"
      }
      set ended 1
      break
    }
    if {[dict exists $in_chain $object]} {
      fail "chain $chain: [$object getName] is already in a chain"
      break
    }
    dict set in_chain $object $chain
    set clock [source_port [$object findITerm CLK]]
    if {$clock ne $expected_clock} {
      fail "chain $chain: [$object getName] is clocked by '$clock', expected $expected_clock"
    }
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$last ne "" && ([string match $sync_pattern [$last getName]] || [first_stage $last])} {
    fail "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  puts "     chain $chain: $length flops on $expected_clock, last [expr {$last eq "" ? "none" : [$last getName]}]"
}
set core_lengths [lrange $lengths 0 [expr {$core_chain_count - 1}]]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "clk_core chains are unbalanced: $core_lengths"
} else {
  pass "clk_core chains balanced: $core_lengths"
}
set missing [expr {[llength $scan_flops] - [dict size $in_chain]}]
if {$missing} {
  fail "$missing scan flops are in no chain"
} else {
  pass "every one of [llength $scan_flops] scan flops is in a chain"
}

# Check that scan enable reaches every scan flop
set enable_missing 0
foreach inst $scan_flops {
  if {[source_port [$inst findITerm SE]] ne "scan_en"} {
    incr enable_missing
  }
}
if {$enable_missing} {
  fail "$enable_missing scan flops have SE off scan_en"
} else {
  pass "scan_en drives every SE"
}

# Check that scan_en gates every chain's output
set gates_missing 0
for {set chain 0} {$chain < $core_chain_count + $sched_chain_count} {incr chain} {
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate eq "NULL" || [source_port [$gate findITerm B]] ne "scan_en"} {
    incr gates_missing
  }
}
if {$gates_missing} {
  fail "$gates_missing scan outputs are not gated by scan_en"
} else {
  pass "scan_en gates every scan output"
}

# Check that only synchronizers stay out of scan
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [string match DFF* [$master getName]]} {
    set reset_sync 0
    foreach pattern $reset_sync_pattern {
      if {[string match $pattern [$inst getName]]} {
        set reset_sync 1
      }
    }
    if {!$reset_sync} {
      fail "flop [$inst getName] is no scan flop and no reset synchronizer"
    }
  }
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
