# ===========================================================================
# write_sdc.tcl : one level's constraints in one mode, as read
# ===========================================================================

# Run in openroad with HANDOFF_LEVEL, SIGNOFF_MODE, HANDOFF_LEFS,
# HANDOFF_LIBS, HANDOFF_NETLIST, HANDOFF_SPEF and HANDOFF_SDC set. The LEFs
# mark the macros as blocks, which the mean clock arrival leaves out, so
# the budgets take the reference pin that sign-off takes.
set level $::env(HANDOFF_LEVEL)
set mode  $::env(SIGNOFF_MODE)

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# ===========================================================================
# Design and parasitics
# ===========================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# A SPEF of another layout names instances and nets that the netlist does
# not have, and reads with warnings only, so any warning fails.
sta::redirect_string_begin
read_spef $::env(HANDOFF_SPEF)
set spef_log [sta::redirect_string_end]
set warnings [regexp -all -line -inline {^.*WARNING.*$} $spef_log]
if {[llength $warnings]} {
  fail "reading the SPEF gave [llength $warnings] warnings or more, the first: [lindex $warnings 0]"
}

# A driver with no load, such as the tree builder's dummy loads, has no
# wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    incr unannotated
    continue
  }
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load] && ![$pin is_hierarchical]} {
      incr unannotated
      break
    }
  }
  $pins finish
}
if {$unannotated} {
  fail "$unannotated loaded nets have no parasitics"
}

# ===========================================================================
# Constraints
# ===========================================================================

# The tree is built, so the budgets take a reference pin at the mean
# clock arrival, which write_sdc keeps.
set ::clock_tree_built 1

# Shift holds scan_en at 1, and OpenSTA then drops the clock gates' only
# rising CLK to GCLK arc. The gates' SE pins are set don't-care first, so
# that the registers behind them are clocked and the budgets take the
# reference pin that sign-off takes. Those lines are left out of the file.
set gate_pins {}
if {$mode eq "shift"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set gate_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    set_logic_dc $gate_pins
    suppress_msg 1521
  }
}

read_sdc constraints/$level.sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

if {[llength $gate_pins]} {
  set file [open $::env(HANDOFF_SDC)]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^set_logic_dc }]
  if {[llength $lines] - [llength $kept] == 0} {
    fail "the written constraints have no set_logic_dc line to leave out"
  }
  set file [open $::env(HANDOFF_SDC) w]
  puts -nonewline $file [join $kept \n]
  close $file
}

# ===========================================================================
# Slack and clocked registers
# ===========================================================================

puts [format "FIGURE setup_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "FIGURE hold_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set registers 0
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  incr registers
  if {![dict size [::clock_arrival::edges $vertex $edge max]]} {
    incr unclocked
  }
}
puts "FIGURE registers $registers"
puts "FIGURE unclocked_registers $unclocked"

foreach message $failures {
  puts "FAIL: $message"
}
exit [expr {[llength $failures] > 0}]
