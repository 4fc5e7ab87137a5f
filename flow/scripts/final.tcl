# ===========================================================================
# final.tcl : final database, DEF and netlist of a routed level
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl

read_db $out/$::env(ROUTED_STAGE).odb
read_libraries
global_connect

write_final_design
