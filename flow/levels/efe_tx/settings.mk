# ===========================================================================
# settings.mk : transmit partition overrides of the flow settings
# ===========================================================================

# ===========================================================================
# Clock tree
# ===========================================================================

# The outstanding tables split the block into columns. The tree builder
# moves every branch point that falls on a table to the table's far side,
# so the last wires of a column's leaves crossed a table, and the flops
# spread over 72 ps. Its buffers are placed freely here and legalized
# after the tree is built, which gave 49 ps.
export CTS_OPTIONS := -no_obstruction_aware

# ===========================================================================
# Routing
# ===========================================================================

# Outstanding table 3 fills the west of lane 3's span and the flow tables
# its east, so the ingress pins, the flow tables' nets and link 3's pins
# cross table 3 on M6 alone, about 800 nets over 84 um. Global route keeps
# no reserve on M6, where no cell pin takes a track. The pins under tables
# 0 and 3 escape sideways on M2 and M4 in the rows below the tables, and
# vertically on M5 beside them, which keep 15% in reserve. With the stock
# 25% on every layer the placed block overflowed by 2,481, all of it over
# table 3 and at those pins.
export ROUTE_LAYER_ADJUSTMENTS := M6 0.0 M5 0.15 M4 0.15 M2 0.15
