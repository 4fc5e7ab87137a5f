# ===========================================================================
# turn_table.tcl : transmit database with one table on its side
# ===========================================================================
read_db build/efe_tx/5_place.odb

# The second outstanding table from the west turns R90 about its own
# centre. It is kept inside the core, so that every other test of the
# floorplan check still runs on it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tables [list [[$inst getBBox] xMin] $inst]
  }
}
set table [lindex [lsort -integer -index 0 $tables] 1 1]
set box   [$table getBBox]
set x     [expr {([$box xMin] + [$box xMax]) / 2}]
set y     [expr {([$box yMin] + [$box yMax]) / 2}]

$table setPlacementStatus PLACED
$table setOrient R90
set box [$table getBBox]
set x [expr {min(max($x - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
set y [expr {min(max($y - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
$table setLocation $x $y
$table setPlacementStatus LOCKED

set box [$table getBBox]
puts [format "%s %s at x = %.3f to %.3f um, y = %.3f to %.3f um" [$table getName] [$table getOrient] \
  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
  [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]

write_db build/fault/turned_table.odb
