# ===========================================================================
# check_design.tcl : constraints, macros and supplies of a placed level
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl

set mode $::env(CHECK_MODE)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

read_db $out/5_place.odb
read_libraries
set block [ord::get_db_block]

# ===========================================================================
# Constraints
# ===========================================================================

# Every name or pattern in the SDC's queries must match something. The
# stock commands only warn, so they are wrapped for the length of the read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {"-quiet" ni $args && "-of_objects" ni $args && "-filter" ni $args} {
      foreach pattern [concat {*}[lsearch -all -inline -not -glob $args -*]] {
        if {![llength [strict_COMMAND -quiet $pattern]]} {
          fail "COMMAND $pattern matches nothing"
        }
      }
    }
    return [strict_COMMAND {*}$args]
  }]
}
set ::sdc_mode $mode
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::strict_$command ::$command
}

# OpenSTA passes no edge through an ICG whose SE is held high, so in shift
# mode the registers behind clock gates, and the paths that they launch,
# are left untimed here. signoff times them, and only the rest count.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc gated {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set driver [driver_of [$clock getNet]]
  return [expr {$driver ne "NULL" && [string match {ICG*} [[$driver getMaster] getName]]}]
}

proc excused {pin} {
  set block [ord::get_db_block]
  if {[string first / $pin] < 0} {
    set net [[$block findBTerm $pin] getNet]
  } else {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    if {[gated $inst]} {
      return 1
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
  }
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      if {[is_flop [$driver getMaster]]} {
        if {[gated $driver]} {
          return 1
        }
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return 0
}

set report $reports/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set unconstrained 0
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {^  (\S+)$} $line -> pin]} {
    if {$mode eq "shift" && [excused $pin]} {
      continue
    }
    incr unconstrained
  }
}
close $file
if {$unconstrained} {
  fail "$unconstrained unconstrained endpoints or unclocked registers in $mode mode, see $report"
}

# Timing of the mode at SS, with OCV, uncertainty and placement parasitics
read_wire_rc
estimate_parasitics -placement
set file [open $reports/timing_$mode.rpt w]
puts $file "level      $level"
puts $file "mode       $mode"
puts $file [format "setup wns  %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup tns  %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold wns   %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/timing_${mode}_paths.rpt

# ===========================================================================
# Macros
# ===========================================================================

set core [core_box]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [macros]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90} && ![[$inst getMaster] getSymmetryR90]} {
    fail "$name is rotated, which its LEF does not allow"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set dx [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set dy [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $inst && $dx > 0 && $dy > 0} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ===========================================================================
# Supplies
# ===========================================================================

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

# ===========================================================================
# Verdict
# ===========================================================================

if {[llength $failures]} {
  puts "check_design $level $mode: [llength $failures] failures"
  exit 1
}
puts "check_design $level $mode: pass"
