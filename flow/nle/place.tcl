# ============================================================================
# place.tcl : top placement, scan stitching and repair
# ============================================================================

source flow/nle/setup.tcl

open_top_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The top's own logic fills only a small share of its rows. A target density
# well above that keeps each unit's cells together near the pins, slices and
# SRAMs that it serves.
run_hook before_place
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set clk_lengths [scan_stitch clk $clk_chains $scan_column $scan_avoid_last]
set cfg_lengths [scan_stitch cfg_clk $cfg_chains $scan_column $scan_avoid_last]
puts "scan: clk chains of $clk_lengths flops, cfg_clk chain of $cfg_lengths"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The top meets its clock at placement without SLVT, and a repair that may
# use it swaps thousands of cells for slack it does not need, so SLVT stays
# out of this stage.
set_dont_use $kit_slvt
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

run_hook before_repair
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage place
save_stage place
write_verilog -remove_cells $kit_tap $flow_results/place/$flow_level.v
