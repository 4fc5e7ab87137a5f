# ===========================================================================
# settings.mk : receive lane overrides of the flow settings
# ===========================================================================

# ===========================================================================
# Clock tree and repair
# ===========================================================================

# Flat timing across both levels reads hold inside a lane 4 to 6 ps worse
# than the lane alone, and the fast corner has read up to 2 ps lower at
# sign-off than at global route. Hold is therefore repaired to 8 ps, so
# that the lane keeps positive hold slack in the flat run.
export HOLD_MARGIN      := 8

# A macro's clock pin is about 64 ps after its tap, most of it the tap
# buffer driving two 25 fF clock pins. In a tree this shallow that gives a
# lead of about 25 ps from the register tree's root or about 48 ps from
# the clock gates' nets, and none near 40. All four macros take the root,
# which keeps every clock pin of the lane within about 30 ps instead of 76
# and leaves more of the flat skew limit to the top.
export MACRO_CLOCK_LEAD := 25

# The root lies 51 to 57 um from the south macros' clock pins. The clock
# gates' nets, which every macro buffer on them slows by up to 25 ps, stay
# out of reach of the south pair.
export MACRO_TAP_REACH  := 60
