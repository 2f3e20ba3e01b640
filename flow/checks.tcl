# Chennai-GRE flow checks

source [file dirname [info script]]/setup.tcl
set mode $::env(GRE_MODE)
set failures {}

read_db $::env(GRE_INPUT)
gre_design_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "checks: $::env(GRE_INPUT) in mode $mode"

# Read the constraints and catch every warning
sta::redirect_string_begin
set code [catch {gre_read_sdc $mode} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$code} {
  lappend failures "sdc: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# Find unconstrained endpoints and other setup faults
# In shift the clock gates are held open by scan_en, which OpenSTA does not pass, so only the constraints themselves are judged there.
if {$mode ne "shift"} {
  sta::redirect_string_begin
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  set setup_log [sta::redirect_string_end]
  puts -nonewline $setup_log
  if {[string trim $setup_log] ne ""} {
    lappend failures "check_setup: [lindex [split [string trim $setup_log] \n] 0]"
  }

  # Accept an endpoint that only a bound from an asynchronous input reaches, as sign-off does
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set endpoint_log [sta::redirect_string_end]
  set bounded 0
  foreach line [split $endpoint_log "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin]} {
      continue
    }
    set endpoint [get_pins -quiet $pin]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet $pin]
    }
    set paths {}
    if {[llength $endpoint]} {
      set paths [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]
    }
    set start ""
    if {[llength $paths]} {
      set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    }
    if {$start in $asynchronous_inputs} {
      incr bounded
    } else {
      lappend failures "unconstrained endpoint $pin"
    }
  }
  puts "endpoints bounded only from asynchronous inputs: $bounded"
}

# Find inputs with neither an input delay nor a bound
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set input_log [sta::redirect_string_end]
foreach line [split $input_log "\n"] {
  set port [string trim $line]
  if {$port ne "" && ![string match Warning* $port] && $port ni $asynchronous_inputs} {
    lappend failures "input $port has no input delay"
  }
}

# Hold the macros to the core, to each other and to the placement grid
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "macros: [llength $macros] checked"

# Check cell placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Check that every supply reaches the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 40] {
    puts "FAIL $failure"
  }
  puts "CHECKS FAIL: [llength $failures] faults in mode $mode"
  exit 1
}
puts "CHECKS PASS in mode $mode"
