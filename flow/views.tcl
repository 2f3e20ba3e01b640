# Chennai-GRE hand-off views

set script_dir [file dirname [info script]]
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings.tcl
set start [clock seconds]

set view $::env(GRE_VIEW)
if {$view ni {liberty abstract sdc boundary}} {
  error "views: unknown view $view"
}
set view_dir $::env(GRE_VIEWS)
set work_dir $view_dir/work
file mkdir $work_dir
set check_only [expr {[info exists ::env(GRE_CHECK_ONLY)] && $::env(GRE_CHECK_ONLY)}]
set failures 0

# Report one check and count a failure
proc view_check {ok text} {
  global failures
  if {$ok} {
    puts "ok   $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Read the timing views of one corner
# Only one corner is loaded, because with several the model gets the slow corner's clock-to-output at every corner.
if {$view in {liberty boundary}} {
  set corner $::env(GRE_CORNER)
} else {
  set corner ss
}
if {$corner ni {ss tt ff}} {
  error "views: unknown corner $corner"
}
set label $view
if {$view in {liberty boundary}} {
  append label " $corner"
} elseif {$view eq "sdc"} {
  append label " $::env(GRE_MODE)"
}
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [concat [gre_cell_libs [string toupper $corner]] $macro_libs] {
  read_liberty $lib
}

# Read the final database
puts "views: $label from $::env(GRE_INPUT)"
read_db $::env(GRE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Read the parasitics of the view folder, so that the copy handed off is the one checked
proc read_view_parasitics {spef} {
  view_check [file exists $spef] "parasitics: $spef exists"
  if {![file exists $spef]} {
    return
  }
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  # Accept an unannotated driver only where its net has no load, as on a spare or a dummy clock load
  set unloaded 0
  set loaded {}
  set partial -1
  set unannotated -1
  foreach line [split $report "\n"] {
    if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
      set partial $count
    } elseif {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
      set unannotated $count
    } elseif {[regexp {^ +(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend loaded $name
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        lappend loaded $name
      } else {
        incr unloaded
      }
    } elseif {[string trim $line] ne ""} {
      lappend loaded "unread line: $line"
    }
  }
  view_check [expr {$unannotated == $unloaded + [llength $loaded]}] "parasitics: $unannotated unannotated drivers listed"
  view_check [expr {$partial == 0}] "parasitics: $partial partially annotated drivers"
  view_check [expr {![llength $loaded]}] "parasitics: [llength $loaded] loaded drivers without parasitics [lrange $loaded 0 4]"
  puts "     $unloaded unloaded drivers without parasitics"
}

# Measure the setup and hold arcs of one input at zero input delay, in ps
# The derates of the func view stay on, so that each arc holds the capturing clock's early derate (setup) or late derate
# (hold) as flat timing applies it, because no parent derates a check arc.
proc measure_input {name clock checks {own_clock 0}} {
  set arcs {}
  # With own_clock, only paths to the data pins of the clock's own registers count
  set to {}
  if {$own_clock} {
    set to [list -to [all_registers -clock [get_clocks $clock] -data_pins]]
  }
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from [get_ports $name] {*}$to -path_delay min_max -group_path_count 1] {
      set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
      if {$check ni $checks} {
        continue
      }
      set target [$end target_clk]
      if {![$end is_check] || $target eq "NULL" || [get_name $target] ne $clock
          || [[$end target_clk_edge] transition] ne "^"} {
        error "views: $name reaches [get_full_name [$end pin]], which is not a rising-edge register of $clock"
      }
      set data [sta::time_sta_ui [$end data_arrival_time]]
      set insertion [sta::time_sta_ui [$end target_clk_delay]]
      set margin [sta::time_sta_ui [$end margin]]
      if {$check eq "setup"} {
        dict set arcs setup $rf [expr {$data - $insertion + $margin}]
      } else {
        dict set arcs hold $rf [expr {$insertion + $margin - $data}]
      }
    }
  }
  foreach check $checks {
    foreach rf {rise fall} {
      if {![dict exists $arcs $check $rf]} {
        error "views: no $check path from a $rf transition of $name"
      }
    }
  }
  return $arcs
}

# Measure clock to output of every output at each load, in ps, as the slowest (max) and the fastest (min) path
# The parasitics are read again at each load, because OpenSTA keeps a net's reduced parasitics, and with them the
# load that they were reduced with, when only the port load changes.
proc measure_outputs {clocks loads spef} {
  set ports [get_ports [dict keys $clocks]]
  set values {}
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_to $ports -path_delay min_max \
        -group_path_count [expr {2 * [llength $ports]}] -endpoint_path_count 1]
      foreach end $ends {
        set name [get_full_name [$end pin]]
        set target [$end target_clk]
        if {![dict exists $clocks $name] || $target eq "NULL" || [get_name $target] ne [dict get $clocks $name]} {
          error "views: path to $name is not timed against its own clock"
        }
        dict lappend values "$name [$end min_max],$rf" [format %.4f [sta::time_sta_ui [$end data_arrival_time]]]
      }
      foreach port $ports {
        foreach min_max {max min} {
          dict lappend values "[get_name $port] ${min_max}_slew,$rf" [format %.4f [get_property $port slew_${min_max}_$rf]]
        }
      }
    }
  }

  # Regroup each output's values by path and transition, one a load
  set outputs {}
  dict for {name clock} $clocks {
    foreach key {max min max_slew min_slew} {
      foreach rf {rise fall} {
        if {![dict exists $values "$name $key,$rf"] || [llength [dict get $values "$name $key,$rf"]] != [llength $loads]} {
          error "views: $name has no $key $rf value at every load"
        }
        dict set outputs $name $key,$rf [dict get $values "$name $key,$rf"]
      }
    }
  }
  return $outputs
}

