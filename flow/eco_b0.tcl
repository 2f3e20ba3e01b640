# Chennai-GRE revision B0 ECO

# Spares of each change
# The spare clusters are fixed at the floorplan, so these names hold in every A0 build of it. Rows 1, 2, 5 and 6 of
# cluster 28 build the comparator, and cluster 40 holds the final gate and the sticky flag.
# Every cluster keeps at least one free cell of each type. The XOR2x1 of rows 3 and 4 are not used, because the A0 tie
# net runs through their A inputs, so that cutting them off it would split it.
set eco_spares {
  layer_rule {
    noise_invert_0 spare_28_5_INVx1
    compare_0      spare_28_5_NAND2x1
    differ_1       spare_28_2_XOR2x1
    equal_1        spare_28_2_INVx1
    compare_1      spare_28_2_AO22x1
    differ_2       spare_28_1_XOR2x1
    equal_2        spare_28_1_INVx1
    compare_2      spare_28_1_AO22x1
    differ_3       spare_28_6_XOR2x1
    equal_3        spare_28_6_INVx1
    compare_3      spare_28_6_AO22x1
    active_gate    spare_40_0_AO22x1
  }
  sticky_flag {
    flop           spare_40_5_SDFHx1
    invert         spare_40_5_INVx1
    next_state     spare_40_5_AOI22x1
    fifo_data      spare_40_7_AO22x1
  }
}

# Chain of the sticky flop
# It joins a chain of 1,578 flops ahead of this register, so that every clk_core chain keeps 1,578 or 1,579.
set chain_register {u_result.layers_held[17]}
set chain_length 1578

source [file dirname [info script]]/setup.tcl
if {[info exists ::env(GRE_THREADS)]} {
  set_thread_count $::env(GRE_THREADS)
}
set report_dir $::env(GRE_REPORTS)
file mkdir $report_dir
set output_root [file rootname $::env(GRE_OUTPUT)]

# Take the sticky flop's register name from the resynthesized patched RTL
set synth_file [open $::env(GRE_B0_SYNTH)]
set synth_text [read $synth_file]
close $synth_file
if {![regexp {\\(u_result\.sticky_saturation\$\S*)} $synth_text -> sticky_name]} {
  error "eco: $::env(GRE_B0_SYNTH) has no register u_result.sticky_saturation"
}
unset synth_text
puts "eco: sticky flop takes the name $sticky_name"

set ::clock_tree_built 1
gre_read_design $::env(GRE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Index the registers by their RTL names
# A register's instance is named after it, with the flop type that synthesis appends after a dollar sign, and the
# database escapes its brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  dict set registers [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
}
puts "eco: [dict size $registers] registers in [file tail $::env(GRE_INPUT)]"

proc gre_eco_register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the A0 database"
  }
  return [dict get $registers $name]
}

proc gre_eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Centre of an instance in um
proc gre_eco_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

proc gre_eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Evaluate cones of logic from the Liberty functions
# A cone ends at register outputs and input ports, which are its leaves. A leaf that the caller does not name stops
# the evaluation, so a cone that depends on anything else fails instead of passing by chance.
array set gre_eco_function {}

proc gre_eco_cell_function {master pin} {
  global gre_eco_function
  set key $master/$pin
  if {![info exists gre_eco_function($key)]} {
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell eq ""} {
      error "eco: no Liberty cell $master"
    }
    set text ""
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_full_name $port] eq $pin} {
        set text [$port function]
      }
    }
    if {$text eq ""} {
      error "eco: $master/$pin has no function"
    }
    set text [string map {* && + || ! !} $text]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$value(\1)} text
    set gre_eco_function($key) $text
  }
  return $gre_eco_function($key)
}

proc gre_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc gre_eco_leaf {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port:[$bterm getName]
    }
  }
  set driver [gre_eco_driver $net]
  if {$driver eq ""} {
    error "eco: net [$net getName] has no driver"
  }
  set master [[$driver getInst] getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return reg:[[$driver getInst] getName]
  }
  return ""
}

proc gre_eco_value {net leaves depth} {
  global gre_eco_memo
  set name [$net getName]
  if {[info exists gre_eco_memo($name)]} {
    return $gre_eco_memo($name)
  }
  if {$depth > 24} {
    error "eco: cone of [$net getName] is deeper than 24 cells"
  }
  set leaf [gre_eco_leaf $net]
  if {$leaf ne ""} {
    if {![dict exists $leaves $leaf]} {
      error "eco: unexpected leaf $leaf in the cone"
    }
    set gre_eco_memo($name) [dict get $leaves $leaf]
    return $gre_eco_memo($name)
  }
  set driver [gre_eco_driver $net]
  set inst [$driver getInst]
  array set value {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
      if {$input eq "NULL"} {
        error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
      set value([[$iterm getMTerm] getName]) [gre_eco_value $input $leaves [expr {$depth + 1}]]
    }
  }
  set result [expr [gre_eco_cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]]
  set gre_eco_memo($name) [expr {$result ? 1 : 0}]
  return $gre_eco_memo($name)
}

proc gre_eco_eval {net leaves} {
  global gre_eco_memo
  array unset gre_eco_memo
  return [gre_eco_value $net $leaves 0]
}

# Check a net against a function of its leaves over every combination
# The function is a lambda that takes the leaf values in the order of the leaf names. A register leaf takes the value
# of its output pin, which is QN on every flop of this netlist.
proc gre_eco_prove {label net leaf_names function} {
  set count [llength $leaf_names]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set leaves [dict create]
    set values {}
    for {set index 0} {$index < $count} {incr index} {
      set v [expr {($code >> $index) & 1}]
      dict set leaves [lindex $leaf_names $index] $v
      lappend values $v
    }
    set expected [expr {[apply $function {*}$values] ? 1 : 0}]
    set got [gre_eco_eval $net $leaves]
    if {$got != $expected} {
      error "eco: $label differs at {$leaves}, net [$net getName] gives $got, expected $expected"
    }
  }
  puts "eco: $label checked on [expr {1 << $count}] input combinations"
}

