# ===========================================================================
# floorplan.tcl : transmit partition outline
# ===========================================================================

# The core is as tall as an upright outstanding table with its halos, on
# whole row pairs, and as wide as the scan netlist's area needs at that
# height. The die width is a multiple of 0.432 um (site and M5 pitch), and
# its height a whole number of row pairs.
set macro_halo   1.08
set table_height [um [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set margin       $::env(CORE_MARGIN)
set core_height  [snap_up [expr {$table_height + 2 * $macro_halo}] 0.54]
set width        [snap_up [expr {$core_area / $core_height + 2 * $margin}] 0.432]
set height       [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# ===========================================================================
# Lanes below the block
# ===========================================================================

# The top sets lane i at x = i * pitch, where the pitch is the lane's die
# width and a 10 um channel on the 0.048 um M5 pitch, and centres this
# block over the row of four lanes on the 0.432 um grid. Each lane's span
# is kept in this block's own coordinates, clipped to the die.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_DB)
set lane_width [um [[[[$lane_db getChip] getBlock] getDieArea] dx]]
odb::dbDatabase_destroy $lane_db

set channel    10.0
set lane_pitch [snap_up [expr {$lane_width + $channel}] 0.048]
set lane_row   [expr {3 * $lane_pitch + $lane_width}]
set offset     [snap_down [expr {($lane_row - $width) / 2}] 0.432]

set lane_spans {}
foreach link {0 1 2 3} {
  set west [expr {max(0.0, $link * $lane_pitch - $offset)}]
  set east [expr {min($width, $link * $lane_pitch + $lane_width - $offset)}]
  lappend lane_spans [list $west $east]
  puts [format "lane %d spans x = %.3f to %.3f um" $link $west $east]
}
puts [format "die %.3f x %.3f um, placed at x = %.3f um over a lane row of %.3f um" $width $height $offset $lane_row]
