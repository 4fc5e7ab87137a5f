# ===========================================================================
# macros.tcl : partition placement and keep-outs
# ===========================================================================

# Rows stop a row pair short of every partition.
set macro_halo 0.54

# ===========================================================================
# Partitions
# ===========================================================================
# Lanes stand west to east on the port strip, one channel apart, so that
# lane i sits above link i's pins. efe_tx stands north of the spine,
# centred over the lane row, with each link's pins over its own lane. All
# five are upright (R0) and fixed.
set block [ord::get_db_block]
set partitions {}
for {set lane 0} {$lane < 4} {incr lane} {
  set x [expr {$lane * $lane_pitch}]
  place_macro -macro_name u_lane$lane -location [list $x $lanes_y] -orientation R0 -exact
  lappend partitions [$block findInst u_lane$lane]
}

# efe_tx reaches the north edge, beyond the core's row margin, where
# place_macro refuses it, so it is placed directly.
set tx [$block findInst u_tx]
$tx setOrient R0
$tx setLocation [dbu $tx_x] [dbu $tx_y]
lappend partitions $tx

foreach inst $partitions {
  $inst setPlacementStatus FIRM
}

# ===========================================================================
# Routing keep-outs
# ===========================================================================
# The top crosses a partition on M7 only, and keeps every M7 track there.
# The blockages stop short of each partition's edge by the pin depth, so
# that its edge pins stay reachable.
set pin_depth 0.2
foreach inst $partitions {
  set box [$inst getBBox]
  set inset [dbu $pin_depth]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# ===========================================================================
# Channels
# ===========================================================================
# The channels east of each lane are kept for the buses, the reset and scan
# trees and the clock branches to the port strip. Soft blockages keep the
# placer's logic and registers out of them, while repair and clock buffers
# may still go there.
for {set lane 0} {$lane < 4} {incr lane} {
  set box [[$block findInst u_lane$lane] getBBox]
  set left [um [$box xMax]]
  create_blockage -soft -region [list $left [um [$box yMin]] [expr {$left + $channel}] [um [$box yMax]]]
}