# Collect the nets that carry a signal through buffers and inverters, with their polarity
proc gre_eco_tree {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        set flip 0
      } elseif {[regexp {^INV} [$master getName]]} {
        set flip 1
      } else {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
        continue
      }
      dict set seen [$next getName] 1
      lappend found [list $next [expr {$parity ^ $flip}]]
      lappend queue [list $next [expr {$parity ^ $flip}]]
    }
  }
  return $found
}

# Pick the net of a tree with the wanted polarity that has a pin nearest a point
proc gre_eco_nearest_net {tree parity point} {
  set best ""
  set best_distance 1e9
  foreach item $tree {
    lassign $item net net_parity
    if {$net_parity != $parity} {
      continue
    }
    foreach iterm [$net getITerms] {
      set distance [gre_eco_distance [gre_eco_centre [$iterm getInst]] $point]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return [list $best $best_distance]
}

# Find the A0 signals that the changes tap
set layer_norm {}
set noise_variance {}
foreach bit {32 33 34 35} {
  lappend layer_norm [gre_eco_register u_engine.layer_norm\[$bit\]]
  lappend noise_variance [gre_eco_register noise_variance\[$bit\]]
}
set layer_active_reg [gre_eco_register u_engine.layer_is_active]
set active_s1 [gre_eco_register u_engine.u_capacity.active_s1]
set saturation_reg [gre_eco_register rsqrt_saturation]
set held_17 [gre_eco_register u_result.layers_held\[17\]]
set second_pending [gre_eco_register slot_complete]
set core_rst_q [gre_eco_register u_reset.core_rst_q]
set column_17 {}
for {set entry 0} {$entry < 8} {incr entry} {
  lappend column_17 [gre_eco_register u_res_fifo.storage\[$entry\]\[17\]]
}

# Check that active_s1 samples the layer active bit
set active_net [gre_eco_pin_net $active_s1 D]
set active_leaf reg:[$layer_active_reg getName]
gre_eco_prove "A0 active_s1 input" $active_net [list $active_leaf] {{active_qn} {expr {!$active_qn}}}

proc gre_eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell which nets of a set a gate output reaches through at most a few more gates
proc gre_eco_reaches {net targets depth} {
  set found {}
  if {[dict exists $targets [$net getName]]} {
    return [list [$net getName]]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
      continue
    }
    set output [gre_eco_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend found {*}[gre_eco_reaches [$output getNet] $targets [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# Find the data net of bit 17 at the FIFO input
# It is the output of a gate on layers_held[17] whose every load reaches the D input of a flop of the column within
# two gates, and in A0 it is second_pending & layers_held[17].
set column_d [dict create]
foreach flop $column_17 {
  dict set column_d [[gre_eco_pin_net $flop D] getName] 1
}
set data_17 ""
foreach item [gre_eco_tree [gre_eco_pin_net $held_17 QN]] {
  foreach iterm [[lindex $item 0] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [[$gate getMaster] isSequential]} {
      continue
    }
    set candidate [[gre_eco_output $gate] getNet]
    if {$candidate eq "NULL"} {
      continue
    }
    set reached {}
    set other 0
    foreach load [$candidate getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set output [gre_eco_output [$load getInst]]
      set targets [expr {$output eq "" || [$output getNet] eq "NULL" ? {} : [gre_eco_reaches [$output getNet] $column_d 1]}]
      if {[llength $targets]} {
        lappend reached {*}$targets
      } else {
        incr other
      }
    }
    if {[llength [lsort -unique $reached]] == 8 && $other == 0} {
      set data_17 $candidate
    }
  }
}
if {$data_17 eq ""} {
  error "eco: no net on layers_held\[17\] feeds all eight flops of FIFO column 17"
}
set held_leaf reg:[$held_17 getName]
set pending_leaf reg:[$second_pending getName]
gre_eco_prove "A0 FIFO data bit 17" $data_17 [list $held_leaf $pending_leaf] {{held_qn pending_qn} {expr {!$held_qn && !$pending_qn}}}
puts "eco: FIFO data bit 17 is [$data_17 getName], driven by [[[gre_eco_driver $data_17] getInst] getName]"

# Find the core reset
# It is the test-mode bypass of the distributed reset register, core_rst = test_mode ? ~rst_core_n : core_rst_q, and
# either polarity of it can be tapped.
set reset_leaves [list reg:[$core_rst_q getName] port:test_mode port:rst_core_n]
set reset_function {$test_mode ? !$rst_core_n : !$register_qn}
set reset_root ""
set frontier [list [gre_eco_pin_net $core_rst_q QN]]
for {set level 0} {$level < 4 && $reset_root eq ""} {incr level} {
  set next_frontier {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      set candidate [[gre_eco_output [$iterm getInst]] getNet]
      if {$candidate eq "NULL"} {
        continue
      }
      lappend next_frontier $candidate
      foreach polarity {0 1} {
        set lambda [list {register_qn test_mode rst_core_n} "expr {($reset_function) ^ $polarity}"]
        if {$reset_root eq "" && ![catch {gre_eco_prove "A0 core reset" $candidate $reset_leaves $lambda}]} {
          set reset_root $candidate
          set reset_polarity $polarity
        }
      }
    }
  }
  set frontier $next_frontier
}
if {$reset_root eq ""} {
  error "eco: no net within four cells of u_reset.core_rst_q carries the core reset"
}
set reset_tree {}
foreach item [gre_eco_tree $reset_root] {
  lappend reset_tree [list [lindex $item 0] [expr {[lindex $item 1] ^ $reset_polarity}]]
}
puts "eco: core reset is [$reset_root getName][expr {$reset_polarity ? ", inverted" : ""}], [llength $reset_tree] nets with its buffers"

# Collect the free spares by type
# A spare is free while every input but its clock is on a spare tie net and its output drives nothing.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+_(\w+)$} [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set unused 0
    }
  }
  if {$unused} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} type
    dict lappend free $type $inst
  }
}
puts "eco: free spares: [join [lmap type [lsort [dict keys $free]] {format "%d %s" [llength [dict get $free $type]] $type}] {, }]"

