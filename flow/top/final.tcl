# ===========================================================================
# final.tcl : top final database, netlist, parasitics and timing
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/top/clocks.tcl

load_built_design $out/$::env(ROUTED_STAGE).odb
untime_unbuilt_partitions
global_connect

# ===========================================================================
# Database, netlist and parasitics
# ===========================================================================
write_final_design
read_corner_spef $out/final.spef

# The constraints are read again on the extracted wires, so that the port
# budgets count from the register nearest the mean arrival, as in
# sign-off. A load set after the parasitics is timed wrongly until they are
# read again.
read_sdc $::env(SDC_FILE)
untime_unbuilt_partitions
set_propagated_clock [all_clocks]
read_corner_spef $out/final.spef

# ===========================================================================
# Reports
# ===========================================================================
report_top_clock 8_final
report_corners 8_final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/8_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/8_final_hold.rpt
