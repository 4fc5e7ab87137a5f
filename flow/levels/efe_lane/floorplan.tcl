# ===========================================================================
# floorplan.tcl : receive lane outline
# ===========================================================================

# The core is as tall as two stacked regfiles with their halos, on whole
# row pairs, and as wide as the scan netlist's area needs. The die width
# is a multiple of 0.432 um (site and M5 pitch) so that pin tracks line up
# in every copy, and its height a whole number of row pairs.
set margin      $::env(CORE_MARGIN)
set core_height [snap_up 70.0 0.54]
set width       [snap_up [expr {$core_area / $core_height + 2 * $margin}] 0.432]
set height      [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
