# ===========================================================================
# marietta_efe.sdc : top-level clock, port and mode constraints
# ===========================================================================

# Units are ps and fF, as in the ASAP7 Liberty.

# ===========================================================================
# Mode
# ===========================================================================
# func and shift are the sign-off modes. The flow's own mode times the
# functional period with scan_en left free, so that repair sees shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode func
}

# ===========================================================================
# Clock clk
# ===========================================================================
set clock_period [dict get {func 1111 shift 10000 flow 1111} $mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ===========================================================================
# On-chip variation
# ===========================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only, so they take 10% instead.
# At the top they are visible only in flat timing, which reads this file too.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x128}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ===========================================================================
# Partition views
# ===========================================================================
# A partition's timing view gives each output's clock-to-output delay into
# a lumped load. On the partitions' extracted routes flat timing read every
# path out of a partition up to 12.3 ps slower for setup and 10.4 ps
# faster for hold than the view did (run r12), most of it at the first top
# cell on a long output net. The flow's repair therefore times the
# partitions' own arcs with 5% more derate either way than sign-off, about
# 19 ps on a lane's release push at SS.
if {$mode eq "flow"} {
  set partitions [get_cells -quiet {u_lane0 u_lane1 u_lane2 u_lane3 u_tx}]
  if {[llength $partitions]} {
    set_timing_derate -early 0.90 -cell_delay $partitions
    set_timing_derate -late  1.10 -cell_delay $partitions
  }
}

# ===========================================================================
# Scan mode
# ===========================================================================
# scan_en selects shift in every scan flop and opens every clock gate, so it
# is held low in func and high in shift.
if {$mode in {func shift}} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# In the flow's mode scan_en is free but still changes only at the shift
# period (nine functional cycles), so its tree across the die is not built
# for one functional cycle.
if {$mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold  8 -from [get_ports scan_en]
}

# ===========================================================================
# Port drive and load
# ===========================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# links
set link_inputs  [get_ports {link*_rx_valid link*_rx_flit[*] link*_tx_credit}]
set link_outputs [get_ports {link*_rx_credit link*_tx_valid link*_tx_flit[*]}]
set_input_delay  {*}$outside -max 400 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# scheduler ingress and egress
set sched_inputs  [get_ports {sched*_in_valid sched*_in_data[*] sched*_out_credit}]
set sched_outputs [get_ports {sched*_in_ready sched*_out_valid sched*_out_data[*]}]
set_input_delay  {*}$outside -max 500 $sched_inputs
set_input_delay  {*}$outside -min 0   $sched_inputs
set_output_delay {*}$outside -max 500 $sched_outputs
set_output_delay {*}$outside -min 0   $sched_outputs

# reset and scan
set control_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 550 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 550 $control_outputs
set_output_delay {*}$outside -min 0   $control_outputs
