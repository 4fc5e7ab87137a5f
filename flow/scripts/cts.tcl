# ===========================================================================
# cts.tcl : clock tree, macro clock taps and two-corner repair
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

read_corner_libraries
read_db $out/5_place.odb
read_constraints
set block [ord::get_db_block]

# ===========================================================================
# Macro clock pins
# ===========================================================================

# The tree builder would give the macros a tree of their own, clocked well
# apart from their registers. Their clock pins leave the clock net here and
# are tapped from the register tree once it is built.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}

set macro_taps {}
foreach inst [macros] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend pins $iterm
    }
  }
  if {[llength $pins]} {
    lappend macro_taps [list $inst $pins [driving_registers $inst]]
    foreach iterm $pins {
      $iterm disconnect
    }
  }
}

# ===========================================================================
# Clock tree
# ===========================================================================

# A level may add options of its own in CTS_OPTIONS.
set options {}
if {[info exists ::env(CTS_OPTIONS)]} {
  set options $::env(CTS_OPTIONS)
}
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$options

# The tree's buffers are legalized before any branch is measured.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Tree queries
# ===========================================================================

# Clock arrival at the slow corner, midway between the early and late edge.
proc clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] slow]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driving cell"
}

# Arrival at the driver of a net inside the tree
proc net_arrival {net} {
  set driver [net_driver $net]
  return [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
}

# Nets of the free-running tree below a net, that is every clock net that
# no clock gate stands above
proc free_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $output {*}[free_nets $output]
      }
    }
  }
  return $found
}

# Flops below a clock gate, through the buffers of its branch
proc gate_branch {gate} {
  set flops {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_flop [$inst getMaster]]} {
          lappend flops $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $flops
}

proc mean_arrival {flops} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [clock_arrival [get_pins "[$flop getName]/CLK"]]}]
  }
  return [expr {$total / [llength $flops]}]
}

# ===========================================================================
# Clock gate branches
# ===========================================================================

# The tree builder balances the gated branches against the free-running
# flops only coarsely. A gate whose branch arrives more than
# BRANCH_TOLERANCE ahead of the free-running flops' mean gets one more
# buffer ahead of its clock pin in each round, until no branch is early.
set gates {}
set gated [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set flops [gate_branch $inst]
    lappend gates [list $inst $flops]
    foreach flop $flops {
      dict set gated [$flop getName] 1
    }
  }
}
set free {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]] && ![dict exists $gated [$inst getName]]} {
    lappend free $inst
  }
}

set delay_master [[ord::get_db] findMaster $::env(BRANCH_DELAY_CELL)]
set index 0
for {set round 0} {$round < 8} {incr round} {
  sta::worst_slack_cmd max
  set target [mean_arrival $free]
  set added 0
  foreach entry $gates {
    lassign $entry gate flops
    set early [expr {$target - [mean_arrival $flops]}]
    if {$early <= $::env(BRANCH_TOLERANCE)} {
      continue
    }
    set clock [$gate findITerm CLK]
    set delay [odb::dbInst_create $block $delay_master "clock_gate_delay_$index"]
    set net [odb::dbNet_create $block "clock_gate_clock_$index"]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$clock getNet]
    $clock disconnect
    $clock connect $net
    [$delay findITerm Y] connect $net
    $delay setLocation {*}[$gate getLocation]
    $delay setPlacementStatus PLACED
    incr index
    incr added
  }
  puts [format "branch round %d: free flops at %.1f ps, %d gates delayed" $round $target $added]
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

# ===========================================================================
# Scan chain order
# ===========================================================================

# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often hang on different branches, and each such
# link needs hold buffers. Every chain keeps its flops but takes them in
# the order of a depth-first walk of the tree, so that neighbours share as
# much of the tree as possible.
proc tree_order {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend children [list [lindex [[$iterm getInst] getLocation] 0] [$iterm getInst]]
    }
  }
  set flops {}
  foreach child [lsort -integer -index 0 $children] {
    set inst [lindex $child 1]
    set name [[$inst getMaster] getName]
    if {[is_flop [$inst getMaster]]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|ICG)} $name]} {
      set output [$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend flops {*}[tree_order [$output getNet]]
      }
    }
  }
  return $flops
}

# The input pin, on the last flop's QN net, of the path to scan_out
proc scan_tail {port} {
  set net [$port getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [is_flop [$driver getMaster]]} {
      error "scan_out [$port getName] is not buffered from a flop"
    }
    set input [$driver findITerm A]
    set source [[$input getNet] getITerms]
    foreach iterm $source {
      if {[$iterm isOutputSignal] && [is_flop [[$iterm getInst] getMaster]]} {
        return $input
      }
    }
    set net [$input getNet]
  }
}

set rank [dict create]
foreach flop [tree_order [lindex $clock_nets 0]] {
  dict set rank [$flop getName] [dict size $rank]
}

