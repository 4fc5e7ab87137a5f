# ===========================================================================
# corners.tcl : two-corner sessions, clock tree and slack reports
# ===========================================================================

# Stages from the clock tree on source this after common.tcl.

# ===========================================================================
# Loading
# ===========================================================================

# From the clock tree on, each session times the slow and the fast corner.
# The fast list is the slow one with FF for SS, and the macros keep their
# one typical view in both.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FILES_FAST) {
    read_liberty -corner fast $lib
  }
}

# A database with a built tree is timed with propagated clocks, and its
# port budgets count from the tree's mean arrival.
proc load_built_design {db} {
  read_corner_libraries
  read_db $db
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Design queries
# ===========================================================================

# Flops whose outputs reach the data and control inputs of an instance
# through logic alone. Clock pins are left out.
proc driving_registers {inst {depth 8}} {
  set front {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] && [get_property $pin is_clock]} {
      continue
    }
    lappend front [$iterm getNet]
  }

  set found [dict create]
  set visited [dict create]
  for {set stage 0} {$stage < $depth && [llength $front]} {incr stage} {
    set next {}
    foreach net $front {
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[is_flop [$driver getMaster]]} {
          dict set found [$driver getName] $driver
        } elseif {![[$driver getMaster] isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# Clock pins of a macro, as STA pins
proc macro_clock_pins {inst} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend found $pin
    }
  }
  return $found
}

# Hold repair may keep a larger margin at the macros' data inputs than at
# the flops, as an absolute hold uncertainty on every macro clock pin in
# MACRO_HOLD_UNCERTAINTY ps. It replaces the clock's own on those pins, and
# is taken off again after the repair so that the reports match sign-off.
proc macro_hold_margin {action} {
  if {![info exists ::env(MACRO_HOLD_UNCERTAINTY)]} {
    return
  }
  set pins {}
  foreach inst [macros] {
    lappend pins {*}[macro_clock_pins $inst]
  }
  if {$action eq "set"} {
    set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# ===========================================================================
# Reports
# ===========================================================================

# Clock arrival at every flop and macro clock pin at each corner, midway
# between the early and the late edge as sign-off counts it. The mean over
# the flops is the insertion delay that the partition publishes. A macro's
# lead is counted from the mean of the flops that drive it.
proc report_clock_tree {stage} {
  sta::worst_slack_cmd max
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop [$inst getMaster]]} {
      dict for {corner time} [sink_arrivals [get_pins "[$inst getName]/CLK"]] {
        dict lappend flops $corner $time
      }
    }
  }

  set lines [list "stage        $stage" "level        $::level" ""]
  lappend lines [format "%-8s %7s %10s %10s %10s %10s" corner sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  set means [dict create]
  dict for {corner times} $flops {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $corner $mean
    lappend lines [format "%-8s %7d %10.1f %10.1f %10.1f %10.1f" $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  }
  lappend lines "" [format "published insertion delay  %.1f ps (mean over the flops, slow corner)" [dict get $means slow]] ""

  lappend lines [format "%-44s %-6s %12s %12s %10s" macro corner "clock (ps)" "drivers (ps)" "lead (ps)"]
  foreach inst [macros] {
    set drivers [dict create]
    foreach register [driving_registers $inst] {
      dict for {corner time} [sink_arrivals [get_pins "[$register getName]/CLK"]] {
        dict lappend drivers $corner $time
      }
    }
    foreach pin [macro_clock_pins $inst] {
      dict for {corner time} [sink_arrivals $pin] {
        set times [dict get $drivers $corner]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "%-44s %-6s %12.1f %12.1f %10.1f" [get_full_name $pin] $corner $time $mean [expr {$mean - $time}]]
      }
    }
  }

  set file [open $::reports/${stage}_clock.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# {corner ps} of a clock pin's rising edge
proc sink_arrivals {pin} {
  set found [dict create]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner time} $corners {
      dict set found $corner [sta::time_sta_ui $time]
    }
  }
  return $found
}

# Slack at each corner, and the share of hold buffers and SLVT cells.
proc report_corners {stage} {
  set lines [list "stage        $stage" "level        $::level" ""]
  lappend lines [format "%-8s %14s %14s %14s %14s" corner "setup wns (ps)" "setup tns (ps)" "hold wns (ps)" "hold tns (ps)"]
  foreach corner {slow fast} {
    lappend lines [format "%-8s %14.1f %14.1f %14.1f %14.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [total_negative_slack -scene $corner -max] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
      [total_negative_slack -scene $corner -min]]
  }

  set cell_area 0.0
  set hold_area 0.0
  set holds 0
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match {*_SL} [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
    }
  }
  lappend lines ""
  lappend lines [format "hold buffers %d, %.1f um2, %.2f %% of cell area" $holds $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  lappend lines [format "slvt         %d, %.2f %% of cells" $slvt [expr {100.0 * $slvt / $cells}]]

  set file [open $::reports/${stage}_corners.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
