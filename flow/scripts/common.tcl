# ===========================================================================
# common.tcl : libraries, constraints, shared stage steps and reports
# ===========================================================================

set level   $::env(LEVEL)
set out     $::env(OUT)
set reports $out/reports

# ===========================================================================
# Loading
# ===========================================================================

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# The flow reads the constraints in their own mode, which times the functional
# period with scan_en left free, so that repair also sees the shift paths.
proc read_constraints {} {
  set ::sdc_mode flow
  read_sdc $::env(SDC_FILE)
  read_wire_rc

  set_dont_use $::env(DONT_USE_CELLS)
  if {!$::env(ALLOW_SLVT)} {
    set_dont_use $::env(SLVT_CELLS)
  }
}

# The platform estimates clock wires at 51 ohm/um, while the tree is
# routed on M4 and M5 at about 20 ohm/um, so clock nets take M5's figures.
proc read_wire_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc load_design {db} {
  read_db $db
  read_libraries
  read_constraints
}

# ===========================================================================
# Design queries
# ===========================================================================

proc is_flop {master} {
  return [expr {[string match {*DFF*} [$master getName]] || [is_scan_flop $master]}]
}

proc is_scan_flop {master} {
  return [string match "$::env(SCAN_FLOP)*" [$master getName]]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Standard cell area once every plain flop is a scan flop, in um2.
proc scan_swapped_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[is_flop $master] && ![is_scan_flop $master]} {
      set master [$db findMaster [scan_twin [$master getName]]]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# A DFFHQN flop becomes the SDFH of the same drive and flavour (DFFHQNx2
# to SDFHx2). Both have only the inverted output, so the logic is kept.
proc scan_twin {name} {
  if {![regexp {^DFFHQN(x[0-9]+)_(.*)$} $name -> drive suffix]} {
    error "no scan twin for $name"
  }
  return "$::env(SCAN_FLOP)${drive}_$suffix"
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc compare_first {a b} {
  return [compare_names [lindex $a 0] [lindex $b 0]]
}

# The SI pin that a net reaches, past the buffers and inverters that
# placement repair may have put on the way, which are collected in the
# variable named by passed. A scan port at a corner of the block reaches a
# far chain through a few repeaters, so the search goes twelve cells deep.
proc scan_input {net {passed ""}} {
  if {$passed ne ""} {
    upvar $passed buffers
  }
  set front [list $net]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend buffers $inst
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
  return ""
}

proc core_box {} {
  return [[ord::get_db_block] getCoreArea]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ===========================================================================
# Floorplan helpers
# ===========================================================================

# Signals route on M2 to M6 and the tree on M4 to M6. M1 serves only for
# pin access inside the cells, and nothing goes above M6, where the
# partition's supply pins are. A level may keep its own reserve on single
# layers, as pairs of layer and share in ROUTE_LAYER_ADJUSTMENTS.
proc partition_route_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
    foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $share
    }
  }
}

