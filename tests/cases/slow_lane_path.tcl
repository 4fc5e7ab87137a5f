# ===========================================================================
# slow_lane_path.tcl : lane extraction with a heavy load before a register
# ===========================================================================

# Two picofarads on the net into the release head's top bit add several
# ns at the slow corner, more than any lane path has to spare. Every other
# net keeps its extraction, and every lane instance reads this file.
set source build/efe_lane/final.spef
set target build/fault/slow_lane.spef
set load   2.0

set input  [open $source]
set output [open $target w]
set flop   ""
set net    ""
set section {}

while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit] && ($scale != 1 || $unit ne "PF")} {
    error "$source counts capacitance in $scale $unit, not 1 PF"
  }
  if {$flop eq "" && [regexp {^(\*\d+) head\\\[15\\\]_reg$} $line -> flop]} {
    puts $output $line
    continue
  }

  # Each net is held until its *END, so that its total and its ground
  # capacitances can be changed together.
  if {[string match {\*D_NET *} $line] || [llength $section]} {
    lappend section $line
    if {$line ne "*END"} {
      continue
    }
    if {$flop ne "" && [lsearch -glob $section "\\*I $flop:D *"] >= 0} {
      lassign [lindex $section 0] keyword net total
      lset section 0 "$keyword $net [expr {$total + $load}]"
      set caps [lsearch -exact $section *CAP]
      set last [lsearch -regexp $section {^\*(RES|END)$}]
      if {$caps < 0} {
        set section [linsert $section $last *CAP]
        set caps $last
        incr last
      }
      set section [linsert $section $last "[expr {$last - $caps}] $flop:D $load"]
    }
    puts $output [join $section \n]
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
puts "$net into head\[15\]_reg/D carries $load pF more in $target"