# Tell whether a flop is clocked from clk_core through buffers alone
proc gre_eco_ungated_core {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "clk_core"}]
      }
    }
    set driver [gre_eco_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CKBUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Take a spare that the settings name for a change
# It must be free and of the type that the change's logic needs.
set used {}
proc gre_eco_take {change role type} {
  global eco_spares free used block
  set name [dict get $eco_spares $change $role]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name for $change $role"
  }
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} master_type
  if {$master_type ne $type} {
    error "eco: $name is $master_type, but $change $role needs $type"
  }
  if {![dict exists $free $type] || [lsearch -exact [dict get $free $type] $inst] < 0} {
    error "eco: spare $name for $change $role is not free"
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $inst]
  lappend used [list $change $inst $name]
  return $inst
}

# Reconnect a pin and remember both nets for rerouting
# Spares, their tie nets and the kept B0 nets are dont_touch, which forbids any edit, so the flag is lifted for the
# edit alone.
set touched [dict create]
set gained [dict create]
set removed_pins [dict create]
proc gre_eco_connect {inst pin net} {
  global touched gained removed_pins
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    dict lappend removed_pins [$old getName] $iterm
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  dict set gained [$net getName] 1
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
}

proc gre_eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# Build the layer rule comparator by its inputs
# It forms ~(norm < noise) on the top four bits from the flops' QN pins, bit 0 first, and each higher bit passes
# the result below on equal bits or takes ~noise on unequal ones.
set norm_qn [lmap flop $layer_norm {gre_eco_pin_net $flop QN}]
set noise_qn [lmap flop $noise_variance {gre_eco_pin_net $flop QN}]
set gate [gre_eco_take layer_rule noise_invert_0 INVx1]
gre_eco_connect $gate A [lindex $noise_qn 0]
set noise_0 [gre_eco_net b0_noise_0]
gre_eco_connect $gate Y $noise_0

set gate [gre_eco_take layer_rule compare_0 NAND2x1]
gre_eco_connect $gate A [lindex $norm_qn 0]
gre_eco_connect $gate B $noise_0
set not_below [gre_eco_net b0_not_below_0]
gre_eco_connect $gate Y $not_below

foreach bit {1 2 3} {
  set gate [gre_eco_take layer_rule differ_$bit XOR2x1]
  gre_eco_connect $gate A [lindex $norm_qn $bit]
  gre_eco_connect $gate B [lindex $noise_qn $bit]
  set differ [gre_eco_net b0_differ_$bit]
  gre_eco_connect $gate Y $differ

  set gate [gre_eco_take layer_rule equal_$bit INVx1]
  gre_eco_connect $gate A $differ
  set equal [gre_eco_net b0_equal_$bit]
  gre_eco_connect $gate Y $equal

  set gate [gre_eco_take layer_rule compare_$bit AO22x1]
  gre_eco_connect $gate A1 $differ
  gre_eco_connect $gate A2 [lindex $noise_qn $bit]
  gre_eco_connect $gate B1 $equal
  gre_eco_connect $gate B2 $not_below
  set not_below [gre_eco_net b0_not_below_$bit]
  gre_eco_connect $gate Y $not_below
}

# Gate the active bit at active_s1
# The AO22 serves as an AND2, with B1 and B2 left on the spare tie net.
set gate [gre_eco_take layer_rule active_gate AO22x1]
gre_eco_connect $gate A1 $active_net
gre_eco_connect $gate A2 $not_below
set active_b0 [gre_eco_net b0_layer_active]
gre_eco_connect $gate Y $active_b0
gre_eco_connect $active_s1 D $active_b0

# Take the sticky flop, which must hang on an ungated clk_core leaf
set data_gate [[gre_eco_driver $data_17] getInst]
set sticky [gre_eco_take sticky_flag flop SDFHx1]
if {![gre_eco_ungated_core $sticky]} {
  error "eco: [$sticky getName] is not clocked from clk_core through buffers alone"
}
set sticky_place [gre_eco_centre $sticky]
set sticky_qn [gre_eco_net b0_sticky_qn]
gre_eco_connect $sticky QN $sticky_qn

set gate [gre_eco_take sticky_flag invert INVx1]
gre_eco_connect $gate A $sticky_qn
set sticky_q [gre_eco_net b0_sticky]
gre_eco_connect $gate Y $sticky_q

# Set the flag on saturation and clear it on the core reset
# D = ~core_rst & (saturation | sticky), as AOI22(rst, rst, ~saturation, ~sticky) on the nearest true copy of the
# reset.
set saturation_qn [gre_eco_pin_net $saturation_reg QN]
lassign [gre_eco_nearest_net $reset_tree 0 $sticky_place] reset_true true_distance
if {$reset_true eq ""} {
  error "eco: no true copy of the core reset for the sticky flag"
}
set sticky_d [gre_eco_net b0_sticky_d]
set gate [gre_eco_take sticky_flag next_state AOI22x1]
gre_eco_connect $gate A1 $reset_true
gre_eco_connect $gate A2 $reset_true
gre_eco_connect $gate B1 $saturation_qn
gre_eco_connect $gate B2 $sticky_qn
gre_eco_connect $gate Y $sticky_d
puts [format "eco: sticky flag cleared from reset net %s (%.1f um)" [$reset_true getName] $true_distance]
gre_eco_connect $sticky D $sticky_d

# Drive FIFO data bit 17 from the flag in header beats
# The new data is data_17 | (~second_pending & sticky), as AO22(data_17, data_17, ~second_pending, sticky), so the
# A0 gate stays in use for layer beats.
set data_at [gre_eco_centre $data_gate]
lassign [gre_eco_nearest_net [gre_eco_tree [gre_eco_pin_net $second_pending QN]] 0 $data_at] pending_n pending_distance
set gate [gre_eco_take sticky_flag fifo_data AO22x1]
set column_loads {}
foreach iterm [$data_17 getITerms] {
  if {[$iterm isInputSignal]} {
    lappend column_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
gre_eco_connect $gate A1 $data_17
gre_eco_connect $gate A2 $data_17
gre_eco_connect $gate B1 $pending_n
gre_eco_connect $gate B2 $sticky_q
set data_b0 [gre_eco_net b0_fifo_data_17]
gre_eco_connect $gate Y $data_b0
foreach load $column_loads {
  gre_eco_connect {*}$load $data_b0
}

# Check that no cluster gives up its last free cell of a type
foreach item $used {
  lassign $item change inst name
  regexp {^spare_([0-9]+)_[0-9]+_(\w+)$} $name -> cluster type
  set left [llength [lsearch -all -glob [lmap spare [dict get $free $type] {$spare getName}] spare_${cluster}_*]]
  if {$left == 0} {
    error "eco: $name is the last free $type of cluster $cluster"
  }
}

# Follow a scan path from a net through buffers to its scan loads
proc gre_eco_scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads port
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
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB)} $master] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $loads
}

