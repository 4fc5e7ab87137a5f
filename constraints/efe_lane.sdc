# ===========================================================================
# efe_lane.sdc : receive lane constraints for functional and shift modes
# ===========================================================================

# signoff names the mode in SIGNOFF_MODE. The flow sets sdc_mode to flow,
# which is the functional period with scan_en left free, so that repair
# also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode func
}

# ===========================================================================
# Clock
# ===========================================================================

set period [dict get {func 1111 flow 1111 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The regfile has a typical view only, so it takes 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ===========================================================================
# Mode
# ===========================================================================

switch $mode {
  func {
    # Functional mode holds scan_en low, so every scan flop takes D and
    # every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift mode holds scan_en high, so the chain shifts and every clock
    # gate is open.
    set_case_analysis 1 [get_ports scan_en]
  }
  flow {
    # scan_en changes only between shift cycles of 10 ns, nine functional
    # periods, so its paths to the SE pins get nine cycles for setup.
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    # The hold check of those paths stays at the launch edge.
    set_multicycle_path -hold 8 -from [get_ports scan_en]
  }
}

# ===========================================================================
# Drive and load
# ===========================================================================

# write_timing_model counts the clock port's driver into every arc, so the
# session that writes a timing view sets sdc_timing_model.
set driven [all_inputs]
if {[info exists ::sdc_timing_model] && $::sdc_timing_model} {
  set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 3 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Receive interface, south edge
set inputs  [get_ports {rx_valid rx_flit}]
set outputs [get_ports rx_credit]
set_input_delay  {*}$outside -max [expr {0.35 * $period}] $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.35 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Release interface, north edge
set inputs  [get_ports rel_pop]
set outputs [get_ports {rel_push rel_data}]
set_input_delay  {*}$outside -max [expr {0.55 * $period}] $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Configuration, north edge
# The configuration decoder sits in the east corner, up to about 330 um
# from lane 0, so these inputs get the longer outside share.
set inputs [get_ports {cfg_ack_interval cfg_restart}]
set_input_delay  {*}$outside -max [expr {0.55 * $period}] $inputs
set_input_delay  {*}$outside -min 0 $inputs

# Reset, acknowledgments and counter, north edge
set inputs  [get_ports rst_n]
set outputs [get_ports {ack_cum ack_flags ack_req ack_urgent peer_ack_valid peer_ack_cum peer_sack_valid peer_sack_flags drop_count}]
set_input_delay  {*}$outside -max [expr {0.45 * $period}] $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan, north edge
set inputs  [get_ports {scan_en scan_in}]
set outputs [get_ports scan_out]
set_input_delay  {*}$outside -max [expr {0.50 * $period}] $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
