# ===========================================================================
# regions.tcl : top regions and port registers in the strip
# ===========================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# ===========================================================================
# Region boxes
# ===========================================================================
# Boxes are {x1 y1 x2 y2} in um, found from the placed partitions.
set lane_boxes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set box [[$block findInst u_lane$lane] getBBox]
  lappend lane_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set tx_box [[$block findInst u_tx] getBBox]

set die_right    [um [$die xMax]]
set lanes_bottom [lindex $lane_boxes 0 1]
set lanes_top    [lindex $lane_boxes 0 3]
set channel      [expr {[lindex $lane_boxes 1 0] - [lindex $lane_boxes 0 2]}]
set tx_bottom    [um [$tx_box yMin]]
set core_bottom  [um [[$block getCoreArea] yMin]]

set regions [dict create]
dict set regions strip      [list 0 $core_bottom $die_right $lanes_bottom]
dict set regions east       [list [expr {[lindex $lane_boxes 3 2] + $channel}] $lanes_bottom $die_right $lanes_top]
dict set regions spine      [list 0 $lanes_top $die_right $tx_bottom]
dict set regions north_west [list 0 $tx_bottom [um [$tx_box xMin]] [um [[$block getCoreArea] yMax]]]
dict set regions north_east [list [um [$tx_box xMax]] $tx_bottom $die_right [um [[$block getCoreArea] yMax]]]

# ===========================================================================
# Port registers
# ===========================================================================
# Cells from a port to its register, the register last, or an empty list.
# An input reaches its register through at most a reset or enable gate, an
# output leaves its register through at most an inverter or buffer.
proc port_path {bterm} {
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  set path {}
  for {set step 0} {$step < 4} {incr step} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {($inward && ![$iterm isInputSignal]) || (!$inward && ![$iterm isOutputSignal])} {
        continue
      }
      lappend path $inst
      if {[is_scan_flop $master]} {
        return $path
      }
      if {!$inward && ![regexp {^(INV|BUF|HB)} [$master getName]]} {
        return {}
      }
      foreach other [$inst getITerms] {
        if {($inward && [$other isOutputSignal]) || (!$inward && [$other isInputSignal])} {
          lappend next [$other getNet]
        }
      }
    }
    if {[llength $next] != 1} {
      return {}
    }
    set net [lindex $next 0]
  }
  return {}
}

# The register of every bit of the twelve wide ports, with the x of its pin.
set port_registers {}
set missing {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(link|sched)} [$bterm getName]]} {
    continue
  }
  set path [port_path $bterm]
  if {![llength $path]} {
    lappend missing [$bterm getName]
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  lappend port_registers [list [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}] [lindex $path end]]
}
if {[llength $missing]} {
  error "no port register for [llength $missing] wide port bits, such as [lindex $missing 0]"
}

# ===========================================================================
# Strip placement
# ===========================================================================
# Each register goes to the free site nearest the point above its pin, in
# pin order from west to east, over every row of the strip. Taps and end
# caps are already in place and are stepped over.
set strip_top [dbu $lanes_bottom]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top} {
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
  }
}

# Occupied spans of each row, from the cells already placed in it.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $strip_top} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The free x nearest to target in a row for a cell of the given width, on
# the row's site grid, or an empty string when the row is full. Spans are
# the row's occupied {x1 x2} pairs, sorted by x1.
proc nearest_x {row spans target width} {
  lassign $row left right y orient site
  set best ""
  set from $left
  foreach span [concat $spans [list [list $right $right]]] {
    set low  [expr {$left + int(ceil(double($from - $left) / $site)) * $site}]
    set high [expr {$left + int(floor(double([lindex $span 0] - $width - $left) / $site)) * $site}]
    if {$low <= $high} {
      set x [expr {$left + int(round(double(min(max($target, $low), $high) - $left) / $site)) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      if {$best eq "" || abs($x - $target) < abs($best - $target)} {
        set best $x
      }
    }
    set from [expr {max($from, [lindex $span 1])}]
  }
  return $best
}

# Spans sorted by their west end
foreach row $rows {
  set y [lindex $row 2]
  if {![dict exists $occupied $y]} {
    dict set occupied $y {}
  }
  dict set occupied $y [lsort -integer -index 0 [dict get $occupied $y]]
}

# Registers in pin order
foreach entry [lsort -integer -index 0 $port_registers] {
  lassign $entry pin_x inst
  set width [[$inst getMaster] getWidth]
  set target [expr {$pin_x - $width / 2}]
  set best ""
  foreach row $rows {
    set x [nearest_x $row [dict get $occupied [lindex $row 2]] $target $width]
    if {$x ne "" && ($best eq "" || abs($x - $target) < abs([lindex $best 0] - $target))} {
      set best [list $x $row]
    }
  }
  if {$best eq ""} {
    error "no room in the port strip for [$inst getName]"
  }
  lassign $best x row
  set y [lindex $row 2]
  $inst setOrient [lindex $row 3]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  dict set occupied $y [lsort -integer -index 0 [dict get $occupied $y]]
}
puts "port strip: [llength $port_registers] registers placed under their pins"

# ===========================================================================
# Fences
# ===========================================================================
# A fence holds the registers of a unit in its region through global
# placement, and their logic follows them. Other cells may be placed in the
# region too. The port registers are already fixed in the strip and join
# no fence. place.tcl removes the fences before legalization.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    error "no registers for the $name fence"
  }
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "$name fence: [llength $members] registers"
  return [list $region $group $members]
}

# The configuration decoder and the ingress stations' efe_tx side stand in
# the north-east corner, beside efe_tx's ingress pins. The merge allocator
# and the egress registers stand in the east region, above the egress
# ports and at the east end of the AND-OR chains.
set fences [list \
  [fence north_east [dict get $regions north_east] {*u_config_decoder.* *u_ingress_station.tx_*}] \
  [fence east [dict get $regions east] {u_merge.* merge_out_data* merge_out_valid*}]]