# Measure a clock's insertion delay to its register clock pins, in ps, as {rise {min max} fall {min max}}
proc measure_insertion {clock} {
  set edges [lmap time [[get_clocks $clock] waveform] {sta::time_sta_ui $time}]
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  if {![llength $pins]} {
    error "views: $clock reaches no register"
  }
  set insertion {}
  foreach rf {rise fall} edge $edges {
    set early {}
    set late {}
    foreach pin $pins {
      foreach {list property} [list early arrival_min_$rf late arrival_max_$rf] {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} {
          lappend $list $value
        }
      }
    }
    set early [lsort -real $early]
    set late [lsort -real $late]
    if {![llength $early] || ![llength $late]} {
      error "views: no $rf arrival of $clock at its registers"
    }
    dict set insertion $rf [list [expr {[lindex $early 0] - $edge}] [expr {[lindex $late end] - $edge}]]
  }
  return $insertion
}

# Write one Liberty timing model from the measured arcs
# Both files of a corner hold the same setup, hold and clock tree arcs. Clock to output is the slowest path in the late
# file and the fastest path in the early one.
proc write_model {file library kind} {
  global block die dbu design_top model_loads model_conditions

  set out [open $file w]
  puts $out "library ($library) {"
  puts $out "  comment : \"Generated by flow/views.tcl: $kind timing model of $design_top\";"
  puts $out "  delay_model : table_lookup;"
  puts $out "  time_unit : \"1ps\";"
  puts $out "  capacitive_load_unit (1,ff);"
  puts $out "  voltage_unit : \"1V\";"
  puts $out "  current_unit : \"1mA\";"
  puts $out "  pulling_resistance_unit : \"1kohm\";"
  puts $out "  leakage_power_unit : \"1pW\";"
  foreach {name value} {input_threshold_pct 50 output_threshold_pct 50 slew_lower_threshold_pct 10
    slew_upper_threshold_pct 90} {
    puts $out "  ${name}_rise : $value;"
    puts $out "  ${name}_fall : $value;"
  }
  puts $out "  slew_derate_from_library : 1.0;"
  lassign $model_conditions process temperature voltage
  puts $out "  nom_process : $process;"
  puts $out "  nom_temperature : $temperature;"
  puts $out "  nom_voltage : $voltage;"
  puts $out "  voltage_map (VDD, $voltage);"
  puts $out "  voltage_map (VSS, 0.0);"
  puts $out "  lu_table_template (output_load) {"
  puts $out "    variable_1 : total_output_net_capacitance;"
  puts $out "    index_1 (\"[join $model_loads {, }]\");"
  puts $out "  }"

  # Declare the buses
  set buses {}
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict lappend buses $base,pins $name
    } else {
      lappend pins $name
    }
  }
  foreach base [lsort [lsearch -all -inline -not [dict keys $buses] *,pins]] {
    set indices [lsort -integer [dict get $buses $base]]
    puts $out "  type ($base) {"
    puts $out "    base_type : array;"
    puts $out "    data_type : bit;"
    puts $out "    bit_width : [llength $indices];"
    puts $out "    bit_from : [lindex $indices end];"
    puts $out "    bit_to : [lindex $indices 0];"
    puts $out "    downto : true;"
    puts $out "  }"
  }

  puts $out "  cell ($design_top) {"
  puts $out "    area : [format %.3f [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]];"
  puts $out "    is_macro_cell : true;"
  puts $out "    dont_touch : true;"
  puts $out "    dont_use : true;"
  puts $out "    pg_pin (VDD) {"
  puts $out "      voltage_name : VDD;"
  puts $out "      pg_type : primary_power;"
  puts $out "    }"
  puts $out "    pg_pin (VSS) {"
  puts $out "      voltage_name : VSS;"
  puts $out "      pg_type : primary_ground;"
  puts $out "    }"
  foreach name [lsort -dictionary $pins] {
    write_model_pin $out $name $kind "    "
  }
  foreach base [lsort [lsearch -all -inline -not [dict keys $buses] *,pins]] {
    set first [lindex [dict get $buses $base,pins] 0]
    puts $out "    bus ($base) {"
    puts $out "      bus_type : $base;"
    puts $out "      direction : [string tolower [[$block findBTerm $first] getIoType]];"
    foreach name [lsort -dictionary [dict get $buses $base,pins]] {
      write_model_pin $out $name $kind "      "
    }
    puts $out "    }"
  }
  puts $out "  }"
  puts $out "}"
  close $out
}

