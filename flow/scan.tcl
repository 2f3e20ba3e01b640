# Chennai-GRE scan insertion

# Find the scan twin of a flop master
proc gre_scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
}

# Trace a clock pin back to its port through gates and buffers
proc gre_clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Match a name against a list of patterns
proc gre_match_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every flop but the reset synchronizers for its scan twin
# No ASAP7 scan flop has an asynchronous reset, so the reset synchronizer flops have no twin and stay out of the chains.
proc gre_scan_swap {} {
  global reset_sync_pattern
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] || [string match SDF* [$master getName]]} {
      continue
    }
    set twin [gre_scan_twin [$master getName]]
    if {$twin eq "" || $twin eq "NULL" || [gre_match_any $reset_sync_pattern [$inst getName]]} {
      if {![gre_match_any $reset_sync_pattern [$inst getName]]} {
        error "scan swap: [$inst getName] ([$master getName]) has no scan twin and is no reset synchronizer"
      }
      lappend kept "[$inst getName] ([$master getName])"
      continue
    }

    # Rebuild the flop under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  gre_connect_supplies
  puts "scan swap: $swapped flops swapped, [llength $kept] kept"
  foreach name $kept {
    puts "  kept $name"
  }
}

# Find the register that drives a pin, through buffers and inverters
proc gre_driving_register {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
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
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Tell whether a flop is the first stage of a synchronizer
# A first stage samples a register of the other clock directly, through buffers at most.
proc gre_sync_first_stage {inst} {
  set source [gre_driving_register [$inst findITerm D]]
  if {$source eq ""} {
    return 0
  }
  set clock [gre_clock_root [$inst findITerm CLK]]
  set source_pin [$source findITerm CLK]
  if {$source_pin eq "NULL"} {
    return 0
  }
  set source_clock [gre_clock_root $source_pin]
  return [expr {$source_clock ne "" && $source_clock ne $clock}]
}

# Order flops up the west half of a slice and back down the east half
proc gre_snake {flops} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set west [lsort -integer -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $located $half end]]
  return [lmap item [concat $west $east] {lindex $item 0}]
}

# Split flops into chains of equal length by x
proc gre_split {flops count} {
  set located [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
  set total [llength $located]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lappend chains [lmap item [lrange $located $start [expr {$end - 1}]] {lindex $item 0}]
    set start $end
  }
  return $chains
}

# Return the net on an output pin, making one if it is open
proc gre_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains by placement
# Chains 0 to 6 take the clk_core flops and chain 7 the clk_sched flops. SDFHx1 has only QN, so every link inverts.
proc gre_scan_stitch {} {
  global core_chain_count sync_pattern
  set block [ord::get_db_block]
  set core_flops {}
  set sched_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set root [gre_clock_root [$inst findITerm CLK]]
    switch -- $root {
      clk_core {lappend core_flops $inst}
      clk_sched {lappend sched_flops $inst}
      default {error "scan stitch: [$inst getName] has no clock from clk_core or clk_sched"}
    }
  }
  set chains [concat [gre_split $core_flops $core_chain_count] [list $sched_flops]]

  set index 0
  foreach flops $chains {
    set chain [gre_snake $flops]

    # End the chain on a flop that is no synchronizer stage
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap >= 0 && ([string match $sync_pattern [[lindex $chain $swap] getName]] || [gre_sync_first_stage [lindex $chain $swap]])} {
      incr swap -1
    }
    if {$swap < 0} {
      error "scan stitch: chain $index holds only synchronizer flops"
    }
    if {$swap != $last} {
      set moved [lindex $chain $swap]
      set chain [concat [lreplace $chain $swap $swap] [list $moved]]
    }

    # Link scan_in, every flop and scan_out
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $net
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [gre_output_net $inst QN]
    }
    gre_drive_port "scan_out\[$index\]" [gre_gate_scan_output $index $net]
    puts [format "chain %d: %d flops on %s, %s to %s" $index [llength $chain]       [expr {$index < $core_chain_count ? "clk_core" : "clk_sched"}]       [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
}

# Gate a chain's last output with scan_en
# scan_out must stay low in functional mode, so the last flop reaches the port through an AND with scan_en, placed on that flop.
proc gre_gate_scan_output {index net} {
  global primary_vt
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_$primary_vt]
  set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
  }
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set output [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $output
  return $output
}

# Move an output port from its tie cell to a chain's last flop
proc gre_drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        odb::dbInst_destroy $inst
      }
    }
    # Rename a tie net that still feeds other pins, since the netlist writer would give it the port's name and short the two.
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq $name} {
      $old rename "[string map {[ _ ] {}} $name]_tie"
    }
  }
  $bterm connect $net
}
