# ===========================================================================
# move_link_pin.tcl : transmit database with a link pin behind its table
# ===========================================================================
read_db build/efe_tx/5_place.odb

# Outstanding tables, west to east
set block [ord::get_db_block]
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tables [list [[$inst getBBox] xMin] $inst]
  }
}
set tables [lsort -integer -index 0 $tables]

# One link 1 flit bit goes half a micron west of the westmost table, into
# link 0's column and behind link 1's table. That x holds no other pin, so
# the check sees the pin's column and side alone.
set west [ord::dbu_to_microns [lindex $tables 0 0]]
set x    [expr {0.012 + round(($west - 0.5 - 0.012) / 0.048) * 0.048}]
set y    [expr {[lindex [ord::get_die_area] 1] + 0.048}]
place_pin -pin_name {tx1_flit[17]} -layer M5 -location [list $x $y] -pin_size {0.024 0.096} -force_to_die_boundary
puts [format "tx1_flit\[17\] at x = %.3f um, west of %s" $x [[lindex $tables 0 1] getName]]

write_db build/fault/moved_link_pin.odb
