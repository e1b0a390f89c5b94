# ============================================================================
# nle_slice.func.sdc : slice constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode figures (ps)
# ----------------------------------------------------------------------------

set sdc_clock_period  975.6
set sdc_input_max     550
set sdc_input_min      20
set sdc_output_max    500
set sdc_output_min      0

# scan_en stays free here, so that its fall before the capture edge is timed
# at speed on every scan enable and clock gate test pin.

source [file join [file dirname [info script]] nle_slice.sdc]
