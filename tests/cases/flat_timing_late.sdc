# ============================================================================
# flat_timing_late.sdc : functional mode with late delays raised
# ============================================================================

source constraints/nle.func.sdc

# Late delays half as long again, so that setup fails at SS
set_timing_derate -late 1.50
