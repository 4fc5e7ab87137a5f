# ===========================================================================
# cts.tcl : top clock trunk, leaf trees, balancing and repair
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/top/clocks.tcl
source $::env(FLOW_DIR)/top/routing.tcl

read_corner_libraries
read_db $out/5_place.odb
read_constraints
untime_unbuilt_partitions
set block  [ord::get_db_block]
set layout [top_layout]

# ===========================================================================
# Sinks
# ===========================================================================
# The top's flops are grouped by region. The port strip is fed by one
# branch down each lane channel and one down the east region, and each of
# its flops joins the nearest branch. Flops in a channel join the branch
# or the spine, whichever is nearer. Each clock gate gets a group of its own,
# so that its flops can be balanced apart from the free-running ones.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set width      [dict get $layout width]
set middle     [expr {$width / 2}]
set lanes      [dict get $layout lanes]
set halfway    [expr {([dict get $layout lanes_bottom] + [dict get $layout lanes_top]) / 2}]

set branches {}
for {set lane 0} {$lane < 4} {incr lane} {
  set west [lindex $lanes $lane 2]
  set east [expr {$lane < 3 ? [lindex $lanes [expr {$lane + 1}] 0] : [dict get $layout east_left]}]
  lappend branches [expr {($west + $east) / 2}]
}
lappend branches [expr {([dict get $layout east_left] + $width) / 2}]

proc nearest_branch {x} {
  set best 0
  for {set index 1} {$index < [llength $::branches]} {incr index} {
    if {abs([lindex $::branches $index] - $x) < abs([lindex $::branches $best] - $x)} {
      set best $index
    }
  }
  return $best
}

set members [dict create]
set partition_pins {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
    continue
  }
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
    continue
  }
  lassign [inst_centre $inst] x y
  switch [region_at $layout $x $y] {
    strip    { set group strip_[nearest_branch $x] }
    east     { set group east }
    spine    { set group [expr {$x < $middle ? "spine_west" : "spine_east"}] }
    north    { set group [expr {$x < $middle ? "north_west" : "north_east"}] }
    channels { set group [expr {$y < $halfway ? "strip_[nearest_branch $x]" : ($x < $middle ? "spine_west" : "spine_east")}] }
  }
  dict lappend members $group $iterm
}

# ===========================================================================
# Trunk and taps
# ===========================================================================
# A buffer of the root type at {x y} um between two nets, the output net
# made when missing. Buffer and net never share a name, because Icarus
# rejects such a netlist and SPEF readers lose the net's parasitics.
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
proc clock_buffer {name x y input output} {
  set block [ord::get_db_block]
  if {$name eq $output || [$block findNet $name] ne "NULL" || [$block findInst $output] ne "NULL"} {
    error "clock buffer $name and net $output would share a name with a net or a cell"
  }
  set inst [odb::dbInst_create $block $::buffer_master $name]
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
    $net setSigType CLOCK
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# The clock pin stands in the north-east corner, beside efe_tx, and its net
# runs down the corner to the root buffer at the east end of the spine.
# efe_tx's clock pin lies on its south edge near the middle, and its tap
# stands under it in the spine, fed from the root alone, because efe_tx's
# own tree is the longest and every other group is delayed to match it.
set spine_bottom [expr {[dict get $layout lanes_top] + 1.0}]
set spine_top    [expr {[dict get $layout tx_bottom] - 1.0}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set port_x       [um [[[lindex [$clock_port getBPins] 0] getBBox] xCenter]]

set root_net [clock_buffer clock_root $port_x $spine_top $clock_net clock_trunk]
foreach iterm $partition_pins {
  if {[[$iterm getInst] getName] eq "u_tx"} {
    set tx_x [um [[$iterm getBBox] xCenter]]
    set tx_net [clock_buffer clock_tap_tx $tx_x $spine_top $root_net clock_tx]
    $iterm disconnect
    $iterm connect $tx_net
  }
}

# Two trunk buffers at the quarter points drive one half of the spine each.
set trunks [dict create \
  west [clock_buffer clock_trunk_west [expr {$width / 4}] $spine_centre $root_net clock_trunk_west_net] \
  east [clock_buffer clock_trunk_east [expr {3 * $width / 4}] $spine_centre $root_net clock_trunk_east_net]]
proc trunk_at {x} {
  return [dict get $::trunks [expr {$x < $::middle ? "west" : "east"}]]
}

# The lanes' clock pins hang on the trunk of their half.
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  if {[string match u_lane* [$inst getName]]} {
    $iterm disconnect
    $iterm connect [trunk_at [lindex [inst_centre $inst] 0]]
  }
}

# Each strip branch runs from a buffer at the foot of the spine down its
# channel to a tap at the top of the strip. The spine, east and gate taps
# sit at the middle of their flops.
set leaf_nets {}
dict for {group iterms} $members {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[regexp {^strip_(\d+)$} $group -> branch]} {
    set x [lindex $branches $branch]
    set top [clock_buffer clock_branch_$branch $x $spine_bottom [trunk_at $x] clock_branch_${branch}_net]
    set net [clock_buffer clock_tap_$group $x [expr {[dict get $layout lanes_bottom] - 1.0}] $top clock_$group]
  } else {
    set net [clock_buffer clock_tap_$group $x $y [trunk_at $x] clock_$group]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend leaf_nets [$net getName]
}

set index 0
foreach gate $gates {
  set group gate_$index
  lassign [inst_centre $gate] x y
  set net [clock_buffer clock_tap_$group $x $y [trunk_at $x] clock_$group]
  set input [$gate findITerm CLK]
  $input disconnect
  $input connect $net
  lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
  incr index
}

# ===========================================================================
# Leaf trees
# ===========================================================================
# The tree builder works below the taps only, so that it keeps the trunk.
# It splits the net names at spaces and looks them up unescaped, so the
# list goes in as a plain string.
clock_tree_synthesis \
  -clk_nets [join $leaf_nets " "] \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Balancing
# ===========================================================================
balance_clock 20

# The delay buffers are legalized beside their groups, which moves them a
# little, and one more round follows, free to go either way.
detailed_placement
set current [arrivals]
set ways [dict map {group arrival} $current {expr {0}}]
if {[balance_round]} {
  detailed_placement
}
report_balance 6_cts

# ===========================================================================
# Repair on global routes
# ===========================================================================
# The routed trunks and strip branches come out 20 to 35 ps later at the
# fast corner than the placement estimate has them, so both repairs see
# global routes. Hold repaired on the estimate left 1,036 endpoints failing
# at the fast corner once routed, with the share spent.
global_route_layers
global_route -congestion_report_file $reports/6_cts_congestion.rpt
estimate_parasitics -global_routing

# The constraints are read again on the routes, because the port budgets
# count from the register nearest the mean arrival when they are read.
# Read on the placement estimate, they took a register 25 ps early at the
# fast corner, and hold repair put up to three buffers on every input port.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
untime_unbuilt_partitions
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_top_clock 6_cts_pre_repair

repair_setup
repair_top_hold $::env(HOLD_MARGIN)

# ===========================================================================
# Detailed placement
# ===========================================================================
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $reports/6_cts_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 6_cts
report_top_clock 6_cts
report_corners 6_cts
write_db $out/6_cts.odb
