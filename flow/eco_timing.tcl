# Chennai-GRE timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
if {[info exists ::env(GRE_THREADS)]} {
  set_thread_count $::env(GRE_THREADS)
}
set report_dir $::env(GRE_REPORTS)
file mkdir $report_dir
source $flow_root/flow/report.tcl

# Read the routed database in func mode, the mode that setup is signed off in
set ::clock_tree_built 1
read_db $::env(GRE_INPUT)
gre_design_setup
gre_read_sdc func
set block [ord::get_db_block]

# Extract the routed wires in a session of their own, then read them at both corners
# Extraction drops the router's patches from the database, so the session that swaps and saves only reads the SPEF.
set spef [file rootname $::env(GRE_OUTPUT)].spef
if {[info exists ::env(GRE_ECO_EXTRACT)] && $::env(GRE_ECO_EXTRACT)} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "eco: parasitics written to $spef"
  exit
}
if {![file exists $spef]} {
  error "eco: $spef is missing, so run the extraction session first"
}
read_spef -corner ss $spef
read_spef -corner ff $spef
gre_report $report_dir/5_3_eco_before

# Find a master's twin of another flavour, which has the same outline and pins
proc gre_twin {master flavour} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour" twin] || $twin eq $name} {
    return ""
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL" || [$found getWidth] != [$master getWidth] || [$found getHeight] != [$master getHeight]} {
    return ""
  }
  return $found
}

# Swap the cells of the paths that miss a target to their twins, in rounds
# A twin keeps the outline, the pins and so every wire, so the routing stays as it is. Sequential cells, clock
# buffers, spares and dont_touch cells are left alone. A cell whose other check lacks the given slack is left too, and
# a round that takes the other check's worst slack below its floor is taken back.
proc gre_eco_swap {what side corner target flavours other_side other_corner other_slack other_floor} {
  global block
  set swapped 0
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $target]
    if {![llength $paths]} {
      break
    }
    # Take the output pins off the paths before any other query, which would free the paths
    set outputs {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          dict set outputs [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]]
        }
      }
    }
    set count [llength $paths]
    set changes {}
    dict for {pin_name inst_name} $outputs {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] || [string match clkbuf* [$inst getName]] || [dict exists $changes [$inst getName]]} {
        continue
      }
      set other [get_property [get_pins $pin_name] [expr {$other_side eq "max" ? "slack_max" : "slack_min"}]]
      if {$other ne "" && $other < $other_slack} {
        continue
      }
      if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] || ![dict exists $flavours $flavour]} {
        continue
      }
      set twin [gre_twin $master [dict get $flavours $flavour]]
      if {$twin ne ""} {
        dict set changes [$inst getName] [list $inst $master $twin]
      }
    }
    if {![dict size $changes]} {
      puts "eco: $what round $round finds no cell left to swap on $count paths"
      break
    }
    dict for {name change} $changes {
      [lindex $change 0] swapMaster [lindex $change 2]
    }
    set guard [gre_worst $other_side $other_corner]
    if {$guard < $other_floor} {
      dict for {name change} $changes {
        [lindex $change 0] swapMaster [lindex $change 1]
      }
      puts [format "eco: %s round %d takes back %d swaps, the other check would read %.1f ps" $what $round \
        [dict size $changes] $guard]
      break
    }
    incr swapped [dict size $changes]
    puts [format "eco: %s round %d swaps %d cells on %d paths, setup %.1f ps at SS, hold %.1f ps at FF" $what $round \
      [dict size $changes] $count [gre_worst max ss] [gre_worst min ff]]
  }
  puts "eco: $what, $swapped cells swapped"
}

# Find the drivers of the pins over their slew limit at a corner, from OpenSTA's violator report
# Every line that reports a violation must parse, so that no pin is skipped unseen.
proc gre_eco_slew_drivers {corner} {
  set report [sta::redirect_string_begin]
  report_check_types -max_slew -corner $corner -violators
  set text [sta::redirect_string_end]
  set pins 0
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      error "eco: unparsed slew line: $line"
    }
    incr pins
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [list $pins [dict keys $drivers]]
}

# Swap the driver of each net over its slew limit to its faster twin, which keeps every wire
# On the first A0 layout with the reset crossing, three BUFx2 of the scan_en tree left 140 flops' SE pins at 363 ps
# against 320 ps at SS; their SLVT twins brought every pin under the limit.
proc gre_eco_slew {} {
  global block
  set swapped 0
  foreach corner {ss ff} {
    lassign [gre_eco_slew_drivers $corner] pins drivers
    foreach name $drivers {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* $name] || [[$inst getMaster] isSequential]} {
        continue
      }
      set master [$inst getMaster]
      if {![regexp {_ASAP7_75t_(L|R)$} [$master getName]]} {
        continue
      }
      set twin [gre_twin $master SL]
      if {$twin ne ""} {
        $inst swapMaster $twin
        incr swapped
        puts "eco: slew at $corner, $name [$master getName] to [$twin getName]"
      }
    }
    lassign [gre_eco_slew_drivers $corner] left -
    puts "eco: slew at $corner, $pins pins over their limit before, $left after"
  }
  puts "eco: slew, $swapped drivers swapped"
}

gre_eco_slew

# Repair setup with faster twins, then hold with slower ones
# Hold aims 5 ps above zero, since the final stage read hold 1.8 ps lower than this stage on the same routing.
set setup_floor [expr {min([gre_worst max ss], 0.0)}]
set hold_floor [expr {min([gre_worst min ff], $hold_margin)}]
gre_eco_swap setup max ss 0.0 {L SL R SL} min ff 0.0 $hold_floor
gre_eco_swap hold min ff 5.0 {SL L L R} max ss 30.0 $setup_floor

# Report and save
report_clock_skew -setup -scenes ss > $report_dir/5_3_eco.skew.rpt
gre_report $report_dir/5_3_eco
gre_save $::env(GRE_OUTPUT)
