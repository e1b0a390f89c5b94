# ============================================================================
# flat_timing_late.sdc : functional mode with late delays raised
# ============================================================================

# The functional constraints of the set under check, which tests/flat.mk
# names in FLAT_LATE_BASE, by default those of the 1.025 GHz grade
if {[info exists ::env(FLAT_LATE_BASE)] && $::env(FLAT_LATE_BASE) ne ""} {
    source $::env(FLAT_LATE_BASE)
} else {
    source constraints/nle.func.sdc
}

# Late delays half as long again, so that setup fails at SS
set_timing_derate -late 1.50
