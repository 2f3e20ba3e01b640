# Chennai-GRE threshold flavour share

set limit_pct 32.0
read_db $::env(GRE_INPUT)
set block [ord::get_db_block]

# Count standard cells by flavour
# Fillers and taps carry no logic and are left out; spares count, since they are placed cells of the netlist.
set counts [dict create L 0 R 0 SL 0]
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend other $name
    continue
  }
  dict incr counts $flavour
}
if {[llength $other]} {
  puts "FAIL [llength $other] cells of no known flavour, such as [lindex $other 0]"
  puts "VT SHARE FAIL"
  exit 1
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL no standard cells in $::env(GRE_INPUT)"
  puts "VT SHARE FAIL"
  exit 1
}

# Report each flavour and judge SLVT
dict for {flavour count} $counts {
  puts [format "     %-2s %7d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
  puts [format "FAIL SLVT is %.1f%% of %d cells, above %.0f%%" $share $total $limit_pct]
  puts "VT SHARE FAIL"
  exit 1
}
puts [format "ok   SLVT is %.1f%% of %d cells, at most %.0f%%" $share $total $limit_pct]
puts "VT SHARE PASS"
