# Chennai-GRE clock tree

source [file dirname [info script]]/setup.tcl
if {[info exists ::env(GRE_THREADS)]} {
  set_thread_count $::env(GRE_THREADS)
}
set stage_dir [file dirname $::env(GRE_OUTPUT)]
set report_dir $::env(GRE_REPORTS)
file mkdir $report_dir
source $flow_root/flow/report.tcl

gre_read_design $::env(GRE_INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Find the leaf nets of a clock tree below one net
# Only tree buffers are followed, so a leaf below a clock gate belongs to the gate and not to the net above it.
proc gre_clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find the leaf net whose driver lies nearest a pin
# A macro's clock pin lies well inside its outline, so its own shape is measured and not the macro origin.
proc gre_nearest_leaf {leaves iterm} {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      lassign [[$candidate getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Find a point just outside a macro's halo, level with one of its pins
proc gre_beside_pin {iterm width} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  return [list $x $pin_y]
}

# Move a point towards a target until it lies within a reach in um of it
proc gre_within_reach {point target reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point x y
  lassign $target target_x target_y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  set limit [expr {$reach * $dbu}]
  if {$distance <= $limit} {
    return $point
  }
  set share [expr {double($limit) / $distance}]
  return [list [expr {round($target_x + ($x - $target_x) * $share)}] [expr {round($target_y + ($y - $target_y) * $share)}]]
}

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well before the registers. They join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "clock: [expr {[llength $macro_clocks] / 2}] macro clock pins held back"

# Build the trees
# The builder gives each clock gate its own tree and then balances the gated trees against the free one with delay buffers.
set start [clock seconds]
estimate_parasitics -placement
set cluster_option [expr {$clock_cluster_diameter > 0 ? [list -sink_clustering_max_diameter $clock_cluster_diameter] : {}}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$primary_vt \
  -buf_list [list BUFx4f_ASAP7_75t_$primary_vt BUFx6f_ASAP7_75t_$primary_vt BUFx12f_ASAP7_75t_$primary_vt] \
  -sink_clustering_enable {*}$cluster_option -apply_ndr none
puts "clock tree: [expr {[clock seconds] - $start}] s"

# Give each SRAM a clock buffer of its own, level with the nearest leaf buffer of its tree
# Hung on a leaf, the macro's pins stretched that leaf by up to 30 um and broke the clock slew limit at its other sinks.
set macro_nets [dict create]
foreach {iterm net} $macro_clocks {
  set macro [[$iterm getInst] getName]
  if {![dict exists $macro_nets $macro]} {
    set buffer_size BUFx4f
    foreach {master size} $sram_clock_drivers {
      if {[[[$iterm getInst] getMaster] getName] eq $master} {
        set buffer_size $size
      }
    }
    set buffer_master [[ord::get_db] findMaster ${buffer_size}_ASAP7_75t_$primary_vt]
    set leaf [gre_nearest_leaf [gre_clock_leaves $net] $iterm]
    set parent $net
    set location [[$iterm getInst] getLocation]
    if {$leaf ne ""} {
      foreach candidate [$leaf getITerms] {
        if {[$candidate isOutputSignal]} {
          set parent [[[$candidate getInst] findITerm A] getNet]
          set location [[$candidate getInst] getLocation]
        }
      }
    }
    if {$sram_clock_reach > 0} {
      set location [gre_within_reach $location [gre_beside_pin $iterm [$buffer_master getWidth]] $sram_clock_reach]
    }
    set index [dict size $macro_nets]

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set output [odb::dbNet_create $block clknet_sram_$index]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    dict set macro_nets $macro $output
  }
  $iterm connect [dict get $macro_nets $macro]
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[dict get $macro_nets $macro] getName]"
}

# Give each matching clock gate a buffer of its own, level with the nearest leaf buffer of its tree
# A gate on a shared leaf can sit far from the leaf's driver, and its clock input then sees the slew of the whole leaf.
set gate_index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match $gate_buffer_pattern [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set leaf [$iterm getNet]
  set parent ""
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
      set parent [[[$candidate getInst] findITerm A] getNet]
      set location [[$candidate getInst] getLocation]
    }
  }
  if {$parent eq ""} {
    error "clock: no tree buffer drives the clock of [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${gate_buffer_size}_ASAP7_75t_$primary_vt] clkbuf_gate_$gate_index]
  set output [odb::dbNet_create $block clknet_gate_$gate_index]
  $iterm disconnect
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  puts "clock: [$inst getName]/CLK on [$output getName], beside the driver of [$leaf getName]"
  incr gate_index
}
# Split leaves whose sinks spread wider than the bound
# The builder's cluster bound did not reach every clock: a clk_sched leaf spread over 90 um. The far sinks of such a
# leaf move to a twin of its driver, on the same parent net and placed at their centroid, so the tree keeps its depth.
if {$clock_leaf_split_diameter > 0} {
  set split_limit [expr {round($clock_leaf_split_diameter * [$block getDbUnitsPerMicron])}]
  set split_index 0
  set pending {}
  foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend pending $net
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $split_limit} {
      continue
    }
    # Cut along the longer side where the two groups' means settle, starting from the median
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut [expr {[llength $sorted] / 2}]
    for {set pass 0} {$pass < 8} {incr pass} {
      set low [lrange $sorted 0 [expr {$cut - 1}]]
      set high [lrange $sorted $cut end]
      set low_mean [expr {[tcl::mathop::+ 0 {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
      set high_mean [expr {[tcl::mathop::+ 0 {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
      set middle [expr {($low_mean + $high_mean) / 2}]
      set next [llength [lsearch -all -inline -exact [lmap sink $sorted {expr {[lindex $sink $axis] < $middle}}] 1]]
      if {$next == $cut || $next == 0 || $next == [llength $sorted]} {
        break
      }
      set cut $next
    }
    set low [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low_mean [expr {[tcl::mathop::+ 0 {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ 0 {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
    set moved [expr {abs($low_mean - $driver_at) > abs($high_mean - $driver_at) ? $low : $high}]
    set centre_x [expr {round([tcl::mathop::+ 0 {*}[lmap sink $moved {lindex $sink 1}]] / double([llength $moved]))}]
    set centre_y [expr {round([tcl::mathop::+ 0 {*}[lmap sink $moved {lindex $sink 2}]] / double([llength $moved]))}]
    set twin [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_index]
    set output [odb::dbNet_create $block clknet_split_$split_index]
    $output setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $output
    foreach sink $moved {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    $twin setLocation $centre_x $centre_y
    $twin setPlacementStatus PLACED
    puts [format "clock: %s spread %.1f x %.1f um, %d of %d sinks to %s" [$net getName] [expr {$width / 1000.0}] \
      [expr {$height / 1000.0}] [llength $moved] [llength $sinks] [$output getName]]
    lappend pending $net $output
    incr split_index
  }
  puts "clock: $split_index leaves split at $clock_leaf_split_diameter um"
}

repair_clock_nets
detailed_placement
gre_connect_supplies
report_cts -out_file $report_dir/4_1_tree.cts.rpt
gre_save $stage_dir/4_1_tree.odb

# Read the constraints again with the tree built
# The port budgets follow the tree, so the SDC is read again once the tree is marked as built.
set ::clock_tree_built 1
gre_read_sdc flow
estimate_parasitics -placement
report_clock_skew -setup -scenes ss > $report_dir/4_1_tree.skew.rpt
report_clock_skew -hold -scenes ff >> $report_dir/4_1_tree.skew.rpt
report_clock_latency -scenes ss > $report_dir/4_1_tree.latency.rpt
report_clock_latency -scenes ff >> $report_dir/4_1_tree.latency.rpt
gre_report $report_dir/4_1_tree

# Repair setup at SS
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
puts "repair setup: [expr {[clock seconds] - $start}] s"

# Repair hold at both corners with a margin
set start [clock seconds]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "repair hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [expr {[clock seconds] - $start}] s"

# Legalize the repairs
detailed_placement
gre_connect_supplies
check_placement -verbose

# Report the built tree
estimate_parasitics -placement
report_clock_skew -setup -scenes ss > $report_dir/4_cts.skew.rpt
report_clock_skew -hold -scenes ff >> $report_dir/4_cts.skew.rpt
report_clock_latency -scenes ss > $report_dir/4_cts.latency.rpt
report_clock_latency -scenes ff >> $report_dir/4_cts.latency.rpt
gre_report $report_dir/4_cts
gre_save $::env(GRE_OUTPUT)
