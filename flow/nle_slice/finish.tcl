# ============================================================================
# finish.tcl : slice fill, final database and netlist
# ============================================================================

source flow/nle_slice/setup.tcl

open_stage route $timing_corners $clock_wire_layer

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells are left out because placed after routing they can break the
# spacing to wires, so every gap in the rows gets a filler.
filler_placement $kit_fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage final
write_spare_map $flow_results/final/$flow_level.spares.txt
write_verilog -remove_cells [list $kit_tap {*}$kit_fillers] $flow_results/final/$flow_level.v

extract_kit_parasitics
check_stage final
report_clock_tree final $timing_corners
report_stage final
