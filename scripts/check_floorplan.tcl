# ===========================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ===========================================================================

# Run in openroad with LEVEL set, and CHECK_DB for a database other than
# build/LEVEL/5_place.odb. Exits 1 on any violation.
set level $::env(LEVEL)
set database build/$level/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}

# The transmit partition's link pins are held to the lane outline that its
# own pin plan reads.
set lane_database build/efe_lane/2_floorplan.odb
if {[info exists ::env(LANE_DB)]} {
  set lane_database $::env(LANE_DB)
}

# The top reads each partition's chain lengths from its views.
set partition_build build
if {[info exists ::env(PARTITION_BUILD)]} {
  set partition_build $::env(PARTITION_BUILD)
}

# ===========================================================================
# Targets
# ===========================================================================

# Utilization counts cells, taps and macros over the core, in percent.
# Ports not named under an edge belong on the edge listed with *. The top
# has no utilization target, because each partition is held to its own,
# and its outline stays within a fifth of 2:1.
# Lanes stand one lane_channel apart on the M5 grid, and the transmit
# partition is centred over them on the pin grid, which fixes where each
# lane lies under it. Ports named under shared stand in the transmit
# partition's shared column, and ports under layers on the layer given.
# The top's north pins stand east of the transmit partition.
# Top chain k passes through the partition pins at position k of through,
# and balance is the widest spread in percent allowed among the chains that
# the top's registers can even out.
set upright {R0 MY MX R180}
set targets {
  efe_lane {
    utilization {47 58}
    chains      1
    top_layer   M6
    south       {rx_valid rx_flit* rx_credit}
    north       {*}
  }
  efe_tx {
    utilization  {47 58}
    chains       3
    top_layer    M6
    south        {tx* ack* peer* replay_count* flow_drop_count* clk rst_n}
    east         {in0_* in1_* scan_*}
    shared       {clk rst_n replay_count* flow_drop_count*}
    layers       {in0_* M6 in1_* M6 scan_* M4}
    lane_channel 10.0
    lane_grid    0.048
    pin_grid     0.432
    ack_slack    0.5
  }
  marietta_efe {
    aspect      {1.6 2.4}
    area_goal   {signoff/marietta_efe.limits.toml die_area_um2}
    lanes       {u_lane0 u_lane1 u_lane2 u_lane3}
    transmit    u_tx
    channel     12.0
    pin_grid    0.432
    chains      8
    through     {u_lane0/scan_in u_lane1/scan_in u_lane2/scan_in u_lane3/scan_in
                 u_tx/scan_in[0] u_tx/scan_in[1] u_tx/scan_in[2] {}}
    balance     10
    top_layer   M7
    mesh        {M8 M9}
    north       {clk rst_n scan_*}
    south       {*}
    order       {link0_rx link0_tx link1_rx link1_tx link2_rx link2_tx link3_rx link3_tx
                 sched0_in sched1_in sched0_out sched1_out}
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# A block whose cell is itself a level is a partition, any other a macro.
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [dict exists $targets [$master getName]]} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}

# Link of a transmit or acknowledgment pin name, or an empty string. The
# replay counters are not link pins, because they leave efe_tx from its
# shared column.
proc pin_link {name} {
  if {[regexp {^(tx|ack|peer)(\d)} $name -> kind link]} {
    return $link
  }
  return ""
}

# ===========================================================================
# Utilization
# ===========================================================================

if {[dict exists $target utilization]} {
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lassign [dict get $target utilization] low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high]
  }
  puts [format "utilization %.1f%%: cells and taps %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
} else {
  puts "utilization is held in each partition's own check"
}

# ===========================================================================
# Outline and partitions
# ===========================================================================

