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
# Columns
# ===========================================================================

# The block is laid out in nine columns, west to east: link 0, tables 0
# and 1 back to back, link 1, the shared column, link 2, tables 2 and 3
# back to back, link 3. An outstanding table is 84 um tall in an 86.4 um
# core and obstructs M1 to M4, so it is a wall that only M5 and M6 cross.
# No link's pins lie on the far side of its table from its logic, and one
# counted bus crosses each pair of tables on M6.
#
# A link column is sized by its south-edge pins, not its area: the
# transmit, lane acknowledgment and peer acknowledgment bits, at the lane's
# routed pin density of 292 pins in 20 um of M5.
set pin_density [expr {292 / 20.0}]
set link_pins   [llength [port_bits tx0_valid tx0_flit tx0_credit ack0_req ack0_urgent ack0_cum ack0_flags \
                   peer0_ack_valid peer0_ack_cum peer0_sack_valid peer0_sack_flags]]
set link_width  [snap_up [expr {$link_pins / $pin_density}] 0.054]

set core       [core_box]
set core_west  [um [$core xMin]]
set core_east  [um [$core xMax]]
set table_width [um [[[ord::get_db] findMaster fakeram_256x128] getWidth]]

# Column bounds, west to east, as pairs of x in um
set pair_west [snap_up [expr {$core_west + $link_width + $macro_halo}] 0.054]
set pair_east [snap_down [expr {$core_east - $link_width - $macro_halo}] 0.054]
set columns [dict create]
dict set columns link0  [list $core_west [expr {$core_west + $link_width}]]
dict set columns table0 [list $pair_west [expr {$pair_west + $table_width}]]
dict set columns table1 [list [expr {$pair_west + $table_width}] [expr {$pair_west + 2 * $table_width}]]
dict set columns link1  [list [expr {$pair_west + 2 * $table_width + $macro_halo}] \
                              [expr {$pair_west + 2 * $table_width + $macro_halo + $link_width}]]
dict set columns table3 [list [expr {$pair_east - $table_width}] $pair_east]
dict set columns table2 [list [expr {$pair_east - 2 * $table_width}] [expr {$pair_east - $table_width}]]
dict set columns link2  [list [expr {$pair_east - 2 * $table_width - $macro_halo - $link_width}] \
                              [expr {$pair_east - 2 * $table_width - $macro_halo}]]
dict set columns link3  [list [expr {$core_east - $link_width}] $core_east]
dict set columns shared [list [lindex [dict get $columns link1] 1] [lindex [dict get $columns link2] 0]]
foreach name {link0 table0 table1 link1 shared link2 table2 table3 link3} {
  lassign [dict get $columns $name] west east
  puts [format "column %-6s x = %8.3f to %8.3f um, %6.3f um wide" $name $west $east [expr {$east - $west}]]
}
puts [format "link column: %d pins at %.1f pins/um" $link_pins $pin_density]

# ===========================================================================
# Outstanding tables
# ===========================================================================

# Every table is flipped (MX or R180), which puts its clock, address and
# control pins at the bottom, near the logic along the south edge and the
# clock root there. A flipped table's pins then sit at an origin half an
# M4 pitch off the 0.048 um grid. Each table is put on that grid below the
# core's top, since place_macro would otherwise round it up past the core.
proc track_y {y} {
  return [expr {[snap_down [expr {$y - 0.024}] 0.048] + 0.024}]
}

# Tables 0 and 2 face west (MX), into links 0 and 2; tables 1 and 3 face
# east (R180), into links 1 and 3. Each pair stands back to back against
# the north edge, so that a row runs under it along the south edge.
set table_top [track_y [expr {[um [$core yMax]] - $table_height}]]
dict for {link inst} $outstanding {
  set orientation [expr {$link % 2 == 0 ? "MX" : "R180"}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [lindex [dict get $columns table$link] 0] $table_top]
}

# ===========================================================================
# Flow tables
# ===========================================================================

# Both flow tables stand upright in the shared column against the north
# edge, port 0's at its west side facing east (R180) and port 1's at its
# east side facing west (MX), so that the lookup logic between and below
# them reaches both.
lassign [dict get $columns shared] shared_west shared_east
set master      [[dict get $tables 0] getMaster]
set flow_width  [um [$master getWidth]]
set flow_height [um [$master getHeight]]
set flow_top    [track_y [expr {[um [$core yMax]] - $flow_height - $macro_halo}]]
place_macro -macro_name [[dict get $tables 0] getName] -orientation R180 \
  -location [list [snap_up [expr {$shared_west + $macro_halo}] 0.054] $flow_top]
place_macro -macro_name [[dict get $tables 1] getName] -orientation MX \
  -location [list [snap_down [expr {$shared_east - $macro_halo - $flow_width}] 0.054] $flow_top]

foreach inst [macros] {
  keep_out $inst $macro_halo $keep_depth
  set box [$inst getBBox]
  puts [format "%-44s %-4s x = %8.3f to %8.3f, y = %6.3f to %6.3f, pins %s" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [pin_edge $inst]]
}

# Each outstanding table faces its own link's column.
dict for {link inst} $outstanding {
  set want [expr {$link % 2 == 0 ? "west" : "east"}]
  if {[pin_edge $inst] ne $want} {
    error "[$inst getName] faces [pin_edge $inst], not $want into link $link"
  }
}