# Write one pin of a timing model with its arcs
proc write_model_pin {out name kind indent} {
  global block model_inputs model_outputs model_clocks model_capacitance
  set direction [string tolower [[$block findBTerm $name] getIoType]]
  puts $out "${indent}pin (\"$name\") {"
  puts $out "$indent  direction : $direction;"
  if {[dict exists $model_clocks $name]} {
    puts $out "$indent  clock : true;"
  }
  # Give outputs no pin capacitance, since their tables already hold the wire inside the block
  if {$direction eq "input"} {
    puts $out "$indent  capacitance : [format %.4f [dict get $model_capacitance $name]];"
  }

  # Write the clock tree as min and max insertion
  if {[dict exists $model_clocks $name]} {
    foreach {type index} {min_clock_tree_path 0 max_clock_tree_path 1} {
      puts $out "$indent  timing () {"
      puts $out "$indent    timing_sense : positive_unate;"
      puts $out "$indent    timing_type : $type;"
      foreach rf {rise fall} {
        set value [lindex [dict get $model_clocks $name $rf] $index]
        puts $out "$indent    cell_$rf (scalar) {"
        puts $out "$indent      values (\"[format %.4f $value]\");"
        puts $out "$indent    }"
      }
      puts $out "$indent  }"
    }
  }

  # Write setup and hold against the port's clock
  if {[dict exists $model_inputs $name]} {
    set clock [dict get $model_inputs $name clock]
    foreach check {setup hold} {
      if {![dict exists $model_inputs $name arcs $check]} {
        continue
      }
      puts $out "$indent  timing () {"
      puts $out "$indent    related_pin : \"$clock\";"
      puts $out "$indent    timing_type : ${check}_rising;"
      foreach rf {rise fall} {
        puts $out "$indent    ${rf}_constraint (scalar) {"
        puts $out "$indent      values (\"[format %.4f [dict get $model_inputs $name arcs $check $rf]]\");"
        puts $out "$indent    }"
      }
      puts $out "$indent  }"
    }
  }

  # Write clock to output over the load axis
  if {[dict exists $model_outputs $name]} {
    set clock [dict get $model_outputs $name clock]
    set path [expr {$kind eq "early" ? "min" : "max"}]
    puts $out "$indent  timing () {"
    puts $out "$indent    related_pin : \"$clock\";"
    puts $out "$indent    timing_type : rising_edge;"
    foreach rf {rise fall} {
      foreach {group key} [list cell_$rf $path ${rf}_transition ${path}_slew] {
        puts $out "$indent    $group (output_load) {"
        puts $out "$indent      values (\"[join [dict get $model_outputs $name values $key,$rf] {, }]\");"
        puts $out "$indent    }"
      }
    }
    puts $out "$indent  }"
  }
  puts $out "$indent}"
}

