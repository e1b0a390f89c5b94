# ============================================================================
# nle.views.sdc : top constraints for its timing views
# ============================================================================

source [file join [file dirname [info script]] nle.func.sdc]

# Ideal drivers on the inputs, because a driving cell would be counted into
# every arc of the view.
set_drive 0 [all_inputs]
