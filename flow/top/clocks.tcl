# ===========================================================================
# clocks.tcl : top clock regions, partition insertion and reports
# ===========================================================================

# Stages from the clock tree on source this after corners.tcl.

# ===========================================================================
# Regions
# ===========================================================================

# Region boxes {x1 y1 x2 y2} in um, found from the placed partitions, with
# the lanes, the lane pitch and the edges between the regions.
proc top_layout {} {
  set block [ord::get_db_block]
  set layout [dict create]
  set lanes {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set box [[$block findInst u_lane$lane] getBBox]
    lappend lanes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set width [um [[$block getDieArea] xMax]]
  set channel [expr {[lindex $lanes 1 0] - [lindex $lanes 0 2]}]
  dict set layout lanes        $lanes
  dict set layout width        $width
  dict set layout lanes_bottom [lindex $lanes 0 1]
  dict set layout lanes_top    [lindex $lanes 0 3]
  dict set layout east_left    [expr {[lindex $lanes 3 2] + $channel}]
  dict set layout tx_bottom    [um [[[$block findInst u_tx] getBBox] yMin]]
  return $layout
}

# Region of a point: strip, spine, north (either corner beside efe_tx),
# east or channels.
proc region_at {layout x y} {
  if {$y < [dict get $layout lanes_bottom]} {
    return strip
  }
  if {$y >= [dict get $layout tx_bottom]} {
    return north
  }
  if {$y >= [dict get $layout lanes_top]} {
    return spine
  }
  if {$x >= [dict get $layout east_left]} {
    return east
  }
  return channels
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ===========================================================================
# Partitions without a clock tree
# ===========================================================================
# A view written from the placed partition carries its unbuilt clock net.
# Its clock pin then loads the tap with every flop's clock pin (2.2 pF for
# efe_tx), and its clock tree paths span 79 to 2,581 ps, so no arrival or
# interface slack through it means anything once clocks propagate. Such a
# partition is left out of the balancing and the flat figures, and its
# arcs are disabled, so that repair does not chase them. Disabling the
# instance alone leaves the setup and hold checks at its inputs, so the
# arcs from its clock pin go as well. The clock report and the log name it.
proc unbuilt_partitions {} {
  set found {}
  foreach inst [macros] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::view_sources $master]} {
      set path [file join $::env(PARTITION_BUILD) $master abstract ${master}_slow.rpt]
      if {![file exists $path]} {
        error "no view report $path"
      }
      set file [open $path]
      set text [read $file]
      close $file
      if {![regexp {(?n)^source\s+([^,\s]+)} $text -> source]} {
        error "no source line in $path"
      }
      dict set ::view_sources $master $source
    }
    if {[dict get $::view_sources $master] ne "final.odb"} {
      lappend found $inst
    }
  }
  return $found
}
set view_sources [dict create]

proc is_unbuilt {name} {
  foreach inst [unbuilt_partitions] {
    if {[$inst getName] eq $name} {
      return 1
    }
  }
  return 0
}

proc untime_unbuilt_partitions {} {
  foreach inst [unbuilt_partitions] {
    set master [[$inst getMaster] getName]
    puts "WARNING: [$inst getName] ($master) has a view of the placed partition, [dict get $::view_sources $master]; its arcs are disabled and its clock is not balanced"
    set_disable_timing [get_cells [$inst getName]]
    set_disable_timing -from clk [get_cells [$inst getName]]
  }
}

# ===========================================================================
# Partition insertion
# ===========================================================================

# Clock insertion inside a partition, from its clock pin to its flops and
# memory clock pins, as {corner {min mean max}} in ps. The mean is the one
# that the partition publishes with each view, counted from an undriven
# clock pin as the top drives it. The spread about the mean comes from the
# partition's own clock report, routed before placed, which counts from a
# driven clock port and so sits about one buffer delay higher. Without a
# published mean the report's own is taken, and without a report the
# view's clock tree paths give the spread.
proc partition_insertion {master} {
  set spread [dict create]
  foreach stage {7_route 6_cts} {
    set path [file join $::env(PARTITION_BUILD) $master reports ${stage}_clock.rpt]
    if {[file exists $path]} {
      set spread [read_clock_report $path]
      break
    }
  }
  set found [dict create]
  foreach {corner variable} {slow LIB_FILES fast LIB_FILES_FAST} {
    set lib [lsearch -inline [lmap lib $::env($variable) {file normalize $lib}] "*/${master}_$corner.lib"]
    if {[dict exists $spread $corner]} {
      lassign [dict get $spread $corner] low mean high
    } else {
      lassign [clock_tree_paths $lib] low high
      set mean [expr {($low + $high) / 2}]
    }
    set published [published_insertion [file rootname $lib].rpt]
    if {$published ne ""} {
      set low  [expr {$low - $mean + $published}]
      set high [expr {$high - $mean + $published}]
      set mean $published
    }
    dict set found $corner [list $low $mean $high]
  }
  return $found
}

# The insertion that a view's report publishes, or an empty string.
proc published_insertion {path} {
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {[regexp {(?n)^insertion\s+([-\d.]+) ps} $text -> value]} {
    return $value
  }
  return ""
}