# Check a timing model against the block's ports
# Functional mode holds test_mode and scan_en, and so scan_out, constant, so those ports have no arcs.
proc check_model {model library} {
  global block design_top

  view_check [file exists $model] "model: $model exists"
  if {![file exists $model]} {
    return
  }

  # Take the library that the file adds, since the session also holds the one that the model was written from
  set before [get_libs -quiet $library]
  read_liberty $model
  set cell ""
  foreach lib [get_libs -quiet $library] {
    if {$lib ni $before} {
      set cell [$lib find_liberty_cell $design_top]
    }
  }
  view_check [expr {$cell ni {"" NULL}}] "model: cell $design_top in library $library read from $model"
  if {$cell in {"" NULL}} {
    return
  }
  foreach pin [get_lib_pins -of_objects $cell] {
    set pin_direction([get_name $pin]) [get_property $pin direction]
    set pin_clock([get_name $pin]) [get_property $pin is_clock]
  }
  foreach arc [lindex [get_timing_edges -of_objects $cell] 0] {
    set from [$arc from]
    lappend arcs([[$arc to] name]) [expr {$from eq "NULL" ? "" : [$from name]}]
  }

  set missing {}
  set unarced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![info exists pin_direction($name)]} {
      if {[$bterm getSigType] ni {POWER GROUND} || [$cell find_liberty_port $name] eq "NULL"} {
        lappend missing $name
      }
      continue
    }
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr count
    if {$pin_direction($name) ne [string tolower [$bterm getIoType]]} {
      lappend missing $name
    }
    if {$name in {test_mode scan_en} || [string match {scan_out*} $name]} {
      continue
    }
    if {![info exists arcs($name)]} {
      lappend unarced $name
    }
  }
  view_check [expr {![llength $missing]}] "model: $count signal ports, [llength $missing] missing or turned [lrange $missing 0 4]"
  view_check [expr {![llength $unarced]}] "model: [llength $unarced] ports without an arc [lrange $unarced 0 4]"

  # Check that each interface is timed against its own clock
  set wrong {}
  set timed 0
  foreach {pattern clock} {
    s_axis_* clk_core
    {scan_in\[[0-6]\]} clk_core
    m_axis_res_* clk_sched
    rb_req_* clk_sched
    m_axis_rb_* clk_sched
    {scan_in\[7\]} clk_sched
  } {
    foreach name [array names arcs $pattern] {
      incr timed
      if {[lsort -unique $arcs($name)] ne $clock} {
        lappend wrong $name
      }
    }
  }
  view_check [expr {![llength $wrong]}] "model: $timed stream and scan ports, [llength $wrong] timed against another clock [lrange $wrong 0 4]"
  foreach clock {clk_core clk_sched} {
    view_check [expr {[info exists pin_clock($clock)] && $pin_clock($clock) && [info exists arcs($clock)]}] \
      "model: $clock is a clock pin with its insertion delay"
  }
}

# Check the abstract against the block's pins
proc check_abstract {lef} {
  global block die dbu design_top
  view_check [file exists $lef] "abstract: $lef exists"
  if {![file exists $lef]} {
    return
  }
  read_lef $lef
  set master [[ord::get_db] findMaster $design_top]
  view_check [expr {$master ne "NULL"}] "abstract: macro $design_top"
  if {$master eq "NULL"} {
    return
  }
  view_check [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "abstract: size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"

  set pins {SIGNAL {} POWER {} GROUND {}}
  set empty {}
  foreach mterm [$master getMTerms] {
    dict lappend pins [$mterm getSigType] [$mterm getName]
    if {![llength [$mterm getMPins]]} {
      lappend empty [$mterm getName]
    }
  }
  set signal [dict get $pins SIGNAL]
  set block_signal {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      lappend block_signal [$bterm getName]
    }
  }
  set differ {}
  foreach name [lsort -unique [concat $signal $block_signal]] {
    if {$name ni $signal || $name ni $block_signal} {
      lappend differ $name
    }
  }
  view_check [expr {[llength $signal] == 357 && ![llength $differ]}] \
    "abstract: [llength $signal] signal pins, [llength $differ] not matching the block's [lrange $differ 0 4]"
  view_check [expr {[dict get $pins POWER] eq "VDD"}] "abstract: VDD is the power pin"
  view_check [expr {[dict get $pins GROUND] eq "VSS"}] "abstract: VSS is the ground pin"
  view_check [expr {![llength $empty]}] "abstract: [llength $empty] pins without a shape [lrange $empty 0 4]"

  # Check that every routing layer of the block is obstructed
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  set open {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $layers} {
      lappend open $layer
    }
  }
  view_check [expr {![llength $open]}] "abstract: obstructions on M1 to M7, missing on [llength $open] layers $open"
}