# Find the chain of the register that the sticky flop goes ahead of
set next_flop [gre_eco_register $chain_register]
set chain_found ""
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set position 0
  while {$net ne "NULL" && $length < 20000} {
    set loads [gre_eco_scan_loads $net]
    if {[llength $loads] != 1} {
      error "eco: chain $chain has [llength $loads] scan loads after [$net getName]"
    }
    set load [lindex $loads 0]
    if {$load eq "port"} {
      break
    }
    incr length
    if {$load eq $next_flop} {
      set position $length
    }
    set net [[$load findITerm QN] getNet]
  }
  if {$position} {
    set chain_found $chain
    break
  }
}
if {$chain_found eq ""} {
  error "eco: $chain_register is on no scan chain"
}
if {$length != $chain_length} {
  error "eco: $chain_register is flop $position of chain $chain_found, which has $length flops, not $chain_length"
}

# Insert the sticky flop ahead of that register
# It takes the register's SI net and its SE net, which comes from the scan_en tree.
set chain_in [gre_eco_pin_net $next_flop SI]
set chain_enable [gre_eco_pin_net $next_flop SE]
gre_eco_connect $sticky SI $chain_in
gre_eco_connect $sticky SE $chain_enable
gre_eco_connect $next_flop SI $sticky_qn
puts [format "eco: sticky flop on leaf %s, in chain %s (%d flops) from net %s ahead of %s (flop %d, %.1f um, leaf %s)" \
  [[gre_eco_pin_net $sticky CLK] getName] $chain_found $length [$chain_in getName] [$next_flop getName] $position \
  [gre_eco_distance [gre_eco_centre $next_flop] $sticky_place] [[gre_eco_pin_net $next_flop CLK] getName]]

# Give the flop the register name of the resynthesized RTL, so that equivalence matches it by name
set spare_name [$sticky getName]
if {[$block findInst $sticky_name] ne "NULL"} {
  error "eco: an instance $sticky_name exists already"
}
set held [$sticky isDoNotTouch]
$sticky setDoNotTouch 0
$sticky rename $sticky_name
$sticky setDoNotTouch $held
puts "eco: $spare_name renamed $sticky_name"

# Prove each change against the patched RTL over all of its inputs
set norm_leaves [lmap flop $layer_norm {string cat reg: [$flop getName]}]
set noise_leaves [lmap flop $noise_variance {string cat reg: [$flop getName]}]
gre_eco_prove "B0 active_s1 input" $active_b0 [concat $norm_leaves $noise_leaves [list $active_leaf]] {{n0 n1 n2 n3 v0 v1 v2 v3 active_qn} {
  set norm [expr {(!$n0) | (!$n1 << 1) | (!$n2 << 2) | (!$n3 << 3)}]
  set noise [expr {(!$v0) | (!$v1 << 1) | (!$v2 << 2) | (!$v3 << 3)}]
  expr {!$active_qn && !($norm < $noise)}
}}
set sticky_leaf reg:$sticky_name
gre_eco_prove "B0 sticky flag input" $sticky_d [concat [list reg:[$saturation_reg getName] $sticky_leaf] $reset_leaves] {{saturation_qn sticky_qn register_qn test_mode rst_core_n} {
  set core_rst [expr {$test_mode ? !$rst_core_n : !$register_qn}]
  expr {!$core_rst && (!$saturation_qn || !$sticky_qn)}
}}
gre_eco_prove "B0 FIFO data bit 17" $data_b0 [list $held_leaf $pending_leaf $sticky_leaf] {{held_qn pending_qn sticky_qn} {
  expr {!$pending_qn ? !$held_qn : !$sticky_qn}
}}

# List the spares of each change
set listing [open $report_dir/eco_b0.spares w]
foreach item $used {
  lassign $item change inst
  lassign [gre_eco_centre $inst] x y
  set line [format "%-12s %-28s %-20s %8.3f %8.3f" $change [$inst getName] [[$inst getMaster] getName] $x $y]
  puts $listing $line
  puts "eco: $line"
}
close $listing
foreach change {layer_rule sticky_flag} {
  puts "eco: $change uses [llength [lsearch -all -index 0 $used $change]] spares"
}

# Collect the M1 shapes of a net's wire, in database units
# A0 draws M1 only as the bottom pads of its VIA12s, and a path on M1 would be signal wire there.
proc gre_eco_m1_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        if {[[$shape getTechLayer] getName] eq "M1"} {
          error "eco: net [$net getName] has a wire on M1"
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$item cget -point]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          lappend shapes [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
        }
      }
    }
  }
  return $shapes
}

proc gre_eco_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Tell whether a shape is covered by others
proc gre_eco_covered {shape covers} {
  set rest [odb::newSetFromRect {*}$shape]
  foreach cover $covers {
    if {[gre_eco_overlap $shape $cover]} {
      set rest [odb::subtractSet $rest [odb::newSetFromRect {*}$cover]]
    }
  }
  return [expr {[llength [odb::getRectangles $rest]] == 0}]
}

# Add an M1 rectangle to a net's wire as a patch
proc gre_eco_m1_patch {net shape} {
  global block
  lassign $shape x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set scratch [odb::dbNet_create $block b0_m1_patch]
  set wire [odb::dbWire_create $scratch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[[ord::get_db] getTech] findLayer M1] ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
  if {[$net getWire] eq "NULL"} {
    error "eco: net [$net getName] has no wire to take an M1 patch"
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$net getWire] append $wire
  $net setDoNotTouch $held
  odb::dbNet_destroy $scratch
}