if {[dict exists $target lanes]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign [dict get $target aspect] low high
  if {$aspect < $low || $aspect > $high} {
    fail [format "the outline is %.2f:1, outside %s:1 to %s:1" $aspect $low $high]
  }
  puts [format "outline %.2f x %.2f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]

  # The die-area goal stands in the top's sign-off limits.
  lassign [dict get $target area_goal] limits_path figure
  set area_limit ""
  if {[file exists $limits_path]} {
    set file [open $limits_path]
    set in_goal 0
    foreach line [split [read $file] \n] {
      if {[string match {\[*} [string trim $line]]} {
        set in_goal 0
      } elseif {[regexp "^\\s*figure\\s*=\\s*\"$figure\"" $line]} {
        set in_goal 1
      } elseif {$in_goal && [regexp {^\s*max\s*=\s*([0-9_.]+)} $line -> value]} {
        set area_limit [string map {_ {}} $value]
      }
    }
    close $file
  }
  if {$area_limit eq ""} {
    puts "FAIL: no $figure goal in $limits_path"
    exit 1
  }
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  if {$die_area > $area_limit} {
    fail [format "the die is %.0f um2, over the %s um2 goal" $die_area $area_limit]
  }
  puts [format "die area %.0f um2, goal at most %s um2" $die_area $area_limit]

  set lanes    [dict get $target lanes]
  set transmit [dict get $target transmit]
  foreach name [concat $lanes $transmit] {
    if {[$block findInst $name] eq "NULL"} {
      puts "FAIL: no partition $name"
      exit 1
    }
  }
  foreach inst $partitions {
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], not R0"
    }
    if {![$inst isFixed]} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }

  # Lanes stand west to east on one row above the port strip, at one pitch,
  # with plain channels between them.
  set lanes_bottom [[[$block findInst [lindex $lanes 0]] getBBox] yMin]
  set lanes_top    [[[$block findInst [lindex $lanes 0]] getBBox] yMax]
  if {$lanes_bottom <= [$core yMin]} {
    fail "[lindex $lanes 0] leaves no port strip above the south edge"
  }
  set west_neighbour ""
  set pitch ""
  foreach name $lanes {
    set box [[$block findInst $name] getBBox]
    if {[$box yMin] != $lanes_bottom} {
      fail "$name stands at y = [um [$box yMin]] um, not on the lanes' row at [um $lanes_bottom] um"
    }
    set lanes_top [expr {max($lanes_top, [$box yMax])}]
    if {$west_neighbour ne ""} {
      set west_box [[$block findInst $west_neighbour] getBBox]
      set channel [um [expr {[$box xMin] - [$west_box xMax]}]]
      set step    [expr {[$box xMin] - [$west_box xMin]}]
      if {$channel < 0} {
        fail "$name is not east of $west_neighbour"
      } elseif {$channel > [dict get $target channel]} {
        fail "the channel between $west_neighbour and $name is $channel um, wider than [dict get $target channel] um"
      }
      if {$pitch eq ""} {
        set pitch $step
      } elseif {$step != $pitch} {
        fail "$name stands [um $step] um east of $west_neighbour, off the [um $pitch] um lane pitch"
      }
      puts [format "channel %-7s to %-7s %6.2f um, pitch %.3f um" $west_neighbour $name $channel [um $step]]
    }
    set west_neighbour $name
  }

  # The transmit partition stands on the north edge, centred over the row
  # of lanes to within one step of the pin grid.
  set transmit_box [[$block findInst $transmit] getBBox]
  if {[$transmit_box yMax] != [$die yMax]} {
    fail "$transmit ends at y = [um [$transmit_box yMax]] um, not on the north edge"
  }
  set row_west [[[$block findInst [lindex $lanes 0]] getBBox] xMin]
  set row_east [[[$block findInst [lindex $lanes end]] getBBox] xMax]
  set offset [expr {([um [$transmit_box xMin]] + [um [$transmit_box xMax]] - [um $row_west] - [um $row_east]) / 2}]
  if {abs($offset) > [dict get $target pin_grid] + 1e-6} {
    fail [format "%s is centred %.3f um from the middle of the lanes, more than %s um" \
      $transmit $offset [dict get $target pin_grid]]
  }
  puts [format "%s x = %.3f to %.3f um over lanes at %.3f to %.3f um, centred within %.3f um" \
    $transmit [um [$transmit_box xMin]] [um [$transmit_box xMax]] [um $row_west] [um $row_east] $offset]

  # Each link's transmit and acknowledgment pins on the transmit partition
  # lie over its own lane, so that the buses cross the lane straight down
  # on the top layer.
  set link_xs {}
  foreach iterm [[$block findInst $transmit] getITerms] {
    set link [pin_link [[$iterm getMTerm] getName]]
    if {$link ne ""} {
      set box [$iterm getBBox]
      dict lappend link_xs $link [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  foreach name $lanes link {0 1 2 3} {
    if {![dict exists $link_xs $link]} {
      fail "$transmit has no link $link pins"
      continue
    }
    set xs [dict get $link_xs $link]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set box  [[$block findInst $name] getBBox]
    if {$west < [um [$box xMin]] || $east > [um [$box xMax]]} {
      fail "$transmit link $link pins span x = $west to $east um, beyond $name at [um [$box xMin]] to [um [$box xMax]] um"
    }
    puts [format "%s link %d %4d pins  x = %7.3f to %7.3f um, over %s at %7.3f to %7.3f um" \
      $transmit $link [llength $xs] $west $east $name [um [$box xMin]] [um [$box xMax]]]
  }

  # The gap between the lanes and the transmit partition is the spine. It
  # counts as a plain channel, held to the channel limit, only when it
  # holds no top registers.
  set spine [um [expr {[$transmit_box yMin] - $lanes_top}]]
  set spine_registers 0
  foreach inst [$block getInsts] {
    set y [lindex [$inst getLocation] 1]
    if {[string match {SDF*} [[$inst getMaster] getName]] && $y >= $lanes_top && $y < [$transmit_box yMin]} {
      incr spine_registers
    }
  }
  if {$spine < 0} {
    fail "$transmit overlaps the lanes"
  } elseif {$spine_registers == 0 && $spine > [dict get $target channel]} {
    fail "the $spine um gap between the lanes and $transmit holds no top registers, so it is a plain channel wider than [dict get $target channel] um"
  }
  puts [format "spine %.2f um between the lanes and %s, %d top registers" $spine $transmit $spine_registers]
}

# ===========================================================================
# Lanes under efe_tx
# ===========================================================================

# Lanes in the transmit partition's own x, from the lane's die width, the
# lane pitch and the centring of the partition over the four lanes. The
# lane's acknowledgment pins come from the same database.
if {$level eq "efe_tx"} {
  if {![file exists $lane_database]} {
    puts "FAIL: no lane outline in $lane_database"
    exit 1
  }
  set lane [odb::dbDatabase_create]
  odb::read_db $lane $lane_database
  set lane_block [[$lane getChip] getBlock]
  set lane_width [um [[$lane_block getDieArea] dx]]
  set lane_acks {}
  foreach bterm [$lane_block getBTerms] {
    if {[regexp {^(ack|peer)_} [$bterm getName]] && [llength [$bterm getBPins]]} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend lane_acks [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  odb::dbDatabase_destroy $lane
  if {![llength $lane_acks]} {
    puts "FAIL: no placed acknowledgment pins in $lane_database"
    exit 1
  }

  set lane_pitch [snap_up [expr {$lane_width + [dict get $target lane_channel]}] [dict get $target lane_grid]]
  set row_width  [expr {3 * $lane_pitch + $lane_width}]
  set width      [um [$die dx]]
  set transmit_x [snap_down [expr {($row_width - $width) / 2}] [dict get $target pin_grid]]
  puts [format "lane width %.3f um, pitch %.3f um, row %.3f um, efe_tx %.3f um wide at x = %.3f um in the top" \
    $lane_width $lane_pitch $row_width $width $transmit_x]

  set lane_spans {}
  set lane_ack_spans {}
  foreach link {0 1 2 3} {
    set lane_west [expr {$link * $lane_pitch - $transmit_x}]
    set west [expr {max(0.0, $lane_west)}]
    set east [expr {min($width, $lane_west + $lane_width)}]
    if {$east <= $west} {
      fail [format "lane %d lies outside efe_tx, at x = %.3f to %.3f um" $link $lane_west [expr {$lane_west + $lane_width}]]
    }
    lappend lane_spans [list $west $east]
    lappend lane_ack_spans [list [expr {$lane_west + [tcl::mathfunc::min {*}$lane_acks]}] \
                                 [expr {$lane_west + [tcl::mathfunc::max {*}$lane_acks]}]]
    puts [format "lane %d under x = %7.3f to %7.3f um, acknowledgment pins at %7.3f to %7.3f um" \
      $link $west $east {*}[lindex $lane_ack_spans end]]
  }
}

# ===========================================================================
# Columns
# ===========================================================================

# Edge of a macro that holds its signal pins.
proc pin_edge {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      break
    }
  }
  if {[$pin xMin] == [$box xMin]} { return west }
  if {[$pin xMax] == [$box xMax]} { return east }
  if {[$pin yMin] == [$box yMin]} { return south }
  return north
}

# Centre x in um of every placed cell on a macro's signal nets, leaving out
# its clocks
proc logic_xs {inst} {
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match -nocase *clk [[$iterm getMTerm] getName]]
        || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced] && ![[$cell getMaster] isBlock]} {
        set box [$cell getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return $xs
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Link whose transmit flit port a table's read data reaches within a few
# register stages, or an empty string. Buffers and inverters do not count
# as stages, because placement adds them.
proc table_link {inst} {
  set visited [dict create]
  set front [list [[$inst findITerm {rd_out[0]}] getNet]]
  for {set stage 0} {$stage < 6 && [llength $front]} {incr stage} {
    set next {}
    while {[llength $front]} {
      set front [lassign $front net]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^tx(\d)_flit} [$bterm getName] -> link]} {
          return $link
        }
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        set repeater [regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && $repeater} {
            lappend front [$output getNet]
          } elseif {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return ""
}

# Ingress port whose data word a flow table's read address comes from, or
# an empty string
proc flow_port {inst} {
  set visited [dict create]
  set front [list [[$inst findITerm {raddr_in[0]}] getNet]]
  for {set stage 0} {$stage < 10 && [llength $front]} {incr stage} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^in(\d)_data} [$bterm getName] -> port]} {
          return $port
        }
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && ![string match {*CLK*} [[$input getMTerm] getName]]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return ""
}

