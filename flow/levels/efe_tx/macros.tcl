# ===========================================================================
# macros.tcl : outstanding and flow table placement
# ===========================================================================

set keep_depth 3.0

# ===========================================================================
# Tables by query
# ===========================================================================

# An outstanding table belongs to the link whose flit port its read data
# reaches.
set outstanding [dict create]
set flow_tables {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    lappend flow_tables $inst
    continue
  }
  set link ""
  foreach port [ports_reached [$inst findITerm {rd_out[0]}] forward] {
    if {[regexp {^tx(\d)_flit} $port -> link]} {
      break
    }
  }
  if {$link eq "" || [dict exists $outstanding $link]} {
    error "no link of its own for [$inst getName]"
  }
  dict set outstanding $link $inst
}

# A flow table belongs to the ingress port whose word its read address
# comes from.
set tables [dict create]
foreach inst $flow_tables {
  foreach name [ports_reached [$inst findITerm {raddr_in[0]}] backward 10] {
    if {[regexp {^in(\d)_data} $name -> port]} {
      dict set tables $port $inst
      break
    }
  }
}
if {[lsort [dict keys $tables]] ne {0 1}} {
  error "flow tables do not map to ingress ports 0 and 1"
}

# ===========================================================================
# Flow tables
# ===========================================================================

# Every table is flipped (MX or R180), which puts its clock, address and
# control pins at the bottom, near the logic along the south edge and the
# clock root there. A flipped table's pins then sit at an origin half an
# M4 pitch off the 0.048 um grid. Each table is put on that grid below the
# core's top, since place_macro would otherwise round it up past the core.
proc track_y {y} {
  return [expr {[snap_down [expr {$y - 0.024}] 0.048] + 0.024}]
}

# Both flow tables stand against the east edge, port 1's in the north
# corner and port 0's below it, with their pins facing west. The ingress
# pins on the east edge are beside them, and port 0's words enter through
# the open rows south of its table.
set core   [core_box]
set master [[dict get $tables 0] getMaster]
set flow_width  [um [$master getWidth]]
set flow_height [um [$master getHeight]]
set flow_west [snap_down [expr {[um [$core xMax]] - $flow_width}] 0.054]
set top       [track_y [expr {[um [$core yMax]] - $flow_height}]]
place_macro -macro_name [[dict get $tables 1] getName] -orientation MX -location [list $flow_west $top]
place_macro -macro_name [[dict get $tables 0] getName] -orientation MX \
  -location [list $flow_west [track_y [expr {$top - $flow_height - 2 * $macro_halo}]]]

# ===========================================================================
# Outstanding tables
# ===========================================================================

# Each table stands at the west end of its own lane's span, inside it, so
# that the channels and the rest of the lane stay free for logic. Tables 0
# to 2 face east (R180), toward their links' logic columns over the rest
# of their lanes, where the acknowledgment pins are. Lane 3 ends at the
# east edge, whose flow tables leave no room for a column east of table 3,
# so table 3 faces west (MX) and its link's column lies over the channel,
# facing table 2's column. The tables stand against the north edge, so
# that a band of full rows runs under them along the south edge, where
# the pins are.
set table_top   [track_y [expr {[um [$core yMax]] - $table_height}]]
dict for {link inst} $outstanding {
  set west [snap_up [expr {max([lindex $lane_spans $link 0], [um [$core xMin]])}] 0.054]
  set orientation [expr {$link == 3 ? "MX" : "R180"}]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $west $table_top]
}

# The rows under each outstanding table carry the wires of the pins below
# it, so global placement puts no logic there. The blockage is soft, so
# that the ports' buffers may still be legalized into it.
dict for {link inst} $outstanding {
  set box [$inst getBBox]
  create_blockage -soft -region [list [expr {max([um [$core xMin]], [um [$box xMin]] - $macro_halo)}] [um [$core yMin]] \
    [expr {min([um [$core xMax]], [um [$box xMax]] + $macro_halo)}] [expr {[um [$box yMin]] - $macro_halo}]]
}

foreach inst [macros] {
  keep_out $inst $macro_halo $keep_depth
  set box [$inst getBBox]
  puts [format "%-44s %-3s x = %8.3f to %8.3f, y = %6.3f to %6.3f, pins %s" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [pin_edge $inst]]
}

# Every outstanding table must lie over its own lane, and west of the
# flow tables.
dict for {link inst} $outstanding {
  set box [$inst getBBox]
  lassign [lindex $lane_spans $link] west east
  if {[um [$box xMin]] < $west - 1e-6 || [um [$box xMax]] > $east + 1e-6 || [um [$box xMax]] > $flow_west} {
    error "[$inst getName] is not over lane $link"
  }
}
