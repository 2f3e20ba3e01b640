# Spare cell coverage check

set input $::env(GRE_INPUT)
set limit_um 25.0
set share_min 0.02
set step_um 1.0
read_db $input
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

# Report one result
proc result {ok text} {
  global failures
  if {$ok} {
    puts "ok   $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Collect spare centres by type
set centres [dict create]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  regsub {_ASAP7_75t_\w+$} [$master getName] {} type
  set box [$inst getBBox]
  dict lappend centres $type [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}
if {![dict size $centres]} {
  puts "FAIL no spare cells in $input"
  puts "SPARE CHECK FAIL"
  exit 1
}

# Check the share of cell area
set share [expr {$spare_area / $cell_area}]
result [expr {$share >= $share_min}] [format "spare area %.1f um2 is %.2f%% of %.1f um2 of cells (at least %.0f%%)" \
  $spare_area [expr {100 * $share}] $cell_area [expr {100 * $share_min}]]

# Check each type's distance to every core point
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
foreach type {NAND2x1 NOR2x1 INVx1 XOR2x1 AO22x1 AOI22x1 BUFx2 SDFHx1} {
  if {![dict exists $centres $type]} {
    result 0 "$type: no spare of this type"
    continue
  }
  set points {}
  foreach centre [dict get $centres $type] {
    lassign $centre x y
    lappend points [expr {$x / (2.0 * $dbu)}] [expr {$y / (2.0 * $dbu)}]
  }
  set worst 0.0
  set worst_at {}
  for {set y $y0} {$y <= $y1} {set y [expr {$y + $step_um}]} {
    for {set x $x0} {$x <= $x1} {set x [expr {$x + $step_um}]} {
      set nearest 1e9
      foreach {px py} $points {
        set d [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
        if {$d < $nearest} {
          set nearest $d
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $y]
      }
    }
  }
  set worst [expr {sqrt($worst)}]
  result [expr {$worst <= $limit_um}] [format "%s: %d spares, farthest core point %.1f um away at (%.0f, %.0f)" \
    $type [expr {[llength $points] / 2}] $worst {*}$worst_at]
}

if {$failures} {
  puts "SPARE CHECK FAIL: $failures faults"
  exit 1
}
puts "SPARE CHECK PASS"
