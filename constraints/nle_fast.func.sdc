# ============================================================================
# nle_fast.func.sdc : top constraints at 1.1 GHz, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode figures (ps)
# ----------------------------------------------------------------------------

set sdc_clk_period      909.1
set sdc_cfg_clk_period 4000
set sdc_sample_in       457
set sdc_symbol_in       363
set sdc_overlap_in      326
set sdc_sample_out      410
set sdc_config         1800

# An overlap output drives the neighbor's input over a direct link, so it
# must reach its pin within the neighbor's 326 ps input budget less the
# longest link (86 ps, a fold) and the clock skew allowed between neighbor
# blocks (25 ps), which gives 215 ps and is taken as 214. For the neighbor's
# hold it must not leave earlier than that skew. Both delays are set so that
# the required time at the pin equals the budget after the clock
# uncertainty.
set sdc_overlap_time    214
set sdc_block_skew       25
set sdc_overlap_out     [expr {$sdc_clk_period - $sdc_overlap_time - 30}]
set sdc_overlap_out_min [expr {8 - $sdc_block_skew}]

# The scan ports have no budget of their own at speed. The tester drives and
# samples them close to the block, so they get a fifth of the core period
# outside, which leaves the slices' scan outputs time to cross the top.
set sdc_scan_in         182
set sdc_scan_out        182

# scan_en stays free here, so that its fall before the capture edge is timed
# at speed on every scan enable and clock gate test pin.

source [file join [file dirname [info script]] nle_fast.sdc]
