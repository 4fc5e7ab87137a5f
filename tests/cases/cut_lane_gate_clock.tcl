# ===========================================================================
# cut_lane_gate_clock.tcl : lane netlist with one clock gate cut off
# ===========================================================================

# The selective-acknowledgment gate's clock input is tied low, so the
# flops behind it get no clock in either mode. The extraction is unchanged.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set pattern {\\u_rx\.u_sack_gate\s+\([^;]*\.CLK\(([^)]*)\)}
if {![regexp -indices $pattern $text -> net]} {
  error "no clock input of u_rx.u_sack_gate in $source"
}
lassign $net first last
set clock [string range $text $first $last]
set text [string replace $text $first $last "1'b0"]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "tied the clock input of u_rx.u_sack_gate low in $target, away from $clock"
