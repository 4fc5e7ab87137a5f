# ===========================================================================
# judge_route.tcl : global route of the placed design
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl

load_design $out/5_place.odb
partition_route_layers

# The floorplan is judged here, before the clock tree, so the route is
# allowed to overflow and the congestion report is kept.
global_route -congestion_report_file $reports/5_place_congestion.rpt -allow_congestion -verbose

# The heat map of gcell usage is kept for the congestion picture. Its data
# exist only in a session with the GUI, which runs offscreen.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $reports/5_place_congestion.csv
write_def $out/5_place.def
