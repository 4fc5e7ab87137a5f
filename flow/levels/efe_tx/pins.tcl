# ===========================================================================
# pins.tcl : transmit partition pin edges and order
# ===========================================================================

set die    [[ord::get_db_block] getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]

# ===========================================================================
# Links, south edge
# ===========================================================================

# Each link's pins lie in its own column (macros.tcl), on the side of its
# table where its logic is. The acknowledgment bits stand over the lane's
# own, which lie in the middle of the lane's north edge, in a span at the
# lane's routed pin density, moved inward where the column ends first.
# The transmit bits take the rest of the column, split over both sides of
# the acknowledgments in proportion to the room there, in bit order from
# west to east.
foreach link {0 1 2 3} {
  lassign [dict get $columns link$link] west east
  set acks  [port_bits ack${link}_req ack${link}_urgent ack${link}_cum ack${link}_flags \
               peer${link}_ack_valid peer${link}_ack_cum peer${link}_sack_valid peer${link}_sack_flags]
  set flits [port_bits tx${link}_valid tx${link}_flit tx${link}_credit]
  set ack_span [expr {[llength $acks] / $pin_density}]
  set middle   [expr {$link * $lane_pitch + $lane_width / 2 - $offset}]
  set ack_west [expr {min(max($west, $middle - $ack_span / 2), $east - $ack_span)}]
  set ack_east [expr {$ack_west + $ack_span}]
  place_pin_row south $acks $ack_west $ack_east
  set room_west [expr {$ack_west - $west}]
  set room_east [expr {$east - $ack_east}]
  set split [expr {int(round([llength $flits] * $room_west / ($room_west + $room_east)))}]
  if {$split > 0} {
    place_pin_row south [lrange $flits 0 [expr {$split - 1}]] $west $ack_west
  }
  if {$split < [llength $flits]} {
    place_pin_row south [lrange $flits $split end] $ack_east $east
  }
  puts [format "link %d: acknowledgments x = %.3f to %.3f um (lane middle %.3f), transmit %d west, %d east" \
    $link $ack_west $ack_east $middle $split [expr {[llength $flits] - $split}]]
}

# ===========================================================================
# Shared column, south edge
# ===========================================================================

# Clock and reset enter in the middle of the shared column, where the
# tree's root is shortest. The counters go to the top's counter station in
# the spine below, from the shared column, so that the link columns hold
# only the links' buses: links 0 and 1 west of the clock, links 2 and 3
# and the flow counter east of it.
lassign [dict get $columns shared] shared_west shared_east
set middle [expr {($shared_west + $shared_east) / 2}]
place_pin_row south [port_bits clk rst_n] [expr {$middle - 1}] [expr {$middle + 1}]
place_pin_row south [port_bits replay_count0 replay_count1] [expr {$middle - 9}] [expr {$middle - 2}]
place_pin_row south [port_bits replay_count2 replay_count3 flow_drop_count] [expr {$middle + 2}] [expr {$middle + 12}]

# ===========================================================================
# Ingress and scan, east edge
# ===========================================================================

# The top's ingress stations and north pins lie in the corner east of this
# block. The ingress words enter on M6, which crosses tables 2 and 3 to the
# shared column, spread over the edge beside the tables so that they take
# M6 tracks at every height: port 0 in the south half, port 1 in the north
# half. Scan enters at the north end, on M4.
set table_south [um [[[dict get $outstanding 3] getBBox] yMin]]
set table_north [um [[[dict get $outstanding 3] getBBox] yMax]]
set split [expr {($table_south + $table_north) / 2}]
place_pin_row east [port_bits in0_valid in0_waiting in0_data in0_ready] $table_south $split M6
place_pin_row east [port_bits in1_valid in1_data in1_ready] $split [expr {$table_north - 3.0}] M6
place_pin_row east [port_bits scan_en scan_in scan_out] [expr {$table_north - 2.5}] [expr {$height - 0.5}]
