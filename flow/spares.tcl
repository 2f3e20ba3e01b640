# Chennai-GRE spare cells

# Collect the areas that spares must stay clear of
# These are the macros with their halos and pin channels, and the pin band along the north edge.
proc gre_spare_keepouts {} {
  global macro_halo pin_channel_depth
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set y0 [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set y1 [expr {[$box yMax] / double($dbu) + $macro_halo}]
    if {[$inst getOrient] eq "MY"} {
      set x1 [expr {$x1 + $pin_channel_depth}]
    } else {
      set x0 [expr {$x0 - $pin_channel_depth}]
    }
    lappend keepouts [list $x0 $y0 $x1 $y1]
  }
  set core [$block getCoreArea]
  lappend keepouts [list -1e3 [expr {[$core yMax] / double($dbu) - 3.0}] 1e6 1e6]
  return $keepouts
}

proc gre_spare_free {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Move a grid node to the nearest free point inside the core
proc gre_spare_move {x y keepouts core} {
  lassign $core cx0 cy0 cx1 cy1
  if {[gre_spare_free $x $y $keepouts]} {
    return [list $x $y]
  }
  for {set radius 1.08} {$radius < 60.0} {set radius [expr {$radius + 1.08}]} {
    set best {}
    for {set step 0} {$step < 32} {incr step} {
      set angle [expr {$step * 3.14159265 / 16}]
      set nx [expr {$x + $radius * cos($angle)}]
      set ny [expr {$y + $radius * sin($angle)}]
      if {$nx < $cx0 + 3 || $nx > $cx1 - 6 || $ny < $cy0 + 1 || $ny > $cy1 - 2} {
        continue
      }
      if {[gre_spare_free $nx $ny $keepouts]} {
        return [list $nx $ny]
      }
    }
  }
  error "spares: no free point near ($x, $y)"
}

# Find the free place for a cluster nearest a core point
# A cluster is a block of rows of the given size with its tie cell one row above. Every position on the site grid
# within 30 um is tried, and the one whose farthest corner lies nearest the point wins, so that each spare type
# covers the point and not only the first cell of the row.
proc gre_spare_near {point_x point_y width height keepouts core} {
  lassign $core cx0 cy0 cx1 cy1
  set best {}
  set best_cost 1e18
  for {set y [expr {$cy0 + 0.27 * round(($point_y - 30.0 - $cy0) / 0.27)}]} {$y < $point_y + 30.0} {set y [expr {$y + 0.27}]} {
    for {set x [expr {$cx0 + 0.216 * round(($point_x - 30.0 - $cx0) / 0.216)}]} {$x < $point_x + 30.0} {set x [expr {$x + 0.216}]} {
      if {$x < $cx0 + 0.5 || $x + $width > $cx1 - 0.5 || $y < $cy0 || $y + $height + 0.27 > $cy1} {
        continue
      }
      set cost [gre_spare_far $point_x $point_y [list $x $y] $width $height]
      if {$cost >= $best_cost} {
        continue
      }
      set free 1
      foreach {px py} [list $x $y [expr {$x + $width}] $y $x [expr {$y + $height + 0.27}] [expr {$x + $width}] [expr {$y + $height + 0.27}]] {
        if {![gre_spare_free $px $py $keepouts]} {
          set free 0
          break
        }
      }
      if {$free && [gre_spare_legal $x $y]} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place near ($point_x, $point_y)"
  }
  gre_spare_take {*}$best
  return $best
}

# Square of the distance from a point to the farthest cell of the nearest row of a cluster
# Each row of a cluster holds one cell of every spare type, so this bounds the distance to each type from above.
proc gre_spare_far {point_x point_y place width height} {
  lassign $place x y
  set row_y [expr {min(max($point_y, $y + 0.135), $y + $height - 0.135)}]
  set far_x [expr {max(abs($x - $point_x), abs($x + $width - $point_x))}]
  set far_y [expr {abs($row_y - $point_y)}]
  return [expr {$far_x * $far_x + $far_y * $far_y}]
}

# Find the core point farthest from every cluster, on a 1 um grid
proc gre_spare_worst {places width height core} {
  lassign $core cx0 cy0 cx1 cy1
  set worst -1
  set worst_at {}
  for {set y $cy0} {$y <= $cy1 + 0.9} {set y [expr {$y + 1.0}]} {
    set py [expr {min($y, $cy1)}]
    for {set x $cx0} {$x <= $cx1 + 0.9} {set x [expr {$x + 1.0}]} {
      set px [expr {min($x, $cx1)}]
      set nearest 1e18
      foreach place $places {
        set d [gre_spare_far $px $py $place $width $height]
        if {$d < $nearest} {
          set nearest $d
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $px $py]
      }
    }
  }
  return [list [expr {sqrt($worst)}] {*}$worst_at]
}

# Index the rows and the fixed cells by row
# Clusters are fixed where they are put, because legalization moved unfixed ones by up to 1.5 um and broke the coverage.
# Each must therefore lie on rows and clear of taps and other clusters.
proc gre_spare_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  global gre_spare_rows gre_spare_fixed gre_spare_taken
  set gre_spare_rows $rows
  set gre_spare_fixed $fixed
  set gre_spare_taken [dict create]
}

# Tell whether a cluster at x, y (um, lower left) lies on rows and clear of fixed cells and other clusters
# The cluster's rows and its tie row above are checked, each the width of a whole set.
proc gre_spare_legal {x y} {
  global gre_spare_rows gre_spare_fixed gre_spare_taken gre_spare_size
  lassign $gre_spare_size dbu width count row_height
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [expr {round($width * $dbu)}]
  set row_height [expr {round($row_height * $dbu)}]
  for {set index 0} {$index < $count} {incr index} {
    set row_y [expr {$y + $index * $row_height}]
    if {![dict exists $gre_spare_rows $row_y]} {
      return 0
    }
    set inside 0
    foreach span [dict get $gre_spare_rows $row_y] {
      lassign $span x0 x1
      if {$x >= $x0 && $x + $width <= $x1} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    foreach table [list $gre_spare_fixed $gre_spare_taken] {
      if {[dict exists $table $row_y]} {
        foreach span [dict get $table $row_y] {
          lassign $span x0 x1
          if {$x < $x1 && $x + $width > $x0} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Reserve the rows of a cluster
proc gre_spare_take {x y} {
  global gre_spare_taken gre_spare_size
  lassign $gre_spare_size dbu width count row_height
  for {set index 0} {$index < $count} {incr index} {
    set row_y [expr {round($y * $dbu) + $index * round($row_height * $dbu)}]
    dict lappend gre_spare_taken $row_y [list [expr {round($x * $dbu)}] [expr {round(($x + $width) * $dbu)}]]
  }
}

# Snap a cluster to the site grid and move it by the shortest shift in whole sites and rows that makes it legal
proc gre_spare_legalize {x y core} {
  global gre_spare_shifts
  if {![info exists gre_spare_shifts]} {
    set shifts {}
    for {set rows -44} {$rows <= 44} {incr rows} {
      for {set sites -222} {$sites <= 222} {incr sites} {
        set distance [expr {hypot($sites * 0.054, $rows * 0.27)}]
        if {$distance <= 12.0} {
          lappend shifts [list $distance $sites $rows]
        }
      }
    }
    set gre_spare_shifts [lsort -real -index 0 $shifts]
  }
  lassign $core cx0 cy0
  set x [expr {$cx0 + round(($x - $cx0) / 0.054) * 0.054}]
  set y [expr {$cy0 + round(($y - $cy0) / 0.27) * 0.27}]
  foreach shift $gre_spare_shifts {
    lassign $shift distance sites rows
    set nx [expr {$x + $sites * 0.054}]
    set ny [expr {$y + $rows * 0.27}]
    if {[gre_spare_legal $nx $ny]} {
      gre_spare_take $nx $ny
      return [list $nx $ny]
    }
  }
  error [format "spares: no legal place for a cluster within 12 um of (%.1f, %.1f)" $x $y]
}

# Fix a spare cell at a place, in the orientation of its row
proc gre_spare_put {inst x y rows} {
  set orient [lindex [dict get $rows $y] 0 2]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Insert spare clusters on a grid, with extra clusters around the pivot and capacity logic
proc gre_insert_spares {} {
  global spare_pitch spare_share spare_masters spare_vt spare_target
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / double($dbu)}]
  set cy0 [expr {[$core yMin] / double($dbu)}]
  set cx1 [expr {[$core xMax] / double($dbu)}]
  set cy1 [expr {[$core yMax] / double($dbu)}]

  set row_height 0.27
  set site_width 0.054

  # Measure the cell area that the spares are sized against
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }

  # Lay the grid nodes at the centres of equal tiles
  set columns [expr {int(ceil(($cx1 - $cx0) / $spare_pitch))}]
  set rows [expr {int(ceil(($cy1 - $cy0) / $spare_pitch))}]
  set step_x [expr {($cx1 - $cx0) / $columns}]
  set step_y [expr {($cy1 - $cy0) / $rows}]
  set nodes {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend nodes [list [expr {$cx0 + ($column + 0.5) * $step_x}] [expr {$cy0 + ($row + 0.5) * $step_y}]]
    }
  }
  set centre_x [expr {($cx0 + $cx1) / 2}]
  set centre_y [expr {($cy0 + $cy1) / 2}]
  foreach {dx dy} {-0.5 -0.5 0.5 -0.5 -0.5 0.5 0.5 0.5} {
    lappend nodes [list [expr {$centre_x + $dx * $step_x}] [expr {$centre_y + $dy * $step_y}]]
  }
  puts [format "spares: %d x %d grid at %.1f x %.1f um, %d clusters" $columns $rows $step_x $step_y [llength $nodes]]

  # Size each cluster
  set masters {}
  set set_area 0.0
  foreach name $spare_masters {
    set master [$db findMaster ${name}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      error "spares: no master ${name}_ASAP7_75t_$spare_vt"
    }
    lappend masters $master
    set set_area [expr {$set_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
  set sets [expr {int(ceil($spare_share * $cell_area / ([llength $nodes] * $set_area)))}]
  set set_width 0.0
  foreach master $masters {
    set set_width [expr {$set_width + [$master getWidth] / double($dbu)}]
  }
  puts [format "spares: %d sets a cluster of %.2f x %.2f um, against %.1f um2 of cells" $sets \
    $set_width [expr {$sets * $row_height}] $cell_area]

  # Place each cluster as a block of rows, inputs tied low
# Spare flops sit on the ungated clk_core net, so that a B0 flop needs only its data rewired and the tree already reaches it.
set clock_net [[$block findBTerm clk_core] getNet]
  set keepouts [gre_spare_keepouts]
  set cluster 0
  set untouchable {}
  global gre_spare_size gre_spare_rows
  set gre_spare_size [list $dbu $set_width [expr {$sets + 1}] $row_height]
  gre_spare_rows
  set places {}
  foreach node $nodes {
    lappend places [gre_spare_legalize {*}[gre_spare_move {*}$node $keepouts [list $cx0 $cy0 $cx1 $cy1]] [list $cx0 $cy0]]
  }
  # Cover the core points that the grid leaves farthest, beside macros placed flush with the core edge and between
  # macros that abut, with one more cluster each until every point lies within the target. The target stays under the
  # 25 um limit, since a cluster may move by a few sites to clear a tap.
  set core_box [list $cx0 $cy0 $cx1 $cy1]
  set cluster_height [expr {$sets * $row_height}]
  for {set extra 0} {$extra < 24} {incr extra} {
    lassign [gre_spare_worst $places $set_width $cluster_height $core_box] worst wx wy
    if {$worst <= $spare_target} {
      break
    }
    puts [format "spares: core point (%.0f, %.0f) is %.1f um from a cluster, one more added" $wx $wy $worst]
    lappend places [gre_spare_near $wx $wy $set_width $cluster_height $keepouts $core_box]
  }
  lassign [gre_spare_worst $places $set_width $cluster_height $core_box] worst wx wy
  if {$worst > $spare_target} {
    error [format "spares: core point (%.0f, %.0f) stays %.1f um from any cluster" $wx $wy $worst]
  }
  set share [expr {[llength $places] * $sets * $set_area / $cell_area}]
  puts [format "spares: %d clusters, %.2f%% of cell area, every core point within %.1f um of a whole cluster" \
    [llength $places] [expr {100 * $share}] $worst]
  set rows $gre_spare_rows
  set row_dbu [expr {round($row_height * $dbu)}]
  foreach place $places {
    lassign $place x y
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $low
    gre_spare_put $tie $x_dbu [expr {$y_dbu + $sets * $row_dbu}] $rows
    lappend untouchable $tie
    for {set copy 0} {$copy < $sets} {incr copy} {
      set cursor $x
      foreach master $masters {
        set type [string map {_ASAP7_75t_ _} [$master getName]]
        set inst [odb::dbInst_create $block $master spare_${cluster}_${copy}_[lindex [split $type _] 0]]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        gre_spare_put $inst [expr {round($cursor * $dbu)}] [expr {$y_dbu + $copy * $row_dbu}] $rows
        if {![$master isSequential]} {
          lappend untouchable $inst
        }
        set cursor [expr {$cursor + [$master getWidth] / double($dbu)}]
      }
    }
    $low setDoNotTouch 1
    incr cluster
  }

  # Connect supplies before dont_touch, which global_connect respects
  gre_connect_supplies
  foreach inst $untouchable {
    $inst setDoNotTouch 1
  }
}
