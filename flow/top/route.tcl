# ===========================================================================
# route.tcl : top global route, repair, fill and detailed route
# ===========================================================================
source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/top/clocks.tcl
source $::env(FLOW_DIR)/top/routing.tcl

load_built_design $out/6_cts.odb
untime_unbuilt_partitions
set block [ord::get_db_block]

# ===========================================================================
# Partition keep-outs
# ===========================================================================
# The top crosses a partition on M7 only, so every partition must lie under
# a blockage on each of M1 to M6, stopping short of its edge by no more than
# the pin depth.
set pin_depth [dbu 0.2]
set file [open $reports/7_route_keepouts.rpt w]
puts $file [format "%-10s %s" partition "layers blocked"]
foreach inst [macros] {
  set box [$inst getBBox]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape xMin] <= [$box xMin] + $pin_depth && [$shape yMin] <= [$box yMin] + $pin_depth &&
        [$shape xMax] >= [$box xMax] - $pin_depth && [$shape yMax] >= [$box yMax] - $pin_depth} {
      lappend blocked [[$shape getTechLayer] getName]
    }
  }
  puts $file [format "%-10s %s" [$inst getName] [lsort -unique $blocked]]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $blocked} {
      close $file
      error "[$inst getName] has no routing blockage on $layer"
    }
  }
}
close $file

# M7 runs north to south over a partition, so a wire just inside a
# partition's east or west edge lands its vias to M6 inside the keep-outs.
# In the first routing the router ran ingress nets along efe_tx's east edge
# this way, which left seven M6 shorts that no iteration removed. A band of
# M7 along those edges keeps the wires out.
#
# With the band alone the router still took one ingress net up M7 just
# west of it, from a driver in the spine under efe_tx's east end, and ran
# M6 through the keep-out to the pin, two shorts that no iteration removed.
# A partition against the north edge has no top pin or cell north of it,
# so no top net crosses it, and M7 is blocked over all of it.
set band [dbu 0.4]
set m7 [[ord::get_db_tech] findLayer M7]
set die_top [[$block getDieArea] yMax]
foreach inst [macros] {
  set box [$inst getBBox]
  if {[$box yMax] >= $die_top} {
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + $band}] [$box yMax]
  odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $band}] [$box yMin] [$box xMax] [$box yMax]
}

# ===========================================================================
# Global route
# ===========================================================================
global_route_layers

# Any overflow stops the stage.
global_route -congestion_report_file $reports/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean arrival on the
# routes, as after the tree.
read_sdc $::env(SDC_FILE)
untime_unbuilt_partitions
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners 7_route_global
report_top_clock 7_route_global

# ===========================================================================
# Repair on global routes
# ===========================================================================
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# Hold is repaired within what is left of the share, as after the tree.
repair_top_hold [route_margin hold]
reroute_repairs
report_corners 7_route_repair
report_top_clock 7_route_repair

# ===========================================================================
# Filler cells
# ===========================================================================
# Every free site of the top's rows gets a decap or filler cell before
# detailed routing, so that the router sees them and the rows are full.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ===========================================================================
# Detailed route
# ===========================================================================
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
route_details 7_route
report_wire_length -detailed_route -summary -file $reports/7_route_wires.rpt

# ===========================================================================
# Reports
# ===========================================================================
# Timing here is estimated from the global routes. The final stage times
# the extracted wires.
estimate_parasitics -global_routing
report_stage 7_route
report_top_clock 7_route
report_corners 7_route
write_db $out/7_route.odb