# efe_tx stands in nine columns, west to east: link 0, the tables of links
# 0 and 1 back to back, link 1, the shared column, link 2, the tables of
# links 2 and 3 back to back, link 3. The outer link columns run from the
# core's edges to their tables and the inner ones are as wide, from their
# tables inward. The shared column takes the rest.
set columns     [dict create]
set table_spans [dict create]
set table_faces [dict create]
set paired      0
if {$level eq "efe_tx"} {
  set outstanding [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set link [table_link $inst]
    if {$link eq "" || $link > 3} {
      fail "[$inst getName] reaches no transmit flit port"
    } elseif {[dict exists $outstanding $link]} {
      fail "[$inst getName] is a second table of link $link"
    } else {
      dict set outstanding $link $inst
    }
  }
  if {[lsort [dict keys $outstanding]] ne {0 1 2 3}} {
    fail "outstanding tables found for links [lsort [dict keys $outstanding]], not 0 to 3, so the link columns are unknown"
  }
}

if {$level eq "efe_tx" && [lsort [dict keys $outstanding]] eq {0 1 2 3}} {
  foreach link {0 1 2 3} {
    set inst [dict get $outstanding $link]
    set box  [$inst getBBox]
    dict set table_spans $link [list [um [$box xMin]] [um [$box xMax]]]
    dict set table_faces $link [pin_edge $inst]
    puts [format "table of link %d: %s, pins %s" $link [$inst getName] [dict get $table_faces $link]]
  }

  # Tables back to back in pairs, facing out into their links' columns
  set paired 1
  foreach {west_link east_link} {0 1 2 3} {
    set joint_west [lindex [dict get $table_spans $west_link] 1]
    set joint_east [lindex [dict get $table_spans $east_link] 0]
    if {abs($joint_east - $joint_west) > 1e-6} {
      fail [format "the tables of links %d and %d are not back to back: one ends at x = %.3f um, the next begins at %.3f um" \
        $west_link $east_link $joint_west $joint_east]
      set paired 0
    }
    foreach link [list $west_link $east_link] facing {west east} {
      if {[dict get $table_faces $link] ne $facing} {
        fail "the table of link $link faces [dict get $table_faces $link], not $facing into its link's column"
        set paired 0
      }
    }
  }
  if {[lindex [dict get $table_spans 1] 1] > [lindex [dict get $table_spans 2] 0]} {
    fail "the tables of links 0 and 1 are not west of those of links 2 and 3"
    set paired 0
  }
  if {!$paired} {
    fail "the link columns are unknown, because the tables do not stand in two back-to-back pairs"
  }
}

