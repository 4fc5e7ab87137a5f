# ===========================================================================
# pins.tcl : receive lane pin edges and order
# ===========================================================================

set die   [[ord::get_db_block] getDieArea]
set width [um [$die dx]]

# Receive pins face the port strip in the south, flit bits in order.
place_pin_row south [port_bits rx_valid rx_flit rx_credit] 0 $width

# Release and acknowledgment pins face the spine in the north. efe_tx is
# centred over the four lanes, so it covers the east part of lane 0 and
# the west part of lane 3, and only the middle of the north edge lies under
# it in every copy. The acknowledgments take that middle span, which keeps
# their jog in the spine to a few um at the outer lanes. Release and
# configuration take the west part, toward the spine's merge chains, and
# clock, reset and scan the east part.
set middle      [expr {$width / 2}]
set ack_span    10.0
set west_pins   [port_bits rel_push rel_pop rel_data cfg_restart cfg_ack_interval drop_count]
set ack_pins    [port_bits ack_req ack_urgent ack_cum ack_flags peer_ack_valid peer_ack_cum peer_sack_valid peer_sack_flags]
set east_pins   [port_bits rst_n scan_en scan_in clk scan_out]
place_pin_row north $west_pins 0 [expr {$middle - $ack_span - 1}]
place_pin_row north $ack_pins  [expr {$middle - $ack_span}] [expr {$middle + $ack_span}]
place_pin_row north $east_pins [expr {$middle + $ack_span + 1}] [expr {$middle + $ack_span + 5}]