# Check a mode's constraints for both clocks and every port budget
proc check_constraints {sdc mode} {
  view_check [file exists $sdc] "constraints: $sdc exists"
  if {![file exists $sdc]} {
    return
  }
  set in [open $sdc]
  set text [read $in]
  close $in
  foreach clock {clk_core clk_sched} {
    set period [get_property [get_clocks $clock] period]
    set found [regexp "create_clock -name $clock -period (\[0-9.\]+)" $text -> written]
    view_check [expr {$found && $written == $period}] "constraints: $clock at [format %g $period] ps in $mode"
  }
  set budgeted {}
  foreach {-> port} [regexp -all -inline {set_(?:input|output)_delay [^\n]*\[get_ports \{([^\}]+)\}\]} $text] {
    lappend budgeted {*}$port
  }
  set unbudgeted {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni [concat {clk_core clk_sched VDD VSS} $::asynchronous_inputs] && $name ni $budgeted} {
      lappend unbudgeted $name
    }
  }
  view_check [expr {![llength $unbudgeted]}] "constraints: [llength $unbudgeted] ports without a budget [lrange $unbudgeted 0 4]"
}

set ::clock_tree_built 1
set spef $view_dir/$design_top.spef

# Measure, write and check one corner's late and early timing models in func mode
# The models take the func view's constraints with each port budget replaced by a zero delay at the port's clock, as
# the parent check does.
if {$view eq "liberty"} {
  source [file join $script_dir views_boundary.tcl]
  read_view_parasitics $spef
  set library ${design_top}_$corner
  set late $view_dir/$library.lib
  set early $view_dir/${library}_early.lib
  if {!$check_only} {
    file delete $late $early
    set view_sdc $view_dir/${design_top}_func.sdc
    view_check [file exists $view_sdc] "model: $view_sdc exists"
    set model_sdc $work_dir/model_$corner.sdc
    set kept [gre_boundary_sdc $view_sdc $model_sdc {set_timing_derate}]
    view_check [expr {$kept > 200}] "model: $kept constraints taken from ${design_top}_func.sdc"
    read_sdc $model_sdc
    gre_boundary_constraints

    # Measure setup and hold at every stream and scan input
    set model_inputs {}
    set clock_ports {}
    foreach {clock direction patterns} $::gre_boundary_groups {
      dict set clock_ports $clock 1
      if {$direction ne "in"} {
        continue
      }
      foreach port [get_ports $patterns] {
        set name [get_name $port]
        dict set model_inputs $name [dict create clock $clock arcs [measure_input $name $clock {setup hold}]]
      }
    }

    # Measure setup alone at the reset pins, from the clock of their synchronizer
    # The pins are asynchronous with no budget, so each gets a zero delay at that clock here. Hold is not timed on them.
    # rst_core_n also enters the first stage of clk_sched's reset synchronizer (the reset crossing of the interface's
    # section Resets). That path is asynchronous and has no arc in the model: only the registers of the pin's own
    # clock count here. The flat constraints bound both paths by the same maximum delay.
    set reset_clocks {rst_core_n clk_core rst_sched_n clk_sched}
    foreach {name clock} $reset_clocks {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
      dict set model_inputs $name [dict create clock $clock arcs [measure_input $name $clock setup 1]]
    }
    puts "views: measured setup and hold at [dict size $model_inputs] inputs"

    # Drop the derates for the delay arcs
    # A parent applies its own derates to clock to output and to the clock tree, as to any cell delay.
    unset_timing_derate

    # Measure the capacitance of every input
    set model_capacitance {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] eq "SIGNAL" && [$bterm getIoType] eq "INPUT"} {
        set net [get_nets [[$bterm getNet] getName]]
        dict set model_capacitance [$bterm getName] [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
      }
    }

    # Measure clock to output over the load axis of the kit's buffer tables, in fF
    # The func view's own output load joins the axis, so that a parent at that load reads a timed value.
    set model_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
    set in [open $model_sdc]
    foreach {-> load} [regexp -all -inline {set_load -pin_load ([0-9.]+)} [read $in]] {
      lappend model_loads [expr {double($load)}]
    }
    close $in
    set model_loads [lsort -real -unique $model_loads]
    set output_clocks {}
    foreach {clock direction patterns} $::gre_boundary_groups {
      if {$direction eq "out"} {
        foreach port [get_ports $patterns] {
          dict set output_clocks [get_name $port] $clock
        }
      }
    }
    set measured [measure_outputs $output_clocks $model_loads $spef]
    set model_outputs {}
    set crossed 0
    dict for {name clock} $output_clocks {
      dict set model_outputs $name [dict create clock $clock values [dict get $measured $name]]
      foreach rf {rise fall} {
        foreach fastest [dict get $measured $name min,$rf] slowest [dict get $measured $name max,$rf] {
          if {$fastest > $slowest} {
            incr crossed
          }
        }
      }
    }
    puts "views: measured clock to output at [dict size $model_outputs] outputs and [llength $model_loads] loads"
    view_check [expr {!$crossed}] "model: $crossed early clock-to-output values above the late ones"

    # Measure each clock's insertion delay
    set model_clocks {}
    foreach clock [dict keys $clock_ports] {
      dict set model_clocks $clock [measure_insertion $clock]
      puts "     $clock insertion [dict get $model_clocks $clock] ps"
    }

    # Write both models with the nominal conditions of the corner's cell library
    set conditions [[lindex [get_libs asap7sc7p5t_*] 0] default_operating_conditions]
    set model_conditions [list [$conditions process] [$conditions temperature] [$conditions voltage]]
    write_model $late $library late
    puts "views: wrote $late"
    write_model $early ${library}_early early
    puts "views: wrote $early"
  }
  check_model $late $library
  check_model $early ${library}_early
}