# Bits of the named ports in index order, a scalar as itself.
proc port_bits {args} {
  set bits {}
  foreach name $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bit [$bterm getName]
      if {$bit eq $name} {
        lappend found [list 0 $bit]
      } elseif {[string first "$name\[" $bit] == 0 && [regexp {\[(\d+)\]$} $bit -> index]} {
        lappend found [list $index $bit]
      }
    }
    if {![llength $found]} {
      error "no port named $name"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# M5 tracks of a north or south pin row that keep clear of the level's M5
# supply straps, where M5_STRAPS gives their offset from the core (to the
# first strap's centre), pitch, width and spacing as the level's grid draws
# them. A pin under a strap can
# be reached only around the strap's via stack, and detailed routing left
# shorts there. Without M5_STRAPS the list is empty and the row is spread
# evenly instead.
proc free_pin_tracks {edge from to pitch offset} {
  if {$edge ni {north south} || ![info exists ::env(M5_STRAPS)]} {
    return {}
  }
  lassign $::env(M5_STRAPS) strap_offset strap_pitch strap_width strap_spacing
  set core_west [um [[core_box] xMin]]
  set span [expr {2 * $strap_width + $strap_spacing}]
  set tracks {}
  for {set k [expr {int(ceil(($from - $offset) / $pitch))}]} {$offset + $k * $pitch <= $to + 1e-9} {incr k} {
    set x [expr {$offset + $k * $pitch}]
    set phase [expr {fmod($x - $core_west - $strap_offset + $strap_width / 2 + 100 * $strap_pitch, $strap_pitch)}]
    if {$phase > $span + $pitch && $phase < $strap_pitch - $pitch} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Spreads pins evenly along one edge between two offsets in um, on the
# tracks of M5 (north, south) or M4 (east, west), in the order given. A
# pin that rounds onto a track past either offset takes the track inside.
# An east or west row may name M6 instead, on M6's tracks.
proc place_pin_row {edge names from to {side_layer M4}} {
  set die [[ord::get_db_block] getDieArea]
  set pitch 0.048
  set offset 0.012
  set side_size {0.096 0.024}
  if {$side_layer eq "M6"} {
    set pitch 0.064
    set offset 0.016
    set side_size {0.096 0.032}
  }
  set count [llength $names]
  set step [expr {max($pitch, ($to - $from) / $count)}]
  set tracks [free_pin_tracks $edge $from $to $pitch $offset]
  if {[llength $tracks] && [llength $tracks] < $count} {
    error "[llength $tracks] free M5 tracks for $count pins between x = $from and $to um"
  }
  set index 0
  foreach name $names {
    if {[llength $tracks]} {
      set along [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    } else {
      set along [expr {$from + ($index + 0.5) * $step}]
      set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
      if {$along > $to} {
        set along [expr {$along - $pitch}]
      } elseif {$along < $from} {
        set along [expr {$along + $pitch}]
      }
    }
    switch $edge {
      north {
        set layer M5
        set location [list $along [expr {[um [$die yMax]] - 0.048}]]
        set size {0.024 0.096}
      }
      south {
        set layer M5
        set location [list $along [expr {[um [$die yMin]] + 0.048}]]
        set size {0.024 0.096}
      }
      east {
        set layer $side_layer
        set location [list [expr {[um [$die xMax]] - 0.048}] $along]
        set size $side_size
      }
      west {
        set layer $side_layer
        set location [list [expr {[um [$die xMin]] + 0.048}] $along]
        set size $side_size
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Edge of a placed macro that holds its signal pins.
proc pin_edge {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      break
    }
  }
  set distances [dict create \
    west  [expr {abs([$pin xMin] - [$box xMin])}] \
    east  [expr {abs([$box xMax] - [$pin xMax])}] \
    south [expr {abs([$pin yMin] - [$box yMin])}] \
    north [expr {abs([$box yMax] - [$pin yMax])}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# A soft placement blockage along the pin edge of a macro, beyond its halo
# of cut rows. Global placement keeps logic out of it, which leaves room
# there for the wires into the macro, while repair and legalization may
# still put buffers in it. A partial blockage would not serve: the
# legalizer treats it as hard and rejects the end caps inside it.
proc keep_out {inst halo depth} {
  set box [$inst getBBox]
  set core [core_box]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  switch [pin_edge $inst] {
    west  { set region [list [expr {$x0 - $halo - $depth}] $y0 [expr {$x0 - $halo}] $y1] }
    east  { set region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $depth}] $y1] }
    south { set region [list $x0 [expr {$y0 - $halo - $depth}] $x1 [expr {$y0 - $halo}]] }
    north { set region [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $depth}]] }
  }
  lassign $region rx0 ry0 rx1 ry1
  set region [list [expr {max($rx0, [um [$core xMin]])}] [expr {max($ry0, [um [$core yMin]])}] \
                   [expr {min($rx1, [um [$core xMax]])}] [expr {min($ry1, [um [$core yMax]])}]]
  create_blockage -region $region -soft
}

# Ports reached from an instance pin within a few register stages, nearest
# first, following loads (forward) or drivers (backward).
proc ports_reached {iterm direction {depth 6}} {
  set found {}
  set visited [dict create]
  set front [list [$iterm getNet]]
  for {set stage 0} {$stage < $depth && [llength $front]} {incr stage} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni $found} {
          lappend found [$bterm getName]
        }
      }
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {$direction eq "forward" && [$pin isInputSignal]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        } elseif {$direction eq "backward" && [$pin isOutputSignal]} {
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && ![string match {*CLK*} [[$in getMTerm] getName]]} {
              lappend next [$in getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# ===========================================================================
# Repair
# ===========================================================================

# Ties, repair and legalization after global placement. Each constant
# gets a tie cell of its own beside its load.
proc repair_placement {} {
  set tie_library [get_name [get_property [get_lib_cells [lindex $::env(TIEHI_CELL) 0]] library]]
  repair_tie_fanout -separation 0.5 $tie_library/[join $::env(TIEHI_CELL) /]
  repair_tie_fanout -separation 0.5 $tie_library/[join $::env(TIELO_CELL) /]

  estimate_parasitics -placement
  repair_design

  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
}

# Setup repair at SETUP_MARGIN. SLVT is freed only when setup still fails
# without it.
proc repair_setup {} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  if {!$::env(ALLOW_SLVT) && [sta::worst_slack_cmd max] < 0} {
    puts "setup still fails, SLVT freed for repair"
    unset_dont_use $::env(SLVT_CELLS)
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  }
}

# Hold buffers may take HOLD_BUFFER_AREA percent of a level's own cell
# area over all stages. The repair caps the buffers it adds as a
# percentage of the instances, so the area still free is turned into a
# count of HOLD_BUFFER_CELL, and the corner reports give the area used.
proc hold_buffer_percent {} {
  set cell_area 0.0
  set hold_area 0.0
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + [master_area $master]}]
    }
  }
  set free [expr {max(0.0, $::env(HOLD_BUFFER_AREA) / 100.0 * $cell_area - $hold_area)}]
  set buffer [master_area [[ord::get_db] findMaster $::env(HOLD_BUFFER_CELL)]]
  return [expr {min(100.0, 100.0 * $free / $buffer / $instances)}]
}

