# ===========================================================================
# pdn.tcl : top power grid
# ===========================================================================

# Rails and M5/M6 straps feed the top's own rows, as inside the partitions.
# M7 straps cross the whole die and pick up the partitions' M6 supply pins.
# M8 and M9 form the mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Standard cell rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the partitions
# Sign-off's drop analysis feeds a partition's whole current into its
# supply pins at the partition's centre. With straps at a plain 10.8 um
# pitch, run r06b dropped 3.06% on VDD there, 4.3 um along an M6 pin from
# the nearest strap. So a VSS and a VDD strap stand over the centre of
# every lane, at a seventh of the lane pitch, and efe_tx, whose centre
# falls between two pairs, has two pairs of its own for its 88 mA. Wider
# straps there break M7's 0.64 um width limit (M7.W.2, run r07).
set block [ord::get_db_block]
proc centre_x {block name} {
  set box [[$block findInst $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}
set m7_width   0.544
set m7_spacing 0.736
set m7_half    [expr {($m7_width + $m7_spacing) / 2.0}]
set lane_pitch [expr {[centre_x $block u_lane1] - [centre_x $block u_lane0]}]
set m7_pitch   [expr {$lane_pitch / 7.0}]
set core_x     [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
# The first strap of a set is VSS, centred at the offset.
set m7_offset  [expr {fmod([centre_x $block u_lane0] - $m7_half - $core_x, $m7_pitch)}]
set m7_offset  [expr {$m7_offset < 0 ? $m7_offset + $m7_pitch : $m7_offset}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch [format %.3f $m7_pitch] -offset [format %.3f $m7_offset]
set tx_pitch [expr {2 * ($m7_width + $m7_spacing)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch [format %.3f $tx_pitch] -number_of_straps 2 \
  -offset [format %.3f [expr {[centre_x $block u_tx] - 3 * $m7_half - $core_x}]]

# Mesh
# The lanes draw about 7.5 W/mm2 over their own outline at the workload
# (36.5 mW on 68 x 71 um), three to four times the die average, and the
# mesh is sized for that. VDD and VSS straps alternate evenly, 1.6 um wide
# at 5.4 um, so that each rail keeps about 30% of both layers. The top
# routes no signal above M7, so the mesh takes both layers.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Vias
# V6 and V8 arrays take wider cut pitches than pdngen's default, which the
# deck's via spacing rules reject.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Partitions
# ===========================================================================
# Each partition's M6 straps are its supply pins, reached from the M7 straps.
# The top's M5 and M6 straps stop 1.08 um (two rows) short of every
# partition. Run r05's detailed route left violations at the lanes'
# north-edge pins where a top M5 strap ran up to the lane's edge over the
# pin, which then had no way out.
define_pdn_grid -name partitions -macro -cells {efe_lane efe_tx} -voltage_domains CORE \
  -halo [lrepeat 4 1.08]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