set links_before 0
set links_after 0
set passed {}
foreach scan_in [port_bits scan_in] scan_out [port_bits scan_out] {
  set chain {}
  set net [[$block findBTerm $scan_in] getNet]
  while {[set input [scan_input $net passed]] ne ""} {
    lappend chain [$input getInst]
    set net [[[$input getInst] findITerm QN] getNet]
  }
  set head [[[lindex $chain 0] findITerm SI] getNet]
  set tail [scan_tail [$block findBTerm $scan_out]]

  set ranked {}
  foreach flop $chain {
    lappend ranked [list [dict get $rank [$flop getName]] $flop]
  }
  set order [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
  foreach old [lrange $chain 1 end] previous [lrange $chain 0 end-1] {
    if {[[$old findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
      incr links_before
    }
  }

  set previous $head
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  foreach flop [lrange $order 1 end] before [lrange $order 0 end-1] {
    if {[[$flop findITerm CLK] getNet] ne [[$before findITerm CLK] getNet]} {
      incr links_after
    }
  }
}

# Buffers left without loads by the new order go, last ones first.
set passed [lsort -unique $passed]
set removed 1
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $passed {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    } else {
      lappend kept $inst
    }
  }
  set passed $kept
}
puts "scan links between leaf nets: $links_before before, $links_after after"

# ===========================================================================
# Macro clock taps
# ===========================================================================

# Each macro gets one buffer of its own beside its clock pins, tapped from
# a net that a buffer of the free-running tree drives. The tap must lie
# within MACRO_TAP_REACH um of the pins, or else be one of the nearest
# few, because a long wire would slow the tap and its other sinks. The
# small delay cells ahead of the clock gates are no taps for the same
# reason. Candidates are ranked by how near their arrival, plus the
# buffer's delay, comes to MACRO_CLOCK_LEAD ahead of the mean of the
# macro's driving registers. The best eight are then tried in turn for all
# macros together, and each macro keeps the tap whose lead came nearest.
sta::worst_slack_cmd max
set lead $::env(MACRO_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set tree {}
foreach net [free_nets [lindex $clock_nets 0]] {
  set driver [[net_driver $net] getInst]
  if {[[$driver getMaster] getName] in [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]} {
    lassign [$driver getLocation] x y
    lappend tree [list $net $x $y [net_arrival $net]]
  }
}

# A macro's clock pins face a row that ends at the macro's halo, where the
# rails may run several um to the nearest M5 strap. Each macro's buffer
# draws about 27 uW, and at such a rail end in efe_tx it dropped 5.5 mV,
# over the partition's share. The buffer is therefore centred on the
# nearest VDD strap that crosses its own row segment.
proc strap_x {x y} {
  set block [ord::get_db_block]
  set segment ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    if {$segment eq "" || $gap < [lindex $segment 0]} {
      set segment [list $gap [$box xMin] [$box xMax]]
    }
  }
  if {$segment eq ""} {
    return $x
  }
  lassign $segment gap west east
  set m5 [[ord::get_db_tech] findLayer M5]
  set best $x
  set best_gap ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set strap [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$strap < $west || $strap > $east} {
        continue
      }
      if {$best_gap eq "" || abs($strap - $x) < $best_gap} {
        set best_gap [expr {abs($strap - $x)}]
        set best $strap
      }
    }
  }
  return $best
}

set taps {}
set index 0
foreach entry $macro_taps {
  lassign $entry inst pins registers
  set target [expr {[mean_arrival $registers] - $lead}]

  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearby {}
  foreach candidate $tree {
    lassign $candidate net net_x net_y arrival
    lappend nearby [list [um [expr {abs($net_x - $x) + abs($net_y - $y)}]] $net $arrival]
  }
  set arrivals {}
  foreach candidate [lsort -real -index 0 $nearby] {
    lassign $candidate distance net arrival
    if {$distance <= $::env(MACRO_TAP_REACH) || [llength $arrivals] < 3} {
      lappend arrivals [list $net $arrival]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set output [odb::dbNet_create $block "macro_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  $buffer setLocation [expr {[strap_x $x $y] - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set pin [get_pins "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"]
  lappend taps [list $buffer $pin $target $arrivals $registers]
  incr index
}

proc ranked_taps {arrivals target delay} {
  set ranked {}
  foreach candidate $arrivals {
    lassign $candidate net arrival
    lappend ranked [list [expr {abs($arrival + $delay - $target)}] $net]
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

proc connect_tap {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}

# The buffer's delay is first guessed as zero, and measured on the first
# choice.
foreach tap $taps {
  lassign $tap buffer pin target arrivals
  connect_tap $buffer [lindex [ranked_taps $arrivals $target 0.0] 0]
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

set trials {}
foreach tap $taps {
  lassign $tap buffer pin target arrivals
  set delay [expr {[clock_arrival $pin] - [net_arrival [[$buffer findITerm A] getNet]]}]
  lappend trials [lrange [ranked_taps $arrivals $target $delay] 0 7]
}

set best [lrepeat [llength $taps] {}]
for {set trial 0} {$trial < 8} {incr trial} {
  foreach tap $taps nets $trials {
    if {$trial < [llength $nets]} {
      connect_tap [lindex $tap 0] [lindex $nets $trial]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set position 0
  foreach tap $taps nets $trials {
    lassign $tap buffer pin target arrivals registers
    set error [expr {abs([mean_arrival $registers] - [clock_arrival $pin] - $lead)}]
    if {$trial < [llength $nets] && (![llength [lindex $best $position]] || $error < [lindex $best $position 0])} {
      lset best $position [list $error [lindex $nets $trial]]
    }
    incr position
  }
}
foreach tap $taps choice $best {
  connect_tap [lindex $tap 0] [lindex $choice 1]
  puts [format "macro clock %s: tap %s, lead off by %.1f ps" [get_full_name [lindex $tap 1]] [[lindex $choice 1] getName] [lindex $choice 0]]
}
estimate_parasitics -placement

# ===========================================================================
# Port budgets on the built tree
# ===========================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 6_cts_pre_repair

# ===========================================================================
# Repair
# ===========================================================================

repair_setup
repair_hold_timing $::env(HOLD_MARGIN) -max_buffer_percent [hold_buffer_percent]

# ===========================================================================
# Detailed placement
# ===========================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_cts
report_clock_tree 6_cts
report_corners 6_cts
write_db $out/6_cts.odb
