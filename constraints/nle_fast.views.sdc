# ============================================================================
# nle_fast.views.sdc : top constraints at 1.1 GHz for its views
# ============================================================================

# Ideal drivers on the inputs, because a driving cell would be counted into
# every arc of the view. A driving cell also hides set_drive and cannot be
# removed once set, so set_driving_cell does nothing while the functional
# constraints are read.
rename set_driving_cell functional_driving_cell
proc set_driving_cell {args} {}

try {
    source [file join [file dirname [info script]] nle_fast.func.sdc]
} finally {
    rename set_driving_cell {}
    rename functional_driving_cell set_driving_cell
}

set_drive 0 [all_inputs]
