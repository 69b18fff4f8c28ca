# place beside an sram pin
# The point, in database units, for a cell that stands the given distance in
# front of the macro edge that holds the pin, level with the pin. A cell's
# origin is its lower left corner, so the point is moved by a cell's height or
# width where the cell lies south or west of the edge.
proc beside_pin {pin distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$pin getBBox]
  set macro [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [dict create \
    south [expr {[$box yMin] - [$macro yMin]}] north [expr {[$macro yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$macro xMin]}] east [expr {[$macro xMax] - [$box xMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set space [expr {round($distance * $dbu)}]
  switch $edge {
    south { return [list $x [expr {[$macro yMin] - $space - round(3.78 * $dbu)}]] }
    north { return [list $x [expr {[$macro yMax] + $space}]] }
    west { return [list [expr {[$macro xMin] - $space - round(4 * $dbu)}] $y] }
    east { return [list [expr {[$macro xMax] + $space}] $y] }
  }
}