# The flop row of each corner and the memory clock pins of a partition's
# clock report, which the shared clock tree report writes.
proc read_clock_report {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(slow|fast)\s+\d+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+$} $line -> corner low mean high]} {
      dict set found $corner [list $low $mean $high]
    }
  }
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(slow|fast)\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+$} $line -> corner time]} {
      lassign [dict get $found $corner] low mean high
      dict set found $corner [list [expr {min($low, $time)}] $mean [expr {max($high, $time)}]]
    }
  }
  return $found
}

# Rising min and max clock tree path of the clk pin in a view, in ps.
proc clock_tree_paths {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $text $start]
    regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> value
    lappend paths $value
  }
  return $paths
}

# ===========================================================================
# Balancing
# ===========================================================================

# Every group of the top's tree is delayed to the latest one. A group's
# arrival is the centre of its spread, averaged over the slow and the fast
# corner: the mid point of its earliest and latest flop, and for a
# partition its pin's arrival plus the mid point of its own insertion,
# memory clock pins included. The centres line up, which keeps the flat
# skew least, and the average keeps the strip, whose wires weigh more at
# the fast corner, from running late there. Delay buffers go in front of
# the group's first buffer, or in front of the lane's clock pin. Each round
# adds or takes back one buffer a group where that brings the group nearer
# the target by more than half a step, and measures the step. The target
# is the latest group that has no delay buffer to give back, taken before
# the first round, so that an overshoot never raises it.

# The groups, found in the tree by name: each strip branch, each tap, each
# lane's clock pin and the tap of efe_tx, with the flops below a flop
# group's first buffer.
proc clock_groups {} {
  set block [ord::get_db_block]
  set ::entries [dict create]
  set ::groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_branch_(\d+)$} $name -> branch]} {
      set group strip_$branch
    } elseif {$name eq "clock_tap_tx"} {
      if {[is_unbuilt u_tx]} {
        continue
      }
      set group u_tx
    } elseif {![regexp {^clock_tap_(.+)$} $name -> group] || [string match strip_* $group]} {
      continue
    }
    dict set ::entries $group [$inst findITerm A]
    if {$group ne "u_tx"} {
      dict set ::groups $group [clock_sinks [$inst findITerm Y]]
    }
  }
  foreach inst [macros] {
    if {[string match u_lane* [$inst getName]] && ![is_unbuilt [$inst getName]]} {
      dict set ::entries [$inst getName] [$inst findITerm clk]
    }
  }
}

