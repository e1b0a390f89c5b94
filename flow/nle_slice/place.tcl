# ============================================================================
# place.tcl : slice placement, scan stitching and repair
# ============================================================================

source flow/nle_slice/setup.tcl

open_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

insert_spares $spare_pitch
insert_output_spares $spare_output_pitch $spare_output_kinds

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set lengths [scan_stitch clk $scan_chains $scan_column]
puts "scan: chains of $lengths flops"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

# SLVT is held back in the first repair and allowed only for the paths still
# late after it, which keeps its share of the cells near 10%.
run_hook before_repair
set_dont_use $kit_slvt
repair_timing -setup
unset_dont_use $kit_slvt
repair_timing -setup

detailed_placement
fix_spares
optimize_mirroring
check_placement
global_connect
check_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
save_stage place
write_spare_map $flow_results/place/$flow_level.spares.txt
write_verilog -remove_cells $kit_tap $flow_results/place/$flow_level.v