if {$paired} {
  set core_west  [um [$core xMin]]
  set core_east  [um [$core xMax]]
  set west_width [expr {[lindex [dict get $table_spans 0] 0] - $core_west}]
  set east_width [expr {$core_east - [lindex [dict get $table_spans 3] 1]}]
  dict set columns link0  [list $core_west [lindex [dict get $table_spans 0] 0]]
  dict set columns table0 [dict get $table_spans 0]
  dict set columns table1 [dict get $table_spans 1]
  dict set columns link1  [list [lindex [dict get $table_spans 1] 1] [expr {[lindex [dict get $table_spans 1] 1] + $west_width}]]
  dict set columns link2  [list [expr {[lindex [dict get $table_spans 2] 0] - $east_width}] [lindex [dict get $table_spans 2] 0]]
  dict set columns table2 [dict get $table_spans 2]
  dict set columns table3 [dict get $table_spans 3]
  dict set columns link3  [list [lindex [dict get $table_spans 3] 1] $core_east]
  dict set columns shared [list [lindex [dict get $columns link1] 1] [lindex [dict get $columns link2] 0]]
  foreach name {link0 table0 table1 link1 shared link2 table2 table3 link3} {
    lassign [dict get $columns $name] west east
    if {$east <= $west} {
      fail [format "column %s has no width, at x = %.3f to %.3f um" $name $west $east]
    }
    puts [format "column %-6s x = %8.3f to %8.3f um, %7.3f um wide" $name $west $east [expr {$east - $west}]]
  }

  # Each link column over its own lane
  foreach link {0 1 2 3} {
    lassign [dict get $columns link$link] west east
    lassign [lindex $lane_spans $link] lane_west lane_east
    if {$west < $lane_west - 1e-6 || $east > $lane_east + 1e-6} {
      fail [format "link %d's column at x = %.3f to %.3f um is not over lane %d at %.3f to %.3f um" \
        $link $west $east $link $lane_west $lane_east]
    }
  }
}

# ===========================================================================
# Pins
# ===========================================================================

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box xMax] == [$die xMax]} { return east }
      if {[$box xMin] == [$die xMin]} { return west }
      return inside
    }
  }
  return unplaced
}

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc expected_side {target name} {
  foreach side {north south east west} {
    if {![dict exists $target $side]} {
      continue
    }
    foreach pattern [dict get $target $side] {
      if {$pattern ne "*" && [string match $pattern $name]} {
        return $side
      }
    }
  }
  foreach side {north south east west} {
    if {[dict exists $target $side] && "*" in [dict get $target $side]} {
      return $side
    }
  }
  return none
}

set group_xs {}
set side_counts {}
set link_xs {}
set ack_xs {}
set east_ys {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set expected [expected_side $target $name]
  dict incr side_counts $side
  if {$expected eq "none"} {
    fail "$name has no edge in the targets"
  } elseif {$side ne $expected} {
    fail "$name is on the $side edge, not the $expected edge"
  }
  set layer_wanted ""
  if {[dict exists $target layers]} {
    foreach {pattern layer} [dict get $target layers] {
      if {[string match $pattern $name]} {
        set layer_wanted $layer
        break
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]} {
        fail "$name is above [dict get $target top_layer]"
      }
      if {$layer_wanted ne "" && [$layer getName] ne $layer_wanted} {
        fail "$name is on [$layer getName], not $layer_wanted"
      }
    }
  }

  # Each link's pins lie in its own column, on its table's pin side, so
  # that no link bus crosses a table.
  if {$level eq "efe_tx" && [set link [pin_link $name]] ne ""} {
    set x [pin_x $bterm]
    dict lappend link_xs $link $x
    if {[regexp {^(ack|peer)} $name]} {
      dict lappend ack_xs $link $x
    }
    if {[dict exists $columns link$link]} {
      lassign [dict get $columns link$link] west east
      if {$x < $west - 1e-6 || $x > $east + 1e-6} {
        fail [format "%s at x = %.3f um lies outside link %d's column at %.3f to %.3f um" $name $x $link $west $east]
      }
      lassign [dict get $table_spans $link] table_west table_east
      set facing [dict get $table_faces $link]
      if {($facing eq "west" && $x > $table_west) || ($facing eq "east" && $x < $table_east)} {
        fail [format "%s at x = %.3f um lies on the far side of link %d's table, which faces %s from x = %.3f um" \
          $name $x $link $facing [expr {$facing eq "west" ? $table_west : $table_east}]]
      }
    }
  }

  # Clock, reset and counters leave from the shared column.
  if {[dict exists $target shared] && [matches_any [dict get $target shared] $name] && [dict exists $columns shared]} {
    set x [pin_x $bterm]
    lassign [dict get $columns shared] west east
    if {$x < $west - 1e-6 || $x > $east + 1e-6} {
      fail [format "%s at x = %.3f um lies outside the shared column at %.3f to %.3f um" $name $x $west $east]
    }
    if {$name in {clk rst_n}} {
      puts [format "%-5s on the %s edge at x = %.3f um, %.3f um from the middle of the shared column" \
        $name $side $x [expr {$x - ($west + $east) / 2}]]
    }
  }
  if {$level eq "efe_tx" && $expected eq "east"} {
    dict lappend east_ys [expr {[string match scan_* $name] ? "scan" : "ingress"}] [pin_y $bterm]
  }

  # The north pins of the top enter east of the transmit partition, where
  # the top owns every layer.
  if {[dict exists $target transmit] && $expected eq "north"} {
    set x [pin_x $bterm]
    if {$x < [um [$transmit_box xMax]]} {
      fail [format "%s at x = %.3f um is not east of %s, which ends at %.3f um" \
        $name $x [dict get $target transmit] [um [$transmit_box xMax]]]
    }
    dict lappend group_xs north $x
  }

  # South pins of the top by port group, in the link controller's order
  if {[dict exists $target order] && $side eq "south"} {
    foreach group [dict get $target order] {
      if {[string match ${group}_* $name]} {
        dict lappend group_xs $group [pin_x $bterm]
      }
    }
  }
}
puts "pins by edge: [join [lmap {side count} $side_counts {list $count $side}] {, }]"