# Keep the A0 VIA12s of the changed nets
# Every A0 VIA12 on a pin of a changed net stays where it is, with its M1 pad, on the net that holds the pin in B0,
# so that M1 and V1 keep the A0 geometry there. The router reaches such a pin on the via's M2 pad.
# Collect the M2 boxes of a net's wire, in database units
proc gre_eco_m2_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

set a0_pads {}
set kept_vias {}
set via_file [open $output_root.vias w]
dict for {name net} $touched {
  set m2_boxes [gre_eco_m2_boxes $net]
  set members [$net getITerms]
  if {[dict exists $removed_pins $name]} {
    lappend members {*}[dict get $removed_pins $name]
  }
  foreach pad [gre_eco_m1_shapes $net] {
    set owner ""
    foreach iterm $members {
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {[$layer getName] eq "M1" && [gre_eco_overlap $pad [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
          set owner $iterm
        }
      }
    }
    if {$owner eq ""} {
      error "eco: a VIA12 of $name at {$pad} lies on no pin of the net"
    }
    set x [expr {([lindex $pad 0] + [lindex $pad 2]) / 2}]
    set y [expr {([lindex $pad 1] + [lindex $pad 3]) / 2}]
    set left $x
    set right $x
    foreach box $m2_boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 <= $y && $y <= $y2 && $x1 <= $x && $x <= $x2} {
        set left [expr {min($left, $x1)}]
        set right [expr {max($right, $x2)}]
      }
    }
    lappend a0_pads $pad
    lappend kept_vias [list $owner $x $y]
    puts $via_file [join [list via [[$owner getInst] getName]/[[$owner getMTerm] getName] $x $y $left $right]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $via_file
puts "eco: [dict size $touched] nets to route again, [llength $kept_vias] A0 VIA12s kept on their pins"

# Rewrite a net's paths as the router writes them: one path for each run of wire on a layer, a point wherever another
# path starts, ends or changes layer on it, and each via on a path of its own
# The extraction orders a wire by the points that its paths share. The kept and planned vias' M2 overlaps the router's
# wires and the M2 of other vias of the same net, and such overlapping paths, or a path that meets the middle of
# another, left pins of three nets without parasitics, although the metal joins them. Overlapping runs on one layer and
# line merge into one path that spans their union, with each end's own extension, so that the shapes stay the same.
proc gre_eco_join_paths {paths} {
  set tech [[ord::get_db] getTech]
  set segments {}
  set vias {}
  set others {}
  set nodes [dict create]
  foreach path $paths {
    set steps [lassign $path layer]
    set last {}
    set kept 1
    foreach step $steps {
      set values [lassign $step kind]
      if {$kind eq "point"} {
        lassign $values x y ext
        dict set nodes "$layer $x $y" 1
        if {$last ne ""} {
          lappend segments [list $layer {*}$last $x $y $ext]
        }
        set last [list $x $y $ext]
      } elseif {$kind eq "via"} {
        if {$last eq ""} {
          error "eco: a via without a point in {$path}"
        }
        lappend vias [list $layer [list point {*}[lrange $last 0 1]] $step]
        set via [$tech findVia [lindex $values 0]]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        dict set nodes "$layer [join [lrange $last 0 1] { }]" 1
        set last [list {*}[lrange $last 0 1] {}]
      } else {
        # A patch keeps its path as it is
        set kept 0
      }
    }
    if {!$kept} {
      lappend others $path
    }
  }
  # Group the runs by layer and line
  set lines [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 e1 x2 y2 e2
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    if {$y1 == $y2 && $x1 != $x2} {
      set key "$layer h $y1"
      set a $x1; set b $x2
    } elseif {$x1 == $x2 && $y1 != $y2} {
      set key "$layer v $x1"
      set a $y1; set b $y2
    } else {
      # A run of no length, or a diagonal one, keeps its own path
      lappend others [list $layer [concat point $x1 $y1 $e1] [concat point $x2 $y2 $e2]]
      continue
    }
    if {$a > $b} {
      lassign [list $a $e1 $b $e2] b e2 a e1
    }
    set low [expr {$a - ($e1 eq "" ? $half : $e1)}]
    set high [expr {$b + ($e2 eq "" ? $half : $e2)}]
    dict lappend lines $key [list $low $a $e1 $high $b $e2]
  }
  set result $others
  set merged 0
  dict for {key runs} $lines {
    lassign $key layer direction fixed
    set runs [lsort -integer -index 0 $runs]
    set groups {}
    set current {}
    foreach run $runs {
      if {$current ne "" && [lindex $run 0] <= [lindex $current 3]} {
        incr merged
        if {[lindex $run 3] > [lindex $current 3]} {
          lset current 3 [lindex $run 3]
          lset current 4 [lindex $run 4]
          lset current 5 [lindex $run 5]
        }
      } else {
        if {$current ne ""} {
          lappend groups $current
        }
        set current $run
      }
    }
    lappend groups $current
    foreach group $groups {
      lassign $group low a e1 high b e2
      set along {}
      dict for {node _} $nodes {
        lassign $node node_layer nx ny
        if {$node_layer ne $layer} {
          continue
        }
        if {$direction eq "h" && $ny == $fixed && $nx > $a && $nx < $b} {
          lappend along $nx
        } elseif {$direction eq "v" && $nx == $fixed && $ny > $a && $ny < $b} {
          lappend along $ny
        }
      }
      set points [list [concat $a $e1]]
      foreach value [lsort -integer -unique $along] {
        lappend points $value
      }
      lappend points [concat $b $e2]
      set path [list $layer]
      foreach item $points {
        lassign $item value ext
        if {$direction eq "h"} {
          lappend path [concat point $value $fixed $ext]
        } else {
          lappend path [concat point $fixed $value $ext]
        }
      }
      lappend result $path
    }
  }
  return [list [concat $result $vias] $merged]
}

# Route the changed nets in a session of their own
# There every other net is a special net that keeps its A0 wiring, so the router treats that wiring as fixed and
# asks no access point of any other pin. Each cell on a changed net takes a copy of its master whose changed pins are
# reached only on M2: on the pads of their A0 VIA12s, or on a VIA12 that scripts/eco_def.py plans where the whole pad
# lies inside the pin and clear of other nets' wiring, so that no new pad reaches past a pin. The router's via-in-pin
# option on the whole database stops at pins of untouched nets that have no such access point (DRT-1231).
set route_list $output_root.route_nets
set file [open $route_list w]
puts $file [join [dict keys $touched] \n]
close $file
write_def $output_root.edit.def
# Route, and where the router finds no access point on a pin, no access pattern for a cell, or leaves a violation at a
# pin, move the pin to its next clear planned VIA12
set mode_file $output_root.pin_modes
close [open $mode_file w]
set pin_modes [dict create]
# Keep-outs: boxes on a layer where the check of the spliced routing found a violation away from the changed pins
set keepout_file $output_root.keepouts
close [open $keepout_file w]
set keepouts {}
set max_attempts 8
# When that does not converge, the last attempt routes with the cells' own masters and drops the kept vias, so that
# B0 is routed whatever M1 then shows, and the M1 check below reports it.
set plain 0
# Each round routes the changed nets in the held session, splices their wiring and the kept A0 VIA12s into the
# database, and checks the rules there over the area of the changed nets. A violation at a changed pin moves the pin
# to its next clear point, and one away from the pins becomes a keep-out of its layer in the next round's held
# session, so that the new wire stays off it. Only when the rounds leave violations does a route of the whole
# database repair them, as the last resort, since that route reaches the changed pins by the kit's access points
# and draws new VIA12 pads past them.
set max_rounds 8
set repair 0
set seen [dict create]
for {set round 1} {1} {incr round} {
  set start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(GRE_LOGS)/6_eco_route_${round}_$attempt.log
    if {$plain} {
      puts [exec python3 $flow_root/scripts/eco_def.py hold $output_root.edit.def $route_list $output_root.hold.def]
      set masters ""
    } else {
      puts [exec python3 $flow_root/scripts/eco_def.py hold $output_root.edit.def $route_list $output_root.hold.def \
        --cell-lef {*}$cell_lefs --tech-lef $tech_lef --out-lef $output_root.eco.lef --vias $output_root.vias \
        --pin-modes $mode_file --via-wires $output_root.via_wires]
      set masters $output_root.eco.lef
    }
    file delete $report_dir/eco_b0_route.drc.rpt
    if {![catch {exec env GRE_INPUT=$output_root.hold.def GRE_KEEPOUTS=$keepout_file GRE_OUTPUT=$output_root.routed.def GRE_ECO_LEF=$masters \
      openroad -exit -no_init -log $route_log $flow_root/flow/eco_route_b0.tcl > $route_log.out}]} {
      puts "eco: round $round attempt $attempt routed"
      break
    }
    if {$plain} {
      error "eco: the route of the changed nets failed, see $route_log"
    }
    set file [open $route_log]
    set text [read $file]
    close $file
    set failed {}
    foreach {match pin} [regexp -all -inline {No access point for (\S+) } $text] {
      lappend failed [string map {\\ {}} $pin]
    }
    set access [llength $failed]
    foreach {match list} [regexp -all -inline {Valid access pattern combination not found for\s*\n((?:[^\[\n][^\n]*\n)+)} $text] {
      foreach name [split [string trim $list] \n] {
        set inst [$block findInst [string trim $name]]
        if {$inst eq "NULL"} {
          error "eco: the router names an unknown cell $name"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [dict exists $touched [[$iterm getNet] getName]]} {
            lappend failed [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
          }
        }
      }
    }
    set pattern [expr {[llength $failed] - $access}]
    # A pin that the router's connectivity check found not joined (DRT-0206) moves on too
    # The router names those pins only on its standard output, which the stage keeps beside the log.
    set joined 0
    if {[file exists $route_log.out]} {
      set file [open $route_log.out]
      set out [read $file]
      close $file
      foreach {match inst term} [regexp -all -inline {INSTTERM: \(INST/CELL/TERM/NET\) (\S+) \S+ (\S+) \S+} $out] {
        lappend failed [string map {\\ {}} $inst/$term]
        incr joined
      }
    }
    # A violation that the router's iterations left: the changed net's pins under its box move on
    set violations 0
    if {[file exists $report_dir/eco_b0_route.drc.rpt]} {
      set file [open $report_dir/eco_b0_route.drc.rpt]
      set text [read $file]
      close $file
      foreach {match srcs x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n(?:[^\n]*\n)*?\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
        incr violations
        set box [list [expr {round(($x1 - 0.05) * $dbu)}] [expr {round(($y1 - 0.05) * $dbu)}] \
          [expr {round(($x2 + 0.05) * $dbu)}] [expr {round(($y2 + 0.05) * $dbu)}]]
        foreach {kind name} [regexp -all -inline {net:(\S+)} $srcs] {
          if {![dict exists $touched $name]} {
            continue
          }
          foreach iterm [[dict get $touched $name] getITerms] {
            set pin [$iterm getBBox]
            if {[gre_eco_overlap $box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]} {
              lappend failed [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
          }
        }
      }
    }
    set failed [lsort -unique $failed]
    puts "eco: round $round attempt $attempt failed: $access pins without an access point, $pattern pins of cells without an access pattern, $joined pins not joined, $violations violations; [llength $failed] pins move to their next point: [lrange $failed 0 7]"
    if {$attempt >= $max_attempts || [llength $failed] == 0} {
      puts "eco: round $round attempt $attempt failed, see $route_log; the last attempt uses the cells' own masters"
      set plain 1
      continue
    }
    foreach pin $failed {
      dict incr pin_modes $pin
    }
    set file [open $mode_file w]
    dict for {pin count} $pin_modes {
      puts $file "skip $pin $count"
    }
    close $file
  }
  puts "eco: round $round: route of the changed nets [expr {[clock seconds] - $start}] s"
  puts [exec python3 $flow_root/scripts/eco_def.py wires $output_root.routed.def $route_list $output_root.wires.tcl]

  # Encode the routed wires and the kept A0 VIA12s into the database
  set tech [[ord::get_db] getTech]
  source $output_root.wires.tcl
  set via_paths [dict create]
  set dropped [dict create]
  if {$plain} {
    foreach item $kept_vias {
      dict set dropped "[lindex $item 1] [lindex $item 2]" 1
    }
    close [open $output_root.via_wires w]
  }
  set planned 0
  set file [open $output_root.via_wires]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    # Split on spaces, since instance names hold backslashes that a list would read as escapes
    lassign [split [string trim $line] " "] kind key x y track right
    set slash [string last / $key]
    set iterm [[$block findInst [string range $key 0 [expr {$slash - 1}]]] findITerm [string range $key [expr {$slash + 1}] end]]
    if {$kind eq "drop"} {
      dict set dropped "$x $y" 1
    } elseif {$kind eq "plan"} {
      # A planned VIA12 with its M2 from 'left' to 'right', which the fourth and fifth fields give
      dict lappend via_paths [[$iterm getNet] getName] [list M1 [list point $x $y] {via VIA12}] \
        [list M2 [list point $track $y] [list point $right $y]]
      incr planned
    } elseif {$kind eq "bar"} {
      # The M2 of a kept A0 VIA12, from 'left' to 'right'
      dict lappend via_paths [[$iterm getNet] getName] [list M2 [list point $track $y] [list point $right $y]]
    } else {
      error "eco: cannot read '$line' in $output_root.via_wires"
    }
  }
  close $file
  foreach item $kept_vias {
    lassign $item iterm x y
    if {![dict exists $dropped "$x $y"]} {
      dict lappend via_paths [[$iterm getNet] getName] [list M1 [list point $x $y] {via VIA12}]
    }
  }
  puts "eco: [expr {[llength $kept_vias] - [dict size $dropped]}] A0 VIA12s kept, [dict size $dropped] dropped, $planned planned VIA12s inside their pins"
  set merged_runs 0
  # A later round replaces the wires of the one before
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach item $eco_wires {
    lassign $item name paths
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      error "eco: routed net $name is missing or has a wire already"
    }
    if {[dict exists $via_paths $name]} {
      lappend paths {*}[dict get $via_paths $name]
      dict unset via_paths $name
    }
    lassign [gre_eco_join_paths $paths] paths merged
    incr merged_runs $merged
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
      set steps [lassign $path layer]
      $encoder newPath [$tech findLayer $layer] ROUTED
      foreach step $steps {
        set values [lassign $step kind]
        switch $kind {
          point {$encoder addPoint {*}$values}
          via {$encoder addTechVia [$tech findVia [lindex $values 0]]}
          rect {$encoder addRect {*}$values}
        }
      }
    }
    $encoder end
    $net setDoNotTouch $held
  }
  if {[dict size $via_paths]} {
    error "eco: kept A0 VIA12s on nets that were not routed: [dict keys $via_paths]"
  }
  puts "eco: round $round: $merged_runs overlapping runs of wire merged into the paths of their line"

  # Check the spliced routing in a session of its own
  gre_save $output_root.spliced.odb
  set check_report $report_dir/eco_b0_check_$round.rpt
  set check_log $::env(GRE_LOGS)/6_eco_check_$round.log
  file delete $check_report
  if {[catch {exec env GRE_INPUT=$output_root.spliced.odb GRE_NETS=$route_list GRE_REPORT=$check_report \
    openroad -exit -no_init -log $check_log $flow_root/flow/eco_check_b0.tcl > /dev/null} message]} {
    error "eco: the check of the spliced routing failed, see $check_log: $message"
  }
  set file [open $check_log]
  set text [read $file]
  close $file
  if {![regexp {eco check: (\d+) markers} $text match markers]} {
    error "eco: no marker count in $check_log"
  }
  set items {}
  if {$markers > 0} {
    if {![file exists $check_report]} {
      error "eco: $check_log counts $markers markers, and $check_report is missing"
    }
    set file [open $check_report]
    set text [read $file]
    close $file
    set items [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer (\S+)} $text]
    if {[llength $items] != 8 * $markers} {
      error "eco: $check_report lists [expr {[llength $items] / 8}] of $markers markers"
    }
  }
  # Markers on untouched A0 nets alone are listed, and left to the sign-off's routing check
  set ours {}
  set others 0
  foreach {match type srcs x1 y1 x2 y2 layer} $items {
    set names [lmap {kind name} [regexp -all -inline {net:(\S+)} $srcs] {set name}]
    set changed 0
    foreach name $names {
      if {[dict exists $touched $name]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend ours [list $type $names $layer $x1 $y1 $x2 $y2]
    } else {
      incr others
      if {$others <= 5} {
        puts "eco: round $round: marker on A0 wiring alone, $type on $layer at ($x1, $y1): $names"
      }
    }
  }
  puts "eco: round $round: the spliced routing has [llength $ours] violations at the changed nets and $others on A0 wiring alone"
  foreach item [lrange $ours 0 19] {
    puts "eco: round $round:   [lindex $item 0] on [lindex $item 2] at ([lindex $item 3], [lindex $item 4]): [lindex $item 1]"
  }
  if {[llength $ours] == 0} {
    break
  }
  if {$round >= $max_rounds || $plain} {
    puts "eco: round $round leaves [llength $ours] violations; a route of the whole database repairs them"
    set repair 1
    break
  }
  set moved {}
  set added 0
  foreach item $ours {
    lassign $item type names layer x1 y1 x2 y2
    set box [list [expr {round(($x1 - 0.05) * $dbu)}] [expr {round(($y1 - 0.05) * $dbu)}] \
      [expr {round(($x2 + 0.05) * $dbu)}] [expr {round(($y2 + 0.05) * $dbu)}]]
    set at_pin 0
    foreach name $names {
      if {![dict exists $touched $name]} {
        continue
      }
      foreach iterm [[dict get $touched $name] getITerms] {
        set pin [$iterm getBBox]
        if {[gre_eco_overlap $box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]} {
          lappend moved [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set at_pin 1
        }
      }
    }
    # A marker at a pin that an earlier round moved already stays where it was: the new wire, not the pin's access,
    # breaks the rule there, so it takes a keep-out too
    set key [list $layer $x1 $y1 $x2 $y2]
    if {[dict exists $seen $key]} {
      set at_pin 0
    }
    dict set seen $key $round
    if {!$at_pin} {
      # The keep-out is the marker's box, one database unit larger on each side so that it has an area
      lappend keepouts [list $layer [expr {round($x1 * $dbu) - 1}] [expr {round($y1 * $dbu) - 1}] \
        [expr {round($x2 * $dbu) + 1}] [expr {round($y2 * $dbu) + 1}]]
      incr added
    }
  }
  set moved [lsort -unique $moved]
  foreach pin $moved {
    dict incr pin_modes $pin
  }
  set file [open $mode_file w]
  dict for {pin count} $pin_modes {
    puts $file "skip $pin $count"
  }
  close $file
  set file [open $keepout_file w]
  foreach item [lsort -unique $keepouts] {
    puts $file "keepout $item"
  }
  close $file
  puts "eco: round $round: [llength $moved] pins move to their next point, $added keep-outs added ([llength [lsort -unique $keepouts]] in all)"
}

# The last resort: a route of the whole database keeps every wire that breaks no rule and reroutes the others
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {$repair} {
  set start [clock seconds]
  detailed_route -output_drc $report_dir/eco_b0_repair.drc.rpt -drc_report_iter_step 1 -verbose 1
  puts "eco: repair route [expr {[clock seconds] - $start}] s"
} else {
  file delete $report_dir/eco_b0_repair.drc.rpt
  puts "eco: no route of the whole database: the changed nets' wiring breaks no rule in the check"
}

# Count nets without wires and router violations
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set violations 0
if {[file exists $report_dir/eco_b0_repair.drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $report_dir/eco_b0_repair.drc.rpt]]]]
}
puts "eco: [llength $unrouted] unrouted nets, $violations router violations"
if {[llength $unrouted]} {
  gre_save $output_root-failed.odb
  error "eco: unrouted nets remain: [lrange $unrouted 0 9]"
}

