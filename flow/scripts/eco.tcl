# ===========================================================================
# eco.tcl : repair on the routed database's own extracted parasitics
# ===========================================================================
# The flow repairs on global routes, and the detailed routes come out
# longer: on efe_tx (run r05c) sign-off read 31 ps less setup, 7 ps less
# hold and 11 pins over the slew limit. This stage extracts the routed
# database as sign-off does, repairs what misses there, places only the new
# and resized cells, and routes again only the nets whose pins changed.
# A level that meets every limit on its extracted routes passes through
# unchanged.
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

load_built_design $out/7_route.odb

# The top (ECO_TOP set) routes on its own layers, keeps its transmit buses
# whole and holds its hold buffers to its share of its own cell area.
set eco_top [info exists ::env(ECO_TOP)]
if {$eco_top} {
  source $::env(FLOW_DIR)/top/clocks.tcl
  source $::env(FLOW_DIR)/top/routing.tcl
  untime_unbuilt_partitions
}

# ===========================================================================
# Extraction
# ===========================================================================

# Misses on the extracted routes at the margins that the stage repairs to,
# one line a class.
proc eco_misses {setup_margin hold_margin slew_margin} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set found {}
  if {$setup < $setup_margin} {
    lappend found [format "setup wns %.1f ps (margin %s ps)" $setup $setup_margin]
  }
  if {$hold < $hold_margin} {
    lappend found [format "hold wns %.1f ps (margin %s ps)" $hold $hold_margin]
  }
  if {$slews} {
    lappend found "$slews pins over the slew limit"
  }
  return $found
}

# Master and location of every instance, to find what the repair changed.
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc changed_instances {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# The top's transmit buses drop from efe_tx across a lane to a register in
# the port strip, about 90 um of M7 that no repair may touch, since no cell
# stands over a lane. Driven by efe_tx's output cell alone they reached
# 0.4272 ns at the register (sign-off run of the top, run r06, 122 pins
# over 0.32 ns at SS). Each bus over the limit gets a buffer in the spine
# just south of efe_tx, straight above its register, which then drives a
# straight drop. Under the efe_tx pin instead, a drop that also ran 45 um
# east to its register read 0.3472 ns (run r10).
proc top_bus_buffers {log} {
  set block [ord::get_db_block]
  set tx [$block findInst u_tx]
  set spine_y [expr {[um [[$tx getBBox] yMin]] - 1.5}]
  set count 0
  foreach net [transmit_buses] {
    set x ""
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tx} {
        set sink_iterm $iterm
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set sink [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$x eq "" || ![llength $sink] || [get_property $sink slew_max] <= $::env(BUS_SLEW_LIMIT)} {
      continue
    }
    $net setDoNotTouch 0
    insert_buffer -net [$net getName] -buffer_cell $::env(BUS_BUFFER_CELL) \
      -location [list [um $x] $spine_y] -buffer_name eco_bus_$count
    # The drop below the new buffer is kept from repair like the bus was.
    [$sink_iterm getNet] setDoNotTouch 1
    incr count
  }
  puts $log [format "bus buffers  %d transmit buses buffered in the spine" $count]
}

# A partition's input pins allow 0.1 ns of slew. A long top net to one of
# them can read well over its estimate once routed: the scan input of
# lane 0, driven from the north-east corner, came out at 0.1076 ns after
# the repair had left it under 0.08 ns, 204 um from its driver (run r10).
# Every partition input whose driver stands more than PIN_BUFFER_DISTANCE
# um away, and which reads over half its limit on the extracted routes,
# gets a buffer of its own just outside the pin. The long wire then ends at
# the buffer's input, which allows 0.32 ns, and only a short one reaches
# the pin. The setup repair below takes up the buffer's delay.
proc top_pin_buffers {log} {
  set block [ord::get_db_block]
  set limit [dbu $::env(PIN_BUFFER_DISTANCE)]
  set offset [dbu 1.5]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" ||
          [$net isDoNotTouch]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set driver_box [[$driver getInst] getBBox]
      set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) +
                          abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$distance <= $limit || [get_property $pin slew_max] <= 50} {
        continue
      }
      # just outside the edge that holds the pin
      set edges [list \
        [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $offset}]] \
        [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $offset}]] \
        [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $offset}] $y] \
        [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $offset}] $y]]
      set nearest ""
      foreach {gap point} $edges {
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
          set location $point
        }
      }
      insert_buffer -load_pins $pin -buffer_cell $::env(BUS_BUFFER_CELL) \
        -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
        -buffer_name eco_pin_$count
      incr count
    }
  }
  puts $log [format "pin buffers  %d partition inputs buffered at the pin" $count]
}

