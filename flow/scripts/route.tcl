# ===========================================================================
# route.tcl : global route, repair, filler cells and detailed route
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

load_built_design $out/6_cts.odb

# ===========================================================================
# Global route
# ===========================================================================

# Signals route on M2 to M6 and the tree on M4 to M6. M1 serves only for
# pin access inside the cells, and nothing goes above M6, where the
# partition's supply pins are.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# A level's own reserve on single layers, as pairs of layer and share
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Global routing stops on congestion, so a run that overflows ends here.
global_route -congestion_report_file $reports/7_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 7_route_global

# ===========================================================================
# Repair on global routes
# ===========================================================================

# The HB delay cells serve hold repair alone, as after the tree. The
# repaired cells are legalized and their nets routed again.
proc repair_hold {} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $::env(HOLD_DELAY_CELLS)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/7_route_congestion_repair.rpt
  estimate_parasitics -global_routing
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_hold

# Legalization and the new routes move hold by a few ps, so hold is
# repaired once more where it slipped below zero.
if {[sta::worst_slack_cmd min] < 0} {
  repair_hold
}
report_stage 7_route
report_corners 7_route_repair

# ===========================================================================
# Filler cells
# ===========================================================================

# Every free site gets a decap or filler cell before detailed routing, so
# that the router sees them and the rows are full for the deck.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ===========================================================================
# Detailed route
# ===========================================================================

detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports/7_route_antennas.rpt

# ===========================================================================
# Reports
# ===========================================================================

# Timing is estimated from the global routes, since the detailed routes
# are extracted only at sign-off.
estimate_parasitics -global_routing
report_clock_tree 7_route
report_corners 7_route
write_db $out/7_route.odb
