# ============================================================================
# nle_fast.shift.sdc : top constraints at 1.1 GHz, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode figures (ps)
# ----------------------------------------------------------------------------

set sdc_clk_period     10000
set sdc_cfg_clk_period 10000
set sdc_sample_in       3000
set sdc_symbol_in       3000
set sdc_overlap_in      3000
set sdc_overlap_out     3000
set sdc_overlap_out_min  0
set sdc_sample_out      3000
set sdc_config          3000
set sdc_scan_in         3000
set sdc_scan_out        3000

# Shift mode is defined by scan_en held high, which selects every scan input
# and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] nle_fast.sdc]