if {$level eq "efe_tx"} {
  dict for {link xs} $link_xs {
    puts [format "link %d %4d pins  x = %7.3f to %7.3f um" $link [llength $xs] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }

  # Scan enters north of the ingress words.
  if {![dict exists $east_ys scan] || ![dict exists $east_ys ingress]} {
    fail "no scan or no ingress pins on the east edge"
  } else {
    set scan_south    [tcl::mathfunc::min {*}[dict get $east_ys scan]]
    set ingress_north [tcl::mathfunc::max {*}[dict get $east_ys ingress]]
    if {$scan_south <= $ingress_north} {
      fail [format "scan pins begin at y = %.3f um, not north of the ingress pins, which end at y = %.3f um" \
        $scan_south $ingress_north]
    }
    puts [format "east edge: ingress pins up to y = %.3f um, scan pins from y = %.3f um" $ingress_north $scan_south]
  }

  # A link's acknowledgment pins stand over the lane's own, moved only as
  # far as its column's end forces them. The lane's pins sit in the middle
  # of its north edge, so the jog is largest at the outer lanes.
  foreach link {0 1 2 3} {
    if {![dict exists $ack_xs $link]} {
      fail "link $link has no acknowledgment pins"
      continue
    }
    if {![dict exists $columns link$link]} {
      continue
    }
    set xs [dict get $ack_xs $link]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    lassign [lindex $lane_ack_spans $link] under_west under_east
    lassign [dict get $columns link$link] column_west column_east
    set forced [expr {max(0.0, $column_west - $under_west) - max(0.0, $under_east - $column_east)}]
    set jog    [expr {($west + $east - $under_west - $under_east) / 2}]
    # The pins keep off the M5 supply straps, whose pair with its gap and a
    # track at each side takes about 0.4 um, so a group may stand that far
    # from an even spread over the lane's own.
    if {abs($jog - $forced) > [dict get $target ack_slack]} {
      fail [format "link %d's acknowledgment pins at x = %.3f to %.3f um jog %.3f um from lane %d's, where its column forces %.3f um" \
        $link $west $east $jog $link $forced]
    }
    puts [format "link %d acknowledgments x = %7.3f to %7.3f um, lane's at %7.3f to %7.3f um, jog %6.3f um (column forces %6.3f)" \
      $link $west $east $under_west $under_east $jog $forced]
  }
}
if {[dict exists $group_xs north]} {
  set xs [dict get $group_xs north]
  puts [format "north pins %4d  x = %7.3f to %7.3f um, %s ends at %.3f um" [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [dict get $target transmit] [um [$transmit_box xMax]]]
}

# Groups follow each other west to east without overlap, and each link's
# pins lie under its own lane.
if {[dict exists $target order]} {
  set east_end ""
  foreach group [dict get $target order] {
    if {![dict exists $group_xs $group]} {
      fail "no $group pins on the south edge"
      continue
    }
    set xs [dict get $group_xs $group]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    if {$east_end ne "" && $west <= $east_end} {
      fail "$group pins begin at x = $west um, west of the $east_group pins, which end at $east_end um"
    }
    if {[regexp {^link(\d)_} $group -> link]} {
      set lane_name [lindex [dict get $target lanes] $link]
      set lane_box  [[$block findInst $lane_name] getBBox]
      if {$west < [um [$lane_box xMin]] || $east > [um [$lane_box xMax]]} {
        fail "$group pins span x = $west to $east um, beyond $lane_name at [um [$lane_box xMin]] to [um [$lane_box xMax]] um"
      }
    }
    puts [format "%-10s %4d pins  x = %6.2f to %6.2f um" $group [llength $xs] $west $east]
    if {$east_end eq "" || $east > $east_end} {
      set east_end   $east
      set east_group $group
    }
  }
}

# ===========================================================================
# Macros
# ===========================================================================

set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set west_first {}
foreach inst $macros {
  lappend west_first [list [[$inst getBBox] xMin] $inst]
}
foreach entry [lsort -integer -index 0 $west_first] {
  set inst   [lindex $entry 1]
  set name   [$inst getName]
  set box    [$inst getBBox]
  set master [[$inst getMaster] getName]
  set edge   [pin_edge $inst]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]

  # Every RAM stands upright. Turned by 90 degrees, its M4 pins lie along
  # M4's preferred direction, and the router finds no access to some.
  if {[$inst getOrient] ni $upright} {
    fail "$name is [$inst getOrient], not upright (R0, MY, MX or R180)"
  }
  puts [format "%-48s %-18s %-4s x = %7.3f to %7.3f um, y = %6.3f to %6.3f um, pins %s" \
    $name $master [$inst getOrient] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $edge]

  if {$level eq "efe_lane"} {
    set facing [expr {$middle < $centre ? "east" : "west"}]
    if {$edge ne $facing} {
      fail "$name has its pins on the $edge side, away from the lane's logic"
    }
  } elseif {$level eq "efe_tx" && $master ne "fakeram_256x128"} {
    set xs [logic_xs $inst]
    if {[llength $xs]} {
      set logic  [mean $xs]
      set facing [expr {$logic < [um $middle] ? "west" : "east"}]
      if {$edge ne $facing} {
        fail [format "%s has its pins on the %s side, away from its logic at x = %.2f um" $name $edge $logic]
      }
    }
  }

  # An outstanding table's logic is centred in its link's column. Cells
  # beyond the table's back edge are counted, because each of their nets
  # crosses the table pair.
  if {$level eq "efe_tx" && $master eq "fakeram_256x128" && [dict size $columns]} {
    set link ""
    dict for {candidate table} $outstanding {
      if {$table eq $inst} {
        set link $candidate
      }
    }
    set xs [logic_xs $inst]
    if {$link ne "" && [llength $xs]} {
      set logic [mean $xs]
      lassign [dict get $columns link$link] west east
      set back [expr {$edge eq "west" ? [um [$box xMax]] : [um [$box xMin]]}]
      set beyond 0
      foreach x $xs {
        if {($edge eq "west" && $x > $back) || ($edge eq "east" && $x < $back)} {
          incr beyond
        }
      }
      if {$logic < $west || $logic > $east} {
        fail [format "%s has its logic centred at x = %.2f um, outside link %d's column at %.3f to %.3f um (%d of %d cells beyond its back edge)" \
          $name $logic $link $west $east $beyond [llength $xs]]
      }
      puts [format "%s holds link %d, logic centred at x = %.2f um, %d of %d cells beyond its back edge" \
        $name $link $logic $beyond [llength $xs]]
    }
  }

  # Keep-outs: no row within a micron of the macro, and a soft blockage
  # along its pin edge.
  set margin [expr {[$tech getDbUnitsPerMicron] * 1.0}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $margin && [$row_box xMin] < [$box xMax] + $margin
        && [$row_box yMax] > [$box yMin] - $margin && [$row_box yMin] < [$box yMax] + $margin} {
      fail "$name has row [$row getName] inside its halo"
      break
    }
  }
  set guarded 0
  foreach blockage [$block getBlockages] {
    set region [$blockage getBBox]
    if {![$blockage isSoft]} {
      continue
    }
    switch $edge {
      west  { set near [expr {abs([$region xMax] - [$box xMin]) <= 2 * $margin}] }
      east  { set near [expr {abs([$region xMin] - [$box xMax]) <= 2 * $margin}] }
      south { set near [expr {abs([$region yMax] - [$box yMin]) <= 2 * $margin}] }
      north { set near [expr {abs([$region yMin] - [$box yMax]) <= 2 * $margin}] }
    }
    if {$near} {
      set guarded 1
    }
  }
  if {!$guarded} {
    fail "$name has no keep-out along its $edge pin edge"
  }
}