# Flop clock pins below a tree output, through buffers and clock gates.
proc clock_sinks {output} {
  set found {}
  set front [list [$output getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock]} {
          continue
        }
        if {[is_flop $master]} {
          lappend found $iterm
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc group_arrival {group} {
  set centres {}
  if {[dict exists $::groups $group]} {
    set times [dict create]
    foreach iterm [dict get $::groups $group] {
      dict for {corner time} [sink_arrivals [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      lappend centres [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
  } else {
    set inst [[ord::get_db_block] findInst $group]
    set insertion [partition_insertion [[$inst getMaster] getName]]
    dict for {corner time} [sink_arrivals [get_pins "$group/clk"]] {
      lassign [dict get $insertion $corner] low mean high
      lappend centres [expr {$time + ($low + $high) / 2}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
}

# Arrivals of every group, with the parasitics that the stage names in
# clock_estimate.
set clock_estimate {estimate_parasitics -placement}
proc arrivals {} {
  {*}$::clock_estimate
  sta::worst_slack_cmd max
  set found [dict create]
  foreach group [dict keys $::entries] {
    dict set found $group [group_arrival $group]
  }
  return $found
}

# Delay buffers in front of a group's entry
proc delay_count {group} {
  set count 0
  set net [[dict get $::entries $group] getNet]
  while {[string match clock_delayed_* [$net getName]]} {
    incr count
    set buffer [[$net getFirstOutput] getInst]
    set net [[$buffer findITerm A] getNet]
  }
  return $count
}

# Buffer clock_delay_N drives net clock_delayed_N. A cell and a net of one
# name make a netlist that Icarus rejects, and SPEF readers then lose the
# net's parasitics.
proc insert_delay {group} {
  set block [ord::get_db_block]
  while {[$block findInst clock_delay_$::delays] ne "NULL" || [$block findNet clock_delayed_$::delays] ne "NULL"} {
    incr ::delays
  }
  set entry [dict get $::entries $group]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] clock_delay_$::delays]
  set net [odb::dbNet_create $block clock_delayed_$::delays]
  $net setSigType CLOCK
  set feed [$entry getNet]
  $entry disconnect
  $entry connect $net
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  set box [$entry getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
set delays 0

proc remove_delay {group} {
  set entry [dict get $::entries $group]
  set net [$entry getNet]
  set inst [[$net getFirstOutput] getInst]
  set feed [[$inst findITerm A] getNet]
  $entry disconnect
  $entry connect $feed
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# One round over every group. A group moves one way only, so that a step
# measured short can't make it swing.
proc balance_round {} {
  set moved {}
  dict for {group arrival} $::current {
    set gap [expr {$::target - $arrival}]
    set half [expr {[dict get $::steps $group] / 2}]
    set way [dict get $::ways $group]
    if {$gap > $half && $way >= 0} {
      insert_delay $group
      dict set ::ways $group 1
      lappend moved $group
    } elseif {-$gap > $half && $way <= 0 && [delay_count $group] > 0} {
      remove_delay $group
      dict set ::ways $group -1
      lappend moved $group
    }
  }
  set next [arrivals]
  foreach group $moved {
    dict set ::steps $group [expr {max(1.0, abs([dict get $next $group] - [dict get $::current $group]))}]
  }
  set ::current $next
  return [llength $moved]
}

# Rounds until none moves a group
proc balance_clock {rounds} {
  clock_groups
  set ::before  [arrivals]
  set fixed     [dict filter $::before script {group arrival} {expr {[delay_count $group] == 0}}]
  set ::target  [tcl::mathfunc::max {*}[dict values $fixed]]
  set ::steps   [dict map {group arrival} $::before {expr {2.0 * $::env(CLOCK_BALANCE_TOLERANCE)}}]
  set ::ways    [dict map {group arrival} $::before {expr {0}}]
  set ::current $::before
  for {set round 0} {$round < $rounds} {incr round} {
    if {![balance_round]} {
      break
    }
  }
}

proc report_balance {stage} {
  set final [arrivals]
  set file [open $::reports/${stage}_balance.rpt w]
  puts $file [format "target %.1f ps, the latest group before the first round" $::target]
  puts $file ""
  puts $file [format "%-12s %12s %12s %14s" group "before (ps)" "after (ps)" "delay buffers"]
  dict for {group arrival} $final {
    puts $file [format "%-12s %12.1f %12.1f %14d" $group [dict get $::before $group] $arrival [delay_count $group]]
  }
  close $file
}

# ===========================================================================
# Reports
# ===========================================================================

proc statistics {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# Insertion at every corner for the top's flops by region and for each
# partition, flat: the top's arrival at the partition's clock pin plus the
# partition's own insertion. Skew is counted flat over both levels.
proc report_top_clock {stage} {
  sta::worst_slack_cmd max
  set layout [top_layout]
  set block [ord::get_db_block]

  set times [dict create]
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    set region [region_at $layout {*}[inst_centre $inst]]
    dict for {corner time} [sink_arrivals [get_pins "[$inst getName]/CLK"]] {
      dict lappend times $corner,$region $time
      dict lappend times $corner,top $time
    }
  }

  set lines [list "stage        $stage" "level        $::level" ""]
  lappend lines "Top flops by region, clock arrival from the clk pin"
  lappend lines [format "%-8s %-10s %6s %9s %9s %9s %9s" corner region sinks "min" "mean" "max" "spread"]
  set flat [dict create]
  foreach corner {slow fast} {
    foreach region {strip spine east north channels top} {
      if {![dict exists $times $corner,$region]} {
        continue
      }
      set values [dict get $times $corner,$region]
      lassign [statistics $values] low mean high
      lappend lines [format "%-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $corner $region [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    dict set flat $corner [statistics [dict get $times $corner,top]]
  }

  lappend lines "" "Partitions, top arrival at the clock pin plus the partition's own insertion"
  lappend lines [format "%-8s %-8s %9s %9s %9s %9s %9s" corner partition "pin" "min" "mean" "max" "mean off"]
  foreach corner {slow fast} {
    lassign [dict get $flat $corner] top_low top_mean top_high
    foreach inst [macros] {
      set arrival [dict get [sink_arrivals [get_pins "[$inst getName]/clk"]] $corner]
      if {[is_unbuilt [$inst getName]]} {
        lappend lines [format "%-8s %-8s %9.1f %9s %9s %9s %9s" $corner [$inst getName] $arrival - - - -]
        continue
      }
      lassign [dict get [partition_insertion [[$inst getMaster] getName]] $corner] low mean high
      set low  [expr {$arrival + $low}]
      set mean [expr {$arrival + $mean}]
      set high [expr {$arrival + $high}]
      lappend lines [format "%-8s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f" $corner [$inst getName] $arrival $low $mean $high [expr {$mean - $top_mean}]]
      set top_low  [expr {min($top_low, $low)}]
      set top_high [expr {max($top_high, $high)}]
    }
    dict set flat $corner [list $top_low $top_high]
  }

  set left_out [lmap inst [unbuilt_partitions] {$inst getName}]
  if {[llength $left_out]} {
    lappend lines "" "Not measured: $left_out, whose view has no clock tree, so the flat figures leave it out"
  }

  lappend lines "" "Flat over both levels"
  lappend lines [format "%-8s %9s %9s %9s" corner "min" "max" "skew"]
  foreach corner {slow fast} {
    lassign [dict get $flat $corner] low high
    lappend lines [format "%-8s %9.1f %9.1f %9.1f" $corner $low $high [expr {$high - $low}]]
  }

  set file [open $::reports/${stage}_clock.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
