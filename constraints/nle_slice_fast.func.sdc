# ============================================================================
# nle_slice_fast.func.sdc : slice constraints at 1.1 GHz, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode figures (ps)
# ----------------------------------------------------------------------------

# The port budgets keep their share of the core period of the 1.025 GHz
# grade (550 and 500 of 975.6 ps).
set sdc_clock_period  909.1
set sdc_input_max     512
set sdc_input_min      20
set sdc_output_max    466
set sdc_output_min      0

# scan_en stays free here, so that its fall before the capture edge is timed
# at speed on every scan enable and clock gate test pin.

source [file join [file dirname [info script]] nle_slice.sdc]