# Both flow tables stand in the shared column against the north edge, the
# table of ingress port 0 at its west side facing east and that of port 1
# at its east side facing west, with the lookup between them.
if {$level eq "efe_tx"} {
  set flow_tables [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      continue
    }
    set port [flow_port $inst]
    if {$port eq ""} {
      fail "[$inst getName] reads its address from no ingress data port"
    } elseif {[dict exists $flow_tables $port]} {
      fail "[$inst getName] is a second flow table of ingress port $port"
    } else {
      dict set flow_tables $port $inst
    }
  }
  if {[lsort [dict keys $flow_tables]] ne {0 1}} {
    fail "flow tables found for ingress ports [lsort [dict keys $flow_tables]], not 0 and 1"
  } else {
    foreach port {0 1} facing {east west} {
      set inst [dict get $flow_tables $port]
      set name [$inst getName]
      set box  [$inst getBBox]
      if {[pin_edge $inst] ne $facing} {
        fail "the flow table of ingress port $port faces [pin_edge $inst], not $facing"
      }
      if {[dict exists $columns shared]} {
        lassign [dict get $columns shared] west east
        if {[um [$box xMin]] < $west - 1e-6 || [um [$box xMax]] > $east + 1e-6} {
          fail [format "%s spans x = %.3f to %.3f um, outside the shared column at %.3f to %.3f um" \
            $name [um [$box xMin]] [um [$box xMax]] $west $east]
        }
      }
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] && [$row_box yMin] >= [$box yMax]} {
          fail "$name has row [$row getName] between it and the north edge"
          break
        }
      }
      puts [format "flow table of ingress port %d: %s, x = %.3f to %.3f um, pins %s" \
        $port $name [um [$box xMin]] [um [$box xMax]] [pin_edge $inst]]
    }
    if {[[[dict get $flow_tables 0] getBBox] xMax] > [[[dict get $flow_tables 1] getBBox] xMin]} {
      fail "the flow table of ingress port 0 is not west of that of port 1"
    }
  }
}

