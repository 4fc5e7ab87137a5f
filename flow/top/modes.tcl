# ===========================================================================
# modes.tcl : placed top timed in one sign-off mode
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
read_db $out/$stage.odb
read_libraries

# The constraints take the mode from SIGNOFF_MODE, as in sign-off.
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC_FILE)
read_wire_rc
estimate_parasitics -placement

set file [open $reports/${stage}_$mode.rpt w]
puts $file "mode         $mode"
puts $file "corner       ss, 0.63 V, 100 C, 5% ocv, partitions and macros by their slow views"
puts $file [format "setup wns    %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup tns    %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold wns     %.1f ps (ideal clock)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $file

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_${mode}_paths.rpt
check_setup -verbose > $reports/${stage}_${mode}_check.rpt
puts [read [set file [open $reports/${stage}_$mode.rpt]]]
close $file
