# ============================================================================
# nle_slice_fast.shift.sdc : slice constraints at 1.1 GHz, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode figures (ps)
# ----------------------------------------------------------------------------

set sdc_clock_period 10000
set sdc_input_max     3000
set sdc_input_min       20
set sdc_output_max    3000
set sdc_output_min       0

# Shift mode is defined by scan_en held high, which selects every scan input
# and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] nle_slice.sdc]
