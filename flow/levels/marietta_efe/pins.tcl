# ===========================================================================
# pins.tcl : top pin order and edges
# ===========================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# ===========================================================================
# South edge
# ===========================================================================
# The south edge abuts the link controller, so the twelve wide ports follow
# its bit order west to east: each link's receive port then its transmit
# port, links 0 to 3, then sched0_in, sched1_in, sched0_out and sched1_out.
# Each port runs valid, data bits from 0 up, then credit or ready.
# Link i's pins lie under lane i, the scheduler ports under the east region.
for {set link 0} {$link < 4} {incr link} {
  set names [port_bits \
    link${link}_rx_valid link${link}_rx_flit link${link}_rx_credit \
    link${link}_tx_valid link${link}_tx_flit link${link}_tx_credit]
  set box [[$block findInst u_lane$link] getBBox]
  place_pin_row south $names [um [$box xMin]] [um [$box xMax]]
}

set names [port_bits \
  sched0_in_valid  sched0_in_data  sched0_in_ready \
  sched1_in_valid  sched1_in_data  sched1_in_ready \
  sched0_out_valid sched0_out_data sched0_out_credit \
  sched1_out_valid sched1_out_data sched1_out_credit]
set east_of_lanes [um [[[$block findInst u_lane3] getBBox] xMax]]
place_pin_row south $names $east_of_lanes [um [$die xMax]]

# ===========================================================================
# North edge
# ===========================================================================
# Clock, reset and scan enter in the north-east corner, east of efe_tx,
# where the top owns every layer, so no net from them crosses a partition.
# The clock pin stands in the middle of the group, over the clock root.
set tx_east [um [[[$block findInst u_tx] getBBox] xMax]]
set corner_margin 4.0
set group_width   20.0
set names [concat [port_bits scan_in] [port_bits scan_en] [port_bits rst_n] \
  [port_bits clk] [port_bits scan_out]]
set west [expr {$tx_east + $corner_margin}]
set east [expr {min($west + $group_width, [um [$die xMax]] - $corner_margin)}]
place_pin_row north $names $west $east

# The order as placed, for freezing with the RTL
write_pin_placement $out/pin_placement.tcl
