# ===========================================================================
# unannotated_lane_net.tcl : lane extraction with one net left out
# ===========================================================================

# The net into the release head's top bit loses its parasitics, so every
# lane instance has one loaded net without them.
set source build/efe_lane/final.spef
set target build/fault/unannotated_lane.spef

set input  [open $source]
set output [open $target w]
set flop   ""
set net    ""
set section {}

while {[gets $input line] >= 0} {
  if {$flop eq "" && [regexp {^(\*\d+) head\\\[15\\\]_reg$} $line -> flop]} {
    puts $output $line
    continue
  }
  if {[string match {\*D_NET *} $line] || [llength $section]} {
    lappend section $line
    if {$line ne "*END"} {
      continue
    }
    if {$flop ne "" && [lsearch -glob $section "\\*I $flop:D *"] >= 0} {
      set net [lindex $section 0 1]
    } else {
      puts $output [join $section \n]
    }
    set section {}
    continue
  }
  puts $output $line
}
close $input
close $output

if {$net eq ""} {
  error "no net into head\[15\]_reg/D in $source"
}
puts "$net into head\[15\]_reg/D has no parasitics in $target"