# Write and check the abstract and the netlist without physical cells
if {$view eq "abstract"} {
  set lef $view_dir/$design_top.lef
  set netlist $view_dir/$design_top.v
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        lappend physical [$master getName]
      }
    }
  }
  if {!$check_only} {
    file delete $lef $netlist
    write_abstract_lef -bloat_occupied_layers $lef
    puts "views: wrote $lef"
    write_verilog -remove_cells $physical $netlist
    puts "views: wrote $netlist without [llength $physical] physical masters"
  }
  check_abstract $lef
}

# Write and check the constraints of one mode for the parent
if {$view eq "sdc"} {
  set mode $::env(GRE_MODE)
  read_view_parasitics $spef
  read_sdc $sdc_file
  set sdc $view_dir/${design_top}_$mode.sdc
  if {!$check_only} {
    file delete $sdc
    write_sdc -no_timestamp $sdc
    puts "views: wrote $sdc"
  }
  check_constraints $sdc $mode
}

if {!$failures} {
  puts "VIEWS PASS $label"
}

# Measure the flat block at zero port delays, for the parent check of make views-parent
# The func view's constraints are read without port delays and driving cells, as in the parent, but with their derates,
# which the timing models hold in their arcs. The budgets' reference pins could not be replaced once read.
if {$view eq "boundary"} {
  source [file join $script_dir views_boundary.tcl]
  read_view_parasitics $spef
  set view_sdc $view_dir/${design_top}_func.sdc
  view_check [file exists $view_sdc] "boundary: $view_sdc exists"
  set boundary_sdc $work_dir/boundary_$corner.sdc
  set kept [gre_boundary_sdc $view_sdc $boundary_sdc {set_timing_derate}]
  view_check [expr {$kept > 200}] "boundary: $kept constraints taken from ${design_top}_func.sdc"
  read_sdc $boundary_sdc
  gre_boundary_constraints
  set boundary $work_dir/boundary_$corner.txt
  file delete $boundary
  set figures [gre_boundary_figures]
  view_check [expr {[llength $figures] == 8}] "boundary: [llength $figures] figures"
  set out [open $boundary w]
  puts $out "# Generated by flow/views.tcl: flat boundary slack in ps at $corner, func, zero port delays"
  foreach figure $figures {
    puts $out [join $figure " "]
    puts "     [join $figure " "] ps"
  }
  close $out
  puts "views: wrote $boundary"
}

puts "views: $label took [expr {[clock seconds] - $start}] s"
if {$failures} {
  error "views: $failures checks of $label failed"
}
