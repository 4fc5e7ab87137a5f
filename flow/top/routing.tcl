# ===========================================================================
# routing.tcl : top global routing layers and transmit buses
# ===========================================================================

# Stages from placement on source this after common.tcl.

# ===========================================================================
# Global routing layers
# ===========================================================================
# Signals route on M2 to M7 and the clock on M4 to M7. M1 serves only for
# pin access inside the cells, and M8 and M9 carry the power mesh alone.
#
# The global router takes the top routing layer over a partition as
# blocked when the layer below it is blocked there, so with M7 on top no
# net could cross a partition. It therefore gets M8 as well, with no
# capacity, and M8 is taken back before detailed routing. M7 keeps every
# track, since the transmit buses cross the lanes on it.
proc global_route_layers {} {
  set tech [ord::get_db_tech]
  set top_layer  $::env(MAX_ROUTING_LAYER)
  set level      [[$tech findLayer $top_layer] getRoutingLevel]
  set mesh_layer [[$tech findRoutingLayer [expr {$level + 1}]] getName]
  set lower_top  [[$tech findRoutingLayer [expr {$level - 1}]] getName]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$mesh_layer -clock M4-$mesh_layer
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$lower_top $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment $top_layer 0
  set_global_routing_layer_adjustment $mesh_layer 1.0
}

# ===========================================================================
# Transmit buses
# ===========================================================================
# Each transmit bit runs from efe_tx's south edge straight down across its
# lane on M7 to its register in the port strip. No cell can stand over a
# lane, so a buffer on such a net would be legalized into a channel and
# take the bus around the lane. These nets are kept from every repair but
# hold repair, which puts its buffers beside the register.

# Two-pin nets between efe_tx and a register in the strip
proc transmit_buses {} {
  set block [ord::get_db_block]
  set strip_top [[[$block findInst u_lane0] getBBox] yMin]
  set found {}
  foreach iterm [[$block findInst u_tx] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [lindex [$inst getLocation] 1] < $strip_top} {
        lappend found $net
      }
    }
  }
  return $found
}

proc keep_transmit_buses {keep} {
  set nets [transmit_buses]
  foreach net $nets {
    $net setDoNotTouch $keep
  }
  return [llength $nets]
}
