# ===========================================================================
# place.tcl : top placement, scan chains through partitions, repair
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/top/routing.tcl

load_design $out/4_scan.odb
set block [ord::get_db_block]

# Synthesis buffers go, so that placement and repair start from the logic.
remove_buffers

# ===========================================================================
# Port strip and fences
# ===========================================================================
# The port registers are placed under their pins and held there while the
# rest is placed around them, and the fences take their units' registers.
source $::env(LEVEL_DIR)/regions.tcl

# Transmit buses
puts "transmit buses: [keep_transmit_buses 1] nets kept whole across the lanes"

# ===========================================================================
# Global placement
# ===========================================================================
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Repair may size the port registers and legalization may shift them.
foreach entry $port_registers {
  [lindex $entry 1] setPlacementStatus PLACED
}

# The fences go once their registers are placed. The legalizer admits no
# other cell inside a region, and the regions also hold repair buffers and
# the clock tree.
foreach entry $fences {
  lassign $entry region group members
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# ===========================================================================
# Scan chains
# ===========================================================================
# Chains 0 to 3 run through lanes 0 to 3 and chains 4 to 6 through the
# transmit partition's three chains, each then through its share of top
# registers. Chain 7 holds top registers only. The shares even out
# the chains' lengths, so a chain whose partition is already the longest
# gets none.
set chain_starts {
  {u_lane0 scan_out} {u_lane1 scan_out} {u_lane2 scan_out} {u_lane3 scan_out}
  {u_tx scan_out[0]} {u_tx scan_out[1]} {u_tx scan_out[2]} {}
}

set partition_lengths {}
foreach start $chain_starts {
  set length 0
  if {[llength $start]} {
    lassign $start inst pin
    set partition [[[$block findInst $inst] getMaster] getName]
    set file [open [file join $::env(PARTITION_BUILD) $partition abstract ${partition}_chains.txt]]
    set length [dict get [read $file] [string map {scan_out scan_in} $pin]]
    close $file
  }
  lappend partition_lengths $length
}

# Registers above the lanes come first, west to east, and the strip's last,
# so that the lane and efe_tx chains take theirs from the spine near their
# own scan pins, and chain 7 takes the rest with the strip. The lanes stand
# between the strip and the spine, and a chain crosses them only where it
# passes from one to the other.
set registers {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    lassign [$inst getLocation] x y
    lappend registers [list [expr {$y < [dbu $lanes_bottom]}] $x $inst]
  }
}
set registers [lsort -integer -index 0 [lsort -integer -index 1 $registers]]

# A chain through a partition starts and ends on a top register next to
# its scan pins. The pins are in the north-east corner, and a port's 550
# ps budget left too little for the wire from there to lane 0's scan input
# (-56.5 ps after the route stage's repair in run r11, +1.5 ps in run r10)
# and from lane 0's share of the spine back to the scan output, where a
# register has the whole cycle.
set scan_ins  [port_bits scan_in]
set scan_outs [port_bits scan_out]

