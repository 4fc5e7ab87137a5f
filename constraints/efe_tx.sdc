# ===========================================================================
# efe_tx.sdc : transmit partition constraints for functional and shift modes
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

# The regfile and the RAM have a typical view only, so they take 10% either
# way.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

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
    # Shift mode holds scan_en high, so both chains shift and every clock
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

# Ingress interface and flow counter
set inputs  [get_ports {in0_valid in0_waiting in0_data in1_valid in1_data}]
set outputs [get_ports {in0_ready in1_ready flow_drop_count}]
set_input_delay  {*}$outside -max [expr {0.45 * $period}] $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Transmit links
foreach link {0 1 2 3} {
  set inputs  [get_ports tx${link}_credit]
  set outputs [get_ports "tx${link}_valid tx${link}_flit"]
  set_input_delay  {*}$outside -max [expr {0.55 * $period}] $inputs
  set_input_delay  {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max [expr {0.55 * $period}] $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# Acknowledgments from the lanes, replay counters and reset
foreach link {0 1 2 3} {
  set inputs  [get_ports "ack${link}_cum ack${link}_flags ack${link}_req ack${link}_urgent peer${link}_ack_valid peer${link}_ack_cum peer${link}_sack_valid peer${link}_sack_flags"]
  set outputs [get_ports replay_count${link}]
  set_input_delay  {*}$outside -max [expr {0.45 * $period}] $inputs
  set_input_delay  {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max [expr {0.45 * $period}] $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan, east edge
set inputs  [get_ports {scan_en scan_in}]
set outputs [get_ports scan_out]
set_input_delay  {*}$outside -max [expr {0.50 * $period}] $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
