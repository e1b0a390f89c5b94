# ============================================================================
# after_meco_splice.tcl : wiring check of a spliced metal change
# ============================================================================

# check_wiring looks at the metal alone, so a branch that stops short of the
# old wire, or a cut that leaves a stub, counts here.
set ::meco_wiring_faults [check_wiring -verbose]
