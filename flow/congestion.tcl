# The heat map's figure for a gcell is its usage, blocked tracks included,
# over its tracks, as the GUI shows it. The layer adjustment is a floor under
# it, so the share of the adjusted tracks is given as well.
proc region_congestion {x0 y0 x1 y1} {
  global adjustments
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set columns {}
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    if {[lindex $grid_x $i] >= $x0 && [lindex $grid_x [expr {$i + 1}]] <= $x1} {
      lappend columns $i
    }
  }
  set rows {}
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    if {[lindex $grid_y $j] >= $y0 && [lindex $grid_y [expr {$j + 1}]] <= $y1} {
      lappend rows $j
    }
  }
  set lines {}
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set capacity 0
    set usage 0
    set worst 0.0
    set hot 0
    set over 0
    foreach i $columns {
      foreach j $rows {
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_usage [$grid getUsage $layer $i $j]
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
        if {$cell_capacity > 0} {
          set share [expr {double($cell_usage) / $cell_capacity}]
          set worst [expr {max($worst, $share)}]
          if {$share > 0.9} {
            incr hot
          }
        }
        if {$cell_usage > $cell_capacity} {
          incr over
        }
      }
    }
    set share [expr {double($usage) / max($capacity, 1)}]
    set adjustment [dict get $adjustments $name]
    lappend lines [format "  %s %.0f%% (%.0f%% of the adjusted tracks), worst gcell %.0f%%, %d gcells over 90%%, %d over 100%%" \
      $name [expr {100 * $share}] [expr {100 * ($share - $adjustment) / (1 - $adjustment)}] [expr {100 * $worst}] $hot $over]
  }
  return [linsert $lines 0 [format "  %d by %d gcells" [llength $columns] [llength $rows]]]
}

proc region_density {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + double($dx) * $dy}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100 * $cell_area / max($row_area, 1)}]
}

# areas of the floorplan
# The engine region between the banks' halos, and the two corners east of it
# through which the engine's nets reach the other units.
proc floorplan_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach index {0 1 2 3} {
    set bank$index [[$block findInst u_engine.u_bank$index.u_macro] getBBox]
  }
  set core [$block getCoreArea]
  return [list \
    "engine region" [list [expr {[$bank1 xMax] + 20 * $dbu}] [expr {[$bank0 yMax] + 20 * $dbu}] \
      [expr {[$bank3 xMin] - 20 * $dbu}] [expr {[$bank2 yMin] - 20 * $dbu}]] \
    "corner between u_bank2 and u_bank3" [list [$bank2 xMax] [$bank3 yMax] [$bank3 xMin] [$bank2 yMax]] \
    "corner between u_bank0 and u_bank3" [list [$bank0 xMax] [$core yMin] [$bank3 xMin] [$bank3 yMin]]]
}

proc report_areas {channel} {
  foreach {name area} [floorplan_areas] {
    puts $channel "$name, heat map:"
    puts $channel [join [region_congestion {*}$area] \n]
    puts $channel [format "  cell density %.1f%%" [region_density {*}$area]]
  }
}
