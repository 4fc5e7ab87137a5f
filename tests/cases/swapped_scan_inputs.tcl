# ===========================================================================
# swapped_scan_inputs.tcl : netlist with two scan inputs swapped
# ===========================================================================

# The first two SI connections in the file trade nets. On a one-chain
# level the chain then skips the flops between the two and closes them
# into a loop, so the pattern comes out early.
set path [lindex $argv 0]
set file [open $path]
set text [read $file]
close $file

set found [regexp -all -indices -inline {\.SI\(([^)]*)\)} $text]
if {[llength $found] < 4} {
  error "$path has fewer than two SI connections"
}
lassign [lindex $found 1] first_start first_end
lassign [lindex $found 3] second_start second_end
set first  [string range $text $first_start $first_end]
set second [string range $text $second_start $second_end]
if {$first eq $second} {
  error "the first two SI pins in $path share the net $first"
}

set text [string replace $text $second_start $second_end $first]
set text [string replace $text $first_start $first_end $second]
set file [open $path w]
puts -nonewline $file $text
close $file
puts "swapped the SI nets $first and $second in $path"