# Collect the M1 pin shapes and the new pads of the routed nets
set pin_shapes {}
set b0_pads {}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] eq "M1"} {
        lappend pin_shapes [list $iterm [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      }
    }
  }
  foreach shape [gre_eco_m1_shapes $net] {
    lappend b0_pads [list $net $shape]
  }
}
set pin_rects [lmap item $pin_shapes {lindex $item 1}]
set b0_rects [lmap item $b0_pads {lindex $item 1}]

# Put back each A0 pad that reaches past its pin and that the router did not draw again
# The pad goes back as an M1 patch on the net that now holds the pin, so that M1 stays exactly as in A0. A whole
# VIA12 is not put back, because its M2 pad alone is below the M2 minimum area.
set restored 0
set kept 0
foreach shape $a0_pads {
  if {[lsearch -exact $b0_rects $shape] >= 0} {
    incr kept
    continue
  }
  if {[gre_eco_covered $shape [concat $pin_rects $b0_rects]]} {
    continue
  }
  set owner ""
  foreach item $pin_shapes {
    if {[gre_eco_overlap $shape [lindex $item 1]]} {
      set owner [lindex $item 0]
    }
  }
  if {$owner eq ""} {
    error "eco: A0 pad {$shape} lies on no pin of the routed nets"
  }
  gre_eco_m1_patch [$owner getNet] $shape
  incr restored
}

