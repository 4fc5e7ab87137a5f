# ===========================================================================
# pins.tcl : transmit partition pin edges and order
# ===========================================================================

set die    [[ord::get_db_block] getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]

# ===========================================================================
# Links, south edge
# ===========================================================================

# Each link's pins lie within its own lane's span. The acknowledgments
# stand over the lane's own, in the middle of its north edge, so that no
# acknowledgment bus turns far in the spine. They take 24 um, about two
# M5 tracks a pin, and move inward where the block ends first. The flit
# bits take the longer part of the span beside them, the east one on a
# tie, which lies under the link's logic, since every table stands at the
# west end of its lane.
set ack_span 24.0
foreach link {0 1 2 3} span $lane_spans {
  lassign $span west east
  set middle   [expr {$link * $lane_pitch + $lane_width / 2 - $offset}]
  set ack_west [expr {min(max($west, $middle - $ack_span / 2), $east - $ack_span)}]
  set ack_east [expr {$ack_west + $ack_span}]
  place_pin_row south [port_bits ack${link}_req ack${link}_urgent ack${link}_cum ack${link}_flags \
    peer${link}_ack_valid peer${link}_ack_cum peer${link}_sack_valid peer${link}_sack_flags] $ack_west $ack_east
  set flits [port_bits tx${link}_valid tx${link}_flit tx${link}_credit replay_count${link}]
  if {$east - $ack_east > $ack_west - $west - 0.01} {
    place_pin_row south $flits $ack_east $east
  } else {
    place_pin_row south $flits $west $ack_west
  }
}

# Clock and reset come from the spine, in the channel between lanes 1 and
# 2, near the middle of the block, where the tree's root is shortest.
set middle [expr {([lindex $lane_spans 1 1] + [lindex $lane_spans 2 0]) / 2}]
place_pin_row south [port_bits clk rst_n] [expr {$middle - 1}] [expr {$middle + 1}]

# ===========================================================================
# Ingress and scan, east edge
# ===========================================================================

# The top's ingress stations and north pins lie in the corner east of this
# block. Each ingress port enters beside its own flow table, port 0's with
# the flow counter, and scan at the north end. The south-east corner
# below the flow tables is left to link 3's pins.
set flow_south [um [[[dict get $tables 0] getBBox] yMin]]
set flow_north [um [[[dict get $tables 1] getBBox] yMax]]
set split [expr {([um [[[dict get $tables 0] getBBox] yMax]] + [um [[[dict get $tables 1] getBBox] yMin]]) / 2}]
place_pin_row east [port_bits in0_valid in0_data in0_ready flow_drop_count] $flow_south $split
place_pin_row east [port_bits in1_valid in1_data in1_ready] $split [expr {$flow_north - 3.0}]
place_pin_row east [port_bits scan_en scan_in scan_out] [expr {$flow_north - 2.5}] [expr {$height - 0.5}]
