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
define_pdn_grid -name tables -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tables -layers {M4 M5}

# A flow table is 8.36 um wide, so the core straps cross it once or
# twice, and its 5 mW through them dropped 5.9 mV on VSS in run r10, over
# the partition's 0.75%. Three pairs of its own on M5 took the drop at the
# table to 4.7 mV on that run's placement.
define_pdn_grid -name flow_tables -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid flow_tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid flow_tables -layers {M4 M5}
add_pdn_connect -grid flow_tables -layers {M5 M6}