# Check that every new pad lies inside a pin or an A0 pad
set outside 0
foreach item $b0_pads {
  lassign $item net shape
  if {![gre_eco_covered $shape [concat $pin_rects $a0_pads]]} {
    incr outside
    if {$outside <= 10} {
      puts [format "eco: new M1 pad of %s at (%.3f, %.3f) reaches past its pin" [$net getName] \
        [expr {[lindex $shape 0] / double($dbu)}] [expr {[lindex $shape 1] / double($dbu)}]]
    }
  }
}
puts "eco: M1 pads: [llength $a0_pads] in A0, [llength $b0_pads] after routing, $kept drawn again in place,\
  $restored put back as patches, $outside new ones past their pins"

# Write the B0 views before extraction, which drops the router's patches
gre_save $::env(GRE_OUTPUT)
write_def $output_root.def
write_verilog $output_root.v
write_verilog -include_pwr_gnd $output_root.pg.v
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $output_root.logic.v

# Extract parasitics and read them at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_root.spef
# Every changed net must come out of the extraction in one piece
if {[catch {exec python3 $flow_root/scripts/eco_def.py connected $output_root.spef $route_list} message]} {
  error "eco: $message"
}
puts $message
read_spef -corner ss $output_root.spef
read_spef -corner ff $output_root.spef
puts "eco: B0 written to $::env(GRE_OUTPUT)"

