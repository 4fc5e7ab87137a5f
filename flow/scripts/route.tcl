# ===========================================================================
# route.tcl : global route, repair, filler cells and detailed route
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

load_built_design $out/6_cts.odb

# ===========================================================================
# Global route
# ===========================================================================

partition_route_layers

# Global routing stops on congestion, so a run that overflows ends here.
global_route -congestion_report_file $reports/7_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 7_route_global

# ===========================================================================
# Repair on global routes
# ===========================================================================

# A level may keep a margin under the slew limits in SLEW_MARGIN percent,
# because the detailed routes come out longer than the global ones.
set slew_margin 0
if {[info exists ::env(SLEW_MARGIN)]} {
  set slew_margin $::env(SLEW_MARGIN)
}
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin [route_margin setup] -repair_tns 100
repair_hold_timing [route_margin hold]
reroute_repairs

# Legalization and the new routes move hold by a few ps, so hold is
# repaired once more where it slipped below zero.
if {[sta::worst_slack_cmd min] < 0} {
  repair_hold_timing [route_margin hold]
  reroute_repairs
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

route_details 7_route

# ===========================================================================
# Reports
# ===========================================================================

# Timing is estimated from the global routes, since the detailed routes
# are extracted only at sign-off.
estimate_parasitics -global_routing
report_clock_tree 7_route
report_corners 7_route
write_db $out/7_route.odb
