# ===========================================================================
# shares.tcl : hold buffer and SLVT shares, utilization and channels
# ===========================================================================

# Run in openroad with LEVEL and SHARE_DBS set, the latter as pairs of a
# level and its database. At the top each partition instance counts with
# its own level's database, and the shares are judged flat.
set level $::env(LEVEL)
set databases [dict create {*}$::env(SHARE_DBS)]

set hold_limit   [dict get {efe_lane 8.0 efe_tx 8.0 marietta_efe 10.0} $level]
set slvt_limit   25.0
set partitions   {efe_lane efe_tx}
set hold_names   hold*
set hold_masters HB*

# The floorplan check's band about the 52% target, and the widest plain
# channel between lanes
set utilization_band {47.0 58.0}
set channel_limit    12.0
set lanes            {u_lane0 u_lane1 u_lane2 u_lane3}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# ===========================================================================
# Counting
# ===========================================================================

# Cells, area and hold buffers of one database, its partition instances
# by level, its utilization and, at the top, the lanes' boxes. Shares
# leave out macros and cells without a signal pin (taps, fill, decap). A
# hold buffer is named by the repair or is one of the delay cells that
# only hold repair may use, and each is counted once. Utilization counts
# cells, taps and macros over the core, as sign-off does.
proc count_cells {file} {
  if {![file exists $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]

  set counts [dict create cells 0 area 0.0 named 0 mastered 0 holds 0 hold_area 0.0 slvt 0 \
                placed_area 0.0 partitions {} lanes {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master getName] in $::partitions} {
      dict lappend counts partitions [$master getName]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      dict set counts placed_area [expr {[dict get $counts placed_area] + $area}]
    }
    if {[$master isBlock]} {
      if {[$inst getName] in $::lanes} {
        set box [$inst getBBox]
        dict lappend counts lanes [list [$inst getName] [expr {double([$box xMin]) / $units}] \
                                     [expr {double([$box xMax]) / $units}]]
      }
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    set named [string match $::hold_names [$inst getName]]
    set mastered [string match $::hold_masters [$master getName]]
    dict incr counts named $named
    dict incr counts mastered $mastered
    if {$named || $mastered} {
      dict incr counts holds
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
  }

  set core [$block getCoreArea]
  dict set counts core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

  # Hold repair comes with the clock tree, so a database without routed
  # signal wires has not had its final share yet.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  dict set counts routed $routed

  odb::dbDatabase_destroy $db
  return $counts
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# ===========================================================================
# Levels
# ===========================================================================

set file [dict get $databases $level]
puts "$level: $file"
set rows [list [list $level 1 [count_cells $file]]]
set instances [dict create]
foreach partition [dict get [lindex $rows 0 2] partitions] {
  dict incr instances $partition
}
dict for {partition count} $instances {
  if {![dict exists $databases $partition]} {
    puts "FAIL: no database given for $partition"
    exit 1
  }
  puts "$partition: [dict get $databases $partition]"
  lappend rows [list $partition $count [count_cells [dict get $databases $partition]]]
}

foreach row $rows {
  lassign $row name count counts
  set database [dict get $databases $name]
  if {![dict get $counts routed]} {
    fail "$name is read from $database, which is not routed, so its hold buffers are not in yet"
  }
}

# ===========================================================================
# Shares
# ===========================================================================

puts ""
puts [format "%-13s %9s %8s %12s %7s %7s %7s %10s %8s %6s %7s" \
  level instances cells "area (um2)" "hold*" "HB*" holds "hold (um2)" "hold %" slvt "slvt %"]
set total [dict create cells 0 area 0.0 holds 0 hold_area 0.0 slvt 0]
foreach row $rows {
  lassign $row name count counts
  puts [format "%-13s %9d %8d %12.1f %7d %7d %7d %10.1f %8.2f %6d %7.2f" $name $count \
    [dict get $counts cells] [dict get $counts area] [dict get $counts named] [dict get $counts mastered] \
    [dict get $counts holds] [dict get $counts hold_area] \
    [percent [dict get $counts hold_area] [dict get $counts area]] \
    [dict get $counts slvt] [percent [dict get $counts slvt] [dict get $counts cells]]]
  foreach key {cells area holds hold_area slvt} {
    dict set total $key [expr {[dict get $total $key] + $count * [dict get $counts $key]}]
  }
}

set hold_share [percent [dict get $total hold_area] [dict get $total area]]
set slvt_share [percent [dict get $total slvt] [dict get $total cells]]
set prefix $level
if {[llength $rows] > 1} {
  puts [format "%-13s %9s %8d %12.1f %7s %7s %7d %10.1f %8.2f %6d %7.2f" flat "" \
    [dict get $total cells] [dict get $total area] "" "" [dict get $total holds] [dict get $total hold_area] \
    $hold_share [dict get $total slvt] $slvt_share]
  set prefix ${level}_flat
}
set figures [list [format "FIGURE %s_hold_buffer_area_pct %.2f" $prefix $hold_share] \
                  [format "FIGURE %s_slvt_cell_pct %.2f" $prefix $slvt_share]]

if {$hold_share >= $hold_limit} {
  fail [format "hold buffers are %.2f %% of the cell area, which must stay under %.0f %%" $hold_share $hold_limit]
}
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT cells are %.2f %% of the cells, at most %.0f %% allowed" $slvt_share $slvt_limit]
}

# ===========================================================================
# Partition utilization
# ===========================================================================

if {$level in $partitions} {
  set counts [lindex $rows 0 2]
  set utilization [percent [dict get $counts placed_area] [dict get $counts core_area]]
  puts ""
  puts [format "%-13s %14s %14s %13s" level "placed (um2)" "core (um2)" utilization]
  puts [format "%-13s %14.1f %14.1f %12.2f%%" $level [dict get $counts placed_area] \
    [dict get $counts core_area] $utilization]
  lappend figures [format "FIGURE %s_utilization_pct %.2f" $level $utilization]
  lassign $utilization_band low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization is %.2f %%, outside %.0f to %.0f %%" $utilization $low $high]
  }
}

# ===========================================================================
# Lane channels
# ===========================================================================

set boxes [dict get [lindex $rows 0 2] lanes]
if {$level eq "marietta_efe"} {
  if {[llength $boxes] != [llength $lanes]} {
    fail "the top holds [llength $boxes] of the lanes [join $lanes {, }]"
  } else {
    puts ""
    set widest 0.0
    set boxes [lsort -real -index 1 $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes [expr {$index - 1}]] west_name west_left west_right
      lassign [lindex $boxes $index] east_name east_left east_right
      set channel [expr {$east_left - $west_right}]
      set widest [expr {max($widest, $channel)}]
      puts [format "channel %-7s to %-7s %6.2f um" $west_name $east_name $channel]
      if {$channel < 0} {
        fail "$east_name overlaps $west_name"
      } elseif {$channel > $channel_limit} {
        fail [format "the channel from %s to %s is %.2f um, wider than %.0f um" $west_name $east_name $channel $channel_limit]
      }
    }
    lappend figures [format "FIGURE marietta_efe_lane_channel_max_um %.2f" $widest]
  }
}

# ===========================================================================
# Results
# ===========================================================================

puts ""
puts [join $figures \n]
foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures]} {
  exit 1
}
puts PASS