# ===========================================================================
# Scan
# ===========================================================================

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {SDF*} $master]} {
    dict set flops [$inst getName] 0
  } elseif {[string match {*DFF*} $master]} {
    fail "[$inst getName] is a plain flop ($master)"
  }
}

# The flop whose SI a net reaches, past buffers and inverters.
proc next_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return NULL
}

proc reaches_port {net port} {
  set front [list $net]
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return 0
}

set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in(\[\d+\])?$} [$bterm getName]]} {
    lappend scan_ins [$bterm getName]
  }
}
set scan_ins [lsort -dictionary $scan_ins]
if {[llength $scan_ins] != [dict get $target chains]} {
  fail "[llength $scan_ins] scan inputs, not [dict get $target chains] chains"
}

set lengths {}
if {![dict exists $target through]} {
  foreach scan_in $scan_ins {
    set scan_out [string map {scan_in scan_out} $scan_in]
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    while {[set flop [next_flop $net]] ne "NULL"} {
      if {[dict get $flops [$flop getName]]} {
        fail "[$flop getName] is in a chain twice"
        break
      }
      dict set flops [$flop getName] 1
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {![reaches_port $net $scan_out]} {
      fail "the chain from $scan_in does not end on $scan_out"
    }
    lappend lengths $length
    puts "chain $scan_in: $length flops"
  }
}

# ===========================================================================
# Scan through partitions
# ===========================================================================

# Scan loads that a net reaches past buffers and inverters, each as
# {flop SI}, {partition scan input} or {port scan_out}. Top scan nets cross
# the die and carry long repeater chains, so the search has no depth limit.
proc scan_loads {net} {
  set loads {}
  set visited [dict create]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend loads [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock] && [string match scan_in* $pin]} {
          lappend loads [list partition $iterm]
        } elseif {$pin eq "SI"} {
          lappend loads [list flop $iterm]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $loads
}

# Flops on a partition's chain, as its flow wrote them with its views
proc partition_chain {inst pin} {
  set partition [[$inst getMaster] getName]
  set path [file join $::partition_build $partition abstract ${partition}_chains.txt]
  if {![file exists $path]} {
    fail "no chain lengths for $partition in $path"
    return 0
  }
  set file [open $path]
  set chains [read $file]
  close $file
  if {![dict exists $chains $pin]} {
    fail "$path has no chain for $pin"
    return 0
  }
  set length [dict get $chains $pin]
  if {$length < 1} {
    fail "$path gives $pin a chain of $length flops"
  }
  return $length
}

# Each chain runs from its scan_in pin through top registers and partition
# chains to its scan_out pin. A partition chain counts the length in its
# file.
set partition_lengths {}
set top_lengths {}
set chained_pins [dict create]
if {[dict exists $target through]} {
  puts [format "%-12s %6s  %-16s %16s %14s" chain flops partition "partition flops" "top registers"]
  foreach scan_in $scan_ins through [lrange [dict get $target through] 0 [llength $scan_ins]-1] {
    set scan_out [string map {scan_in scan_out} $scan_in]
    set net [[$block findBTerm $scan_in] getNet]
    set in_partitions 0
    set in_top 0
    set passed {}
    while {1} {
      if {$net eq "NULL"} {
        fail "the chain from $scan_in stops at an unconnected pin"
        break
      }
      set loads [scan_loads $net]
      if {[llength $loads] == 0} {
        fail "the chain from $scan_in stops at net [$net getName]"
        break
      }
      if {[llength $loads] > 1} {
        fail "the chain from $scan_in forks at net [$net getName] to [llength $loads] scan inputs"
        break
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        if {[$load getName] ne $scan_out} {
          fail "the chain from $scan_in ends on [$load getName], not $scan_out"
        }
        break
      }
      set inst [$load getInst]
      if {$kind eq "partition"} {
        set pin [[$load getMTerm] getName]
        if {[dict exists $chained_pins [$inst getName]/$pin]} {
          fail "[$inst getName]/$pin is in a chain twice"
          break
        }
        dict set chained_pins [$inst getName]/$pin 1
        lappend passed [$inst getName]/$pin
        incr in_partitions [partition_chain $inst $pin]
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      } else {
        if {[dict get $flops [$inst getName]]} {
          fail "[$inst getName] is in a chain twice"
          break
        }
        dict set flops [$inst getName] 1
        incr in_top
        set net [[$inst findITerm QN] getNet]
      }
    }
    if {[join $passed] ne $through} {
      set names [expr {[llength $passed] ? [join $passed] : "no partition"}]
      fail "the chain from $scan_in passes through $names, not [expr {[llength $through] ? $through : {the top alone}}]"
    }
    lappend partition_lengths $in_partitions
    lappend top_lengths $in_top
    lappend lengths [expr {$in_partitions + $in_top}]
    puts [format "%-12s %6d  %-16s %16d %14d" $scan_in [lindex $lengths end] \
      [expr {[llength $passed] ? [join $passed] : "none"}] $in_partitions $in_top]
  }
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_in* $pin] && ![dict exists $chained_pins [$inst getName]/$pin]} {
        fail "[$inst getName]/$pin is in no chain"
      }
    }
  }
}