proc take_nearest {bterm} {
  upvar registers registers
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 0
  set best_distance ""
  set index 0
  foreach entry $registers {
    lassign [[lindex $entry 2] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $registers $best 2]
  set registers [lreplace $registers $best $best]
  return $inst
}

set heads {}
set tails {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {[llength [lindex $chain_starts $chain]]} {
    lappend heads [take_nearest [$block findBTerm [lindex $scan_ins $chain]]]
    lappend tails [take_nearest [$block findBTerm [lindex $scan_outs $chain]]]
    lset partition_lengths $chain [expr {[lindex $partition_lengths $chain] + 2}]
  } else {
    lappend heads {}
    lappend tails {}
  }
}

# Each chain's share of top registers fills it up to a common length, the
# shortest that takes every register, so the longest chain is as short as
# the partitions allow.
set length 0
set shares {}
while {[tcl::mathop::+ 0 {*}$shares] < [llength $registers]} {
  incr length
  set shares [lmap chain $partition_lengths {expr {max(0, $length - $chain)}}]
}
set surplus [expr {[tcl::mathop::+ 0 {*}$shares] - [llength $registers]}]
for {set chain 7} {$surplus > 0} {incr chain -1} {
  if {[lindex $shares $chain] > 0} {
    lset shares $chain [expr {[lindex $shares $chain] - 1}]
    incr surplus -1
  }
}

# Registers in a slice run north to south and back in an even number of
# columns about 12 um wide, so that a chain starts and ends near the north
# edge, where the scan pins are.
proc chain_order {registers} {
  if {![llength $registers]} {
    return {}
  }
  set xs {}
  foreach inst $registers {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $west + 1}]
  set columns [expr {2 * max(1, int(round($width / double([dbu 24.0]))))}]
  set keyed {}
  foreach inst $registers x $xs {
    set column [expr {int(($x - $west) * $columns / $width)}]
    set y [lindex [$inst getLocation] 1]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set next 0
for {set chain 0} {$chain < 8} {incr chain} {
  set above {}
  set strip {}
  foreach entry [lrange $registers $next [expr {$next + [lindex $shares $chain] - 1}]] {
    lassign $entry in_strip x inst
    if {$in_strip} {
      lappend strip $inst
    } else {
      lappend above $inst
    }
  }
  set slice [concat [chain_order $above] [chain_order $strip] [lindex $tails $chain]]
  incr next [lindex $shares $chain]

  # The chain enters the top after its partition, or at its scan_in pin.
  # The head register takes the scan_in pin from the partition's input,
  # and the buffers that global placement put on the way to that input go.
  set start [lindex $chain_starts $chain]
  if {[llength $start]} {
    set head [lindex $heads $chain]
    set partition_input [[$block findInst [lindex $start 0]] findITerm [string map {scan_out scan_in} [lindex $start 1]]]
    set net [$partition_input getNet]
    $partition_input disconnect
    set port_net [[$block findBTerm [lindex $scan_ins $chain]] getNet]
    while {$net ne $port_net && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] &&
           [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      set buffer [[$net getFirstOutput] getInst]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          set before [$iterm getNet]
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $before
    }
    set input [$head findITerm SI]
    $input disconnect
    $input connect $port_net
    $partition_input connect [[$head findITerm QN] getNet]
    set previous [[[$block findInst [lindex $start 0]] findITerm [lindex $start 1]] getNet]
  } else {
    set bterm [$block findBTerm [lindex $scan_ins $chain]]
    set previous [$bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [lindex $scan_ins $chain]]
      $bterm connect $previous
    }
  }

  foreach inst $slice {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The pin leaves the partition's net or the RTL's tie for the chain's end.
  # That net keeps the port's name unless renamed, and a netlist written
  # from it would then join the partition's scan_out to the port again.
  set bterm [$block findBTerm [lindex $scan_outs $chain]]
  set left [$bterm getNet]
  if {$left ne "NULL" && $left ne $previous} {
    $left rename "scan_chain${chain}_inner"
  }
  $bterm connect $previous
  puts "chain $chain: [lindex $partition_lengths $chain] partition and top registers at its pins, [llength $slice] more top registers, [llength $strip] in the strip"
}

# The RTL's tie on scan_out[7:6] is left without a load.
foreach inst [$block getInsts] {
  if {[string match {TIE*} [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
    }
  }
}

# ===========================================================================
# Input ports
# ===========================================================================
# Every input port gets its own buffer, so that the pin sees one small
# load. Outputs are left to repair: of the 6,943 buffers counted on the
# placement of run r05, 908 were output-port buffers, and a placement
# without them read setup 41 ps better with no change in slew or hold.
buffer_ports -inputs

# ===========================================================================
# Ties, repair and detailed placement
# ===========================================================================
repair_placement

estimate_parasitics -placement
report_stage 5_place

# ===========================================================================
# Reports
# ===========================================================================
# Top cells by region, taps left out, to show that each unit landed where
# the floorplan puts it.
set counts [dict create strip 0 east 0 spine 0 channels 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set where channels
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set where $name
    }
  }
  dict incr counts $where
}
set file [open $reports/5_place_regions.rpt w]
puts $file [format "%-9s %7s" region cells]
dict for {name count} $counts {
  puts $file [format "%-9s %7d" $name $count]
}
close $file

# Worst endpoints in the flow's mode with their logic depth, counted in
# cells between the launching register or port and the endpoint.
set file [open $reports/5_place_worst.rpt w]
puts $file [format "%9s %6s  %-50s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]

  # The path starts at a port or at the launching register's clock pin.
  set first 0
  while {![sta::Pin_is_driver [lindex $pins $first]] || [sta::is_clock_src [lindex $pins $first]]} {
    incr first
  }
  set start [lindex $pins $first]
  if {![sta::Pin_is_top_level_port $start] && $first > 0 && \
      [[lindex $pins $first-1] instance] eq [$start instance]} {
    set start [lindex $pins $first-1]
  }

  set cells 0
  foreach pin [lrange $pins $first+1 end] {
    if {[sta::Pin_is_driver $pin] && ![sta::Pin_is_top_level_port $pin]} {
      incr cells
    }
  }
  puts $file [format "%9.1f %6d  %-50s %s" [sta::time_sta_ui [$path_end slack]] $cells \
    [get_full_name $start] [get_full_name [lindex $pins end]]]
}
close $file

write_db $out/5_place.odb
