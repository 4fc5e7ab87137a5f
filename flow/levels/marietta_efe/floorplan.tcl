# ===========================================================================
# floorplan.tcl : top outline from the partitions' sizes
# ===========================================================================

# Bands, south to north: port strip, lanes with their channels and the
# east region, spine, then efe_tx between the north corners. Sizes in um.
set m5_pitch       0.048
set row_height     0.27
set track_grid     0.432
set channel_width  10.0
set east_width     60.0

# The strip and the spine carry every net that runs along the lane row, so
# they are sized for routing, not for cells. With 30 and 60 rows both
# overflowed in global routing where the lanes' flit and acknowledgment
# pins sit beside efe_tx's. With 40 and 80 rows the route has no overflow,
# and the outline stays under 72,000 um2 with efe_tx 87.48 um tall.
set strip_height   [expr {40 * $row_height}]
set spine_height   [expr {80 * $row_height}]

# The top's outline follows from the partitions alone, so the area figures
# that the shared script passes in are not used here.
set db        [ord::get_db]
set lane_cell [$db findMaster efe_lane]
set tx_cell   [$db findMaster efe_tx]

set lane_width  [ord::dbu_to_microns [$lane_cell getWidth]]
set lane_height [ord::dbu_to_microns [$lane_cell getHeight]]
set tx_width    [ord::dbu_to_microns [$tx_cell getWidth]]
set tx_height   [ord::dbu_to_microns [$tx_cell getHeight]]

# ===========================================================================
# Lane row and transmit block
# ===========================================================================
# Lanes stand from x = 0 on a pitch of one lane and a channel, on the M5
# track pitch, so that every copy's edge pins lie on the top's M5 tracks.
# On the site grid instead (a 10.044 um channel) lanes 1 to 3 sat 12, 24
# and 36 nm off the tracks, and pin access found no access point for
# u_laneN/ack_cum[0] (DRT-0073). The pitch comes out 12 nm under the site
# grid's, so each lane lies within 36 nm of where efe_tx's pin plan puts
# it. efe_tx is centred over the lane row on the 0.432 um grid.
set lane_pitch [snap_up [expr {$lane_width + $channel_width}] $m5_pitch]
set lane_row   [expr {3 * $lane_pitch + $lane_width}]
set tx_x       [snap_down [expr {($lane_row - $tx_width) / 2}] $track_grid]

# ===========================================================================
# Outline
# ===========================================================================
# The east region lies beyond lane 3's channel, and the die width stays on
# the 0.432 um grid.
set channel     [expr {$lane_pitch - $lane_width}]
set die_width   [snap_up [expr {$lane_row + $channel + $east_width}] $track_grid]
set lanes_y     $strip_height
set tx_y        [expr {$lanes_y + $lane_height + $spine_height}]
set die_height  [expr {$tx_y + $tx_height}]

if {$tx_x + $tx_width > $die_width} {
  error "efe_tx ends at x = [expr {$tx_x + $tx_width}] um, beyond the die at $die_width um"
}
puts [format "outline %.3f x %.3f um, %.0f um2; lane pitch %.3f, lane row %.3f, efe_tx at x = %.3f" \
  $die_width $die_height [expr {$die_width * $die_height}] $lane_pitch $lane_row $tx_x]

# Rows stop one row pair inside the south and north edges, because a rail
# on the die edge loses its vias. Only the strip and the north corners
# reach those edges.
set edge_margin [expr {2 * $row_height}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_margin $die_width [expr {$die_height - $edge_margin}]] \
  -site      asap7sc7p5t