# Sign-off wants a buffer or an inverter between logic and every output
# port: scan_out[3] and scan_out[6] met a register directly in the top's
# sign-off run (run r06).
proc top_port_buffers {log} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
          insert_buffer -net [$net getName] -buffer_cell $::env(BUS_BUFFER_CELL) -buffer_name eco_port_$count
          incr count
        }
      }
    }
  }
  puts $log [format "port buffers %d output ports buffered" $count]
}

set extracted $out/8_eco_extracted.spef
extract_routes $extracted
read_corner_spef $extracted

# The extracted parasitics stand for every net that the repair leaves
# alone, and the resizer estimates the nets that it changes from their
# placement. With the estimate set before the extraction was read the
# repair stopped (EST-0104, inconsistent parasitics state); with no source
# set, or with the global routes as the source, it stopped on a net whose
# global route reached one pin of two (RSZ-0074).
est::set_parasitics_src placement
report_corners 8_eco_before

# The margins: ECO_SETUP_MARGIN and ECO_HOLD_MARGIN ps, and the slew margin
# of the route stage.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set slew_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]

set misses [eco_misses $setup_margin $hold_margin 0]
set log [open $reports/8_eco_summary.rpt w]
puts $log "level        $level"
puts $log "before       [expr {[llength $misses] ? [join $misses {; }] : {no miss}}]"

# The extraction drops the router's patches from the wires, so a database
# written after it fails sign-off's routing rules (6,397 M2 minimum-area
# violations on the lane). A level without misses is passed on as a copy
# of the routed database.
if {![llength $misses]} {
  puts $log "action       none: the routed database passes through unchanged"
  close $log
  file copy -force $out/7_route.odb $out/8_eco.odb
  # The copy keeps the routed database's date, which would leave make's
  # later stages standing.
  file mtime $out/8_eco.odb [clock seconds]
  exit
}

# ===========================================================================
# Repair
# ===========================================================================

set before [placement_state]
remove_fillers

# Some of the resizer's moves read the global routes whatever the source
# of the parasitics (without them it crashed in its first setup move:
# signal 11 in grt::GlobalRouter::getPinGridPositions under
# makeBufferedNetGroute), so the level is routed globally first. Its guides
# replace the routed database's.
if {$eco_top} {
  global_route_layers
} else {
  partition_route_layers
}
global_route -congestion_report_file $reports/8_eco_congestion.rpt

# Every net that the repair and legalization make or touch is routed again
# globally at the end. Nets made by the repair before an incremental start
# got no guide, and 61 hold buffers' output nets stayed open.
global_route -start_incremental

if {$eco_top} {
  top_bus_buffers $log
  top_pin_buffers $log
  top_port_buffers $log
}
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {$eco_top} {
  repair_top_hold $hold_margin $log
} else {
  repair_hold_timing $hold_margin
}

# Only the new and resized cells move: every other cell is locked while
# they are legalized.
set changed [changed_instances $before]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion_repair.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed [changed_instances $before]
puts $log [format "changed      %d cells (new, resized or moved)" [llength $changed]]

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ===========================================================================
# Routing
# ===========================================================================

# The detailed router routes every net that has a guide, and every net
# has a new one. Nets that kept their wires came out shorted against their
# own new routes (134,000 violations a third into the first iteration on
# the lane), so every signal wire goes, and the router routes the whole
# level again on the new guides.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
puts $log [format "changed nets %d" [dict size $nets]]
set wires 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts $log [format "rerouted     %d nets" $wires]
flush $log

# The top's routing layers reach M8 for the global router's sake, where
# the mesh takes every track, but no signal may end there: the top's ECO
# round of run r06 left 3 transmit nets on M8, which sign-off failed. The
# route stage holds the detailed router to M7 the same way.
if {$eco_top} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
}
route_details 8_eco

# Written before the extraction below, which drops the router's patches.
write_db $out/8_eco.odb

# ===========================================================================
# Result on the new extraction
# ===========================================================================

extract_routes $extracted
read_corner_spef $extracted
set misses [eco_misses 0 0 0]
puts $log "after        [expr {[llength $misses] ? [join $misses {; }] : {no miss}}]"
close $log
report_corners 8_eco