# Hold repair of a partition, with the macros' own margin. The platform
# bars the HB delay cells with the other xp cells, but they give the most
# delay for their area, so hold repair alone may use them.
proc repair_hold_timing {margin args} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  macro_hold_margin set
  repair_timing -hold -hold_margin $margin {*}$args
  macro_hold_margin unset
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

# Hold repair of the top within what is left of its share, with the HB
# delay cells and the transmit buses freed for it alone. A repair that
# reaches the share stops with RSZ-0060. The flow goes on, and the hold
# misses that are left stand in the corner report.
proc repair_top_hold {margin {channel stdout}} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  keep_transmit_buses 0
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent [hold_buffer_percent]} message]} {
    puts $channel "hold repair stopped at the hold buffer share: $message"
  }
  keep_transmit_buses 1
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

# A level may repair on the global routes with margins of its own,
# ROUTE_SETUP_MARGIN and ROUTE_HOLD_MARGIN in ps, where its extracted
# routes read worse than the global ones; else the tree's margins hold.
proc route_margin {kind} {
  set name [string toupper ROUTE_${kind}_MARGIN]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $::env([string toupper ${kind}_MARGIN])
}

# The cells repaired on the global routes are legalized and their nets
# routed again.
proc reroute_repairs {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/7_route_congestion_repair.rpt
  estimate_parasitics -global_routing
}

# ===========================================================================
# Routing and extraction
# ===========================================================================

# Detailed route and antenna check
proc route_details {stage} {
  detailed_route \
    -output_drc $::reports/${stage}_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  check_antennas -report_file $::reports/${stage}_antennas.rpt
}

# The kit has one extraction corner, which serves both timing corners.
proc extract_routes {spef} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Each timing corner reads the parasitics on its own, or the fast corner
# keeps the slow corner's wire delays.
proc read_corner_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The router's checker, the layout deck and sign-off read the final
# database, DEF and netlist, so they are written before the extraction,
# which drops the router's patches from the wires.
proc write_final_design {} {
  write_db $::out/final.odb
  write_def $::out/final.def
  write_verilog $::out/final.v
  extract_routes $::out/final.spef
}

# ===========================================================================
# Reports
# ===========================================================================

proc report_stage {stage} {
  set counts [dict create flops 0 clock_gates 0 buffers 0 taps 0 logic 0 macros 0]
  set areas $counts
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
      set kind flops
    } elseif {[string match {ICG*} $name]} {
      set kind clock_gates
    } elseif {[string match {TAPCELL*} $name]} {
      set kind taps
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set kind buffers
    } else {
      set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [master_area $master]}]
    if {$kind ne "macros"} {
      incr cells
      if {[string match {*_SL} $name]} {
        incr slvt
      }
    }
  }

  set cell_area [expr {[tcl::mathop::+ {*}[dict values $areas]] - [dict get $areas macros]}]
  set core [core_box]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

  set lines [list "stage        $stage" "level        $::level" ""]
  lappend lines [format "%-12s %8s %12s" kind count "area (um2)"]
  dict for {kind count} $counts {
    lappend lines [format "%-12s %8d %12.1f" $kind $count [dict get $areas $kind]]
  }
  lappend lines [format "%-12s %8d %12.1f" cells $cells $cell_area] ""
  if {$core_area > 0} {
    lappend lines [format "core         %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
    lappend lines [format "utilization  %.1f %%" [expr {100.0 * ($cell_area + [dict get $areas macros]) / $core_area}]]
  }
  lappend lines [format "slvt         %.1f %% of cells" [expr {100.0 * $slvt / $cells}]]
  lappend lines [format "setup wns    %.1f ps (flow mode, ss, ocv)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend lines [format "setup tns    %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

  set file [open $::reports/$stage.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::reports/${stage}_paths.rpt
}
