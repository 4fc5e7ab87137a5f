# ===========================================================================
# views.tcl : abstract and timing view of a routed partition
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl

# Each corner is written in a session of its own. With both corners
# loaded, write_timing_model gives the fast view the slow clock-to-output,
# which would hide hold misses at the top.
set corner $::env(CORNER)
set views  $out/abstract
file mkdir $views

# CI places the top on views of the placed partitions, written to a folder
# of their own, with estimated parasitics and the placed clock net standing
# in for the tree. Everything else reads the routed database.
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
  set views $::env(VIEW_DIR)
  file mkdir $views
}

read_db $out/$stage.odb
foreach lib $::env([dict get {slow LIB_FILES fast LIB_FILES_FAST typical LIB_FILES_TYPICAL} $corner]) {
  read_liberty $lib
}

# The clock port is left undriven, because write_timing_model counts the
# driving cell of the clock port into every arc.
set ::sdc_timing_model 1
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $out/final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ===========================================================================
# Views
# ===========================================================================

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Input slew limit
# The view's setup and hold arcs are scalar, taken at the slew that the
# input's driving cell gives, so a slow slew at the top reads optimistic.
# In run r06b lane 0's scan input arrived at 200 ps and flat timing read
# its path 58 ps worse than the top's sign-off did, and one lane input
# arrived at 710 ps. Every input but the clock carries a max_transition of
# VIEW_INPUT_SLEW ps, which the top's repair and sign-off then hold.
set file [open $views/${level}_$corner.lib]
set lines [split [read $file] \n]
close $file
set limited {}
set inputs 0
foreach line $lines {
  lappend limited $line
  if {[regexp {^(\s*)direction : input;$} $line -> indent] && [info exists pin] && $pin ne "clk"} {
    lappend limited "${indent}max_transition : $::env(VIEW_INPUT_SLEW);"
    incr inputs
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  unset -nocomplain pin
}
if {!$inputs} {
  error "no input pin found in $views/${level}_$corner.lib"
}
set file [open $views/${level}_$corner.lib w]
puts -nonewline $file [join $limited \n]
close $file

set file [open $views/${level}_$corner.rpt w]
puts $file "level        $level"
puts $file "corner       $corner"
puts $file [format "source       %s.odb, %s parasitics" $stage [expr {$stage eq "final" ? "extracted" : "estimated"}]]
puts $file [format "setup wns    %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "insertion    %.1f ps (mean clock arrival at the registers, published)" [mean_clock_arrival clk]]
puts $file [format "hold wns     %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $file

# ===========================================================================
# Scan chain lengths
# ===========================================================================

# The top balances its chains against these {scan_in bit, flops} pairs. A
# chain is followed from SI to QN, past any buffer or inverter that repair
# put between two flops or on the way from a scan port at a corner.
if {$corner eq "slow"} {
  set lengths {}
  foreach scan_in [port_bits scan_in] {
    set flops 0
    set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
    while {[set input [scan_input $net]] ne ""} {
      incr flops
      set net [[[$input getInst] findITerm QN] getNet]
    }
    lappend lengths $scan_in $flops
  }
  set file [open $views/${level}_chains.txt w]
  puts $file $lengths
  close $file
}
