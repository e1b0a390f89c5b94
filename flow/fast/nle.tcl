# ============================================================================
# nle.tcl : top settings of the 1.1 GHz speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The register tree must come later than the slice branch by the slice's
# insertion delay. At 909.1 ps the first build stopped at one BUFx2 (RVT)
# delay buffer with lead errors of -10.9 ps at SS and -11.5 ps at FF,
# because a second one of about 22 ps would have overshot by as much. A
# delay buffer of about half that step lets the chain land within the
# tolerance.
set clock_delay_buffer BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# With the slices flat, the port budgets count from a register nearer the
# slices' clock, so the flat run reads the inputs' hold about 1.6 ps
# tighter than the top's own run. At 909.1 ps the soft-symbol inputs kept
# only that much after a repair to 10 ps, so the top repairs hold to 15 ps.
set hold_margin 15