# Report each mode, and the paths into the flops that the changes feed
source $flow_root/flow/report.tcl
set endpoints [list $active_s1 $sticky {*}$column_17]
foreach mode {func shift} {
  gre_read_sdc $mode
  # The flow's extra hold uncertainty at the SRAM clock pins outlives a new read_sdc, so take it off for the sign-off modes.
  unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name=~fake*"] -filter "is_clock"]
  gre_report $report_dir/eco_b0_$mode
  set pins [lmap flop $endpoints {get_pins [$flop getName]/D}]
  report_checks -path_delay max -corner ss -to $pins -group_path_count 3 -format full_clock_expanded \
    > $report_dir/eco_b0_$mode.changes.rpt
  report_checks -path_delay min -corner ff -to [concat $pins [get_pins [$next_flop getName]/SI] [get_pins [$sticky getName]/SI]] \
    -group_path_count 3 -format full_clock_expanded >> $report_dir/eco_b0_$mode.changes.rpt
}

# Write a copy with the used spares renamed, for the coverage of the spares that remain
foreach item $used {
  set inst [lindex $item 1]
  if {[string match spare_* [$inst getName]]} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst rename b0_used_[$inst getName]
    $inst setDoNotTouch $held
  }
}
write_db $output_root.spares.odb
puts "eco: spares left for later changes written to $output_root.spares.odb"
