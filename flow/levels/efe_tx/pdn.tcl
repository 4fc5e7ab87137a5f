# ===========================================================================
# pdn.tcl : transmit partition power grid
# ===========================================================================

# Rails on M1 and M2 under every row, M5 straps up the block and M6 straps
# across it, as in the platform's own grid. The M6 straps are the
# partition's supply pins, which the top's mesh reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(M5_STRAPS) offset pitch width spacing
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Every table stands upright, so the M4 supply bars of both kinds run
# across the macro and meet the M5 straps above it.
define_pdn_grid -name tables -macro -cells {fakeregfile_128x64 fakeram_256x128} -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tables -layers {M4 M5}