dict for {name chained} $flops {
  if {!$chained} {
    fail "$name is in no chain"
    break
  }
}

# ===========================================================================
# Chain balance
# ===========================================================================

if {![dict exists $target through]} {
  if {[llength $lengths] > 1 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains are unbalanced: $lengths"
  }
} elseif {[llength $lengths] == [llength $scan_ins]} {

  # The top can lengthen a chain with its own registers but never shorten
  # a partition's. Its registers fill the chains up to one common level,
  # the lowest that takes them all, so only chains whose partition share is
  # at most that level can be balanced. The others keep their partition's
  # length.
  set registers [tcl::mathop::+ 0 {*}$top_lengths]
  set fill 0
  while {[tcl::mathop::+ 0 {*}[lmap share $partition_lengths {expr {max(0, $fill - $share)}}]] < $registers} {
    incr fill
  }
  set open_chains {}
  set open_lengths {}
  set held_lengths {}
  foreach scan_in $scan_ins length $lengths share $partition_lengths {
    if {$share <= $fill} {
      lappend open_chains $scan_in
      lappend open_lengths $length
    } else {
      lappend held_lengths $share
    }
  }
  set limit [dict get $target balance]
  puts "balance: $registers top registers fill the chains up to $fill flops"
  puts "balance: possible among chains with at most $fill partition flops ([join $open_chains])"
  if {[llength $held_lengths]} {
    puts "balance: not possible for partition chains of [tcl::mathfunc::min {*}$held_lengths] to [tcl::mathfunc::max {*}$held_lengths] flops, which the top cannot shorten"
  }

  if {[llength $open_lengths] > 1} {
    set longest  [tcl::mathfunc::max {*}$open_lengths]
    set shortest [tcl::mathfunc::min {*}$open_lengths]
    if {100.0 * ($longest - $shortest) > $limit * $longest} {
      fail "the chains that can be balanced differ by more than $limit%, $shortest to $longest flops"
    }
  }

  # No chain may be longer than the partitions force by more than the limit.
  set least [tcl::mathfunc::max $fill {*}$partition_lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {100.0 * ($longest - $least) > $limit * $least} {
    fail "the longest chain has $longest flops, more than $limit% above the $least that the partitions force"
  }
  puts "balance: longest chain $longest flops, $least forced by the partitions"
}

# ===========================================================================
# Routing layers
# ===========================================================================

set top [$tech findLayer [dict get $target top_layer]]
if {[$block getMaxRoutingLayer] != [$top getRoutingLevel]} {
  fail "the routing limit is level [$block getMaxRoutingLayer], not [dict get $target top_layer]"
}

# The top's supplies reach up to its mesh, and its supply pins are on the
# mesh's upper layer.
set power_top $top
if {[dict exists $target mesh]} {
  set power_top [$tech findLayer [lindex [dict get $target mesh] end]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > [$power_top getRoutingLevel]} {
        fail "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set on_top 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $power_top} {
          set on_top 1
        }
      }
    }
  }
  if {!$on_top} {
    fail "$supply has no pin on [$power_top getName]"
  }
}

# Mesh straps of each supply
if {[dict exists $target mesh]} {
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set counts {}
    foreach layer [dict get $target mesh] {
      set straps 0
      if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
              incr straps
            }
          }
        }
      }
      if {!$straps} {
        fail "$supply has no straps on $layer"
      }
      lappend counts "$straps on $layer"
    }
    puts "$supply mesh: [join $counts {, }]"
  }
}

# The top crosses a partition on its top layer only, so every lower layer
# is blocked over each partition, inset at the edges by the pin depth.
set edge_allowance [expr {[$tech getDbUnitsPerMicron] * 1.0}]
foreach inst $partitions {
  set box [$inst getBBox]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$top getRoutingLevel]} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set region [$obstruction getBBox]
      if {[$region getTechLayer] eq $layer
          && [$region xMin] <= [$box xMin] + $edge_allowance && [$region xMax] >= [$box xMax] - $edge_allowance
          && [$region yMin] <= [$box yMin] + $edge_allowance && [$region yMax] >= [$box yMax] - $edge_allowance} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "[$inst getName] is open to top routing on [$layer getName]"
    }
  }
}


# The top keeps its top layer free over every partition.
foreach inst $partitions {
  set box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set region [$obstruction getBBox]
    if {[$region getTechLayer] eq $top
        && [$region xMax] > [$box xMin] && [$region xMin] < [$box xMax]
        && [$region yMax] > [$box yMin] && [$region yMin] < [$box yMax]} {
      fail "[$inst getName] has an obstruction on [$top getName], which the top keeps for crossing it"
      break
    }
  }
}
if {[llength $partitions]} {
  puts "[llength $partitions] partitions blocked below [$top getName] and open on it"
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"
