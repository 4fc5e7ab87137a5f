# ===========================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl

load_design $out/4_scan.odb

# ===========================================================================
# Scan chains
# ===========================================================================

# Flop order along one chain. The slice is cut into an even number of
# columns about 12 um wide, run north to south and back in turn, so that
# the chain starts and ends at the north edge, where the scan pins are.
proc chain_order {flops} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * round(($east - $west) / [dbu 12.0] / 2))}]
  set step [expr {max(1.0, double($east - $west + 1) / $columns)}]

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $flops x $xs {
      if {min($columns - 1, int(($x - $west) / $step)) == $column} {
        lappend members [list [lindex [$flop getLocation] 1] $flop]
      }
    }
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach member [lsort -integer $direction -index 0 $members] {
      lappend order [lindex $member 1]
    }
  }
  return $order
}

# The RTL ties scan_out low, through a tie cell that may serve other
# constants too. The port moves to the chain's last flop, and the tie goes
# once nothing else uses it. buffer_ports then isolates the port.
proc drive_scan_out {port flop} {
  set tie_net [$port getNet]
  $port disconnect
  $port connect [[$flop findITerm QN] getNet]
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}

proc stitch_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set scan_ins  [port_bits scan_in]
  set scan_outs [port_bits scan_out]
  set chains [llength $scan_ins]
  set share [expr {[llength $flops] / $chains}]
  set extra [expr {[llength $flops] % $chains}]

  # Chains take equal shares of the flops, west to east, the first ones a
  # flop more where the count does not divide.
  set next 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$share + ($chain < $extra)}]
    set slice {}
    foreach entry [lrange $flops $next [expr {$next + $length - 1}]] {
      lappend slice [lindex $entry 1]
    }
    incr next $length
    set previous [[$block findBTerm [lindex $scan_ins $chain]] getNet]
    foreach flop [chain_order $slice] {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    drive_scan_out [$block findBTerm [lindex $scan_outs $chain]] $flop
    puts "chain $chain: [llength $slice] flops"
  }
}

# ===========================================================================
# Global placement
# ===========================================================================

# Synthesis buffers go, so that placement and repair start from the logic.
remove_buffers

# A level may hold groups of cells to regions for global placement alone.
if {[file exists $::env(LEVEL_DIR)/place.tcl]} {
  source $::env(LEVEL_DIR)/place.tcl
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

stitch_chains

# Every port gets its own buffer, so that the top sees one small load or
# driver at each pin.
buffer_ports -inputs -outputs

# ===========================================================================
# Ties, repair and detailed placement
# ===========================================================================

repair_placement

estimate_parasitics -placement
report_stage 5_place
write_db $out/5_place.odb
