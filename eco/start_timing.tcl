# ============================================================================
# start_timing.tcl : start database timed under the raised capacitance
# ============================================================================

source flow/$::env(FLOW_LEVEL)/setup.tcl
source eco/common.tcl

# The start still holds banned cells, so it is timed with the kit's own
# Liberty and only the updated wire values.
set kit_update $::env(KIT_UPDATE)

read_kit_liberty $timing_corners
read_db $::env(ECO_START)
source $kit_update/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$flow_level.func.sdc
set_propagated_clock [all_clocks]

file mkdir $flow_results/start
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $flow_results/start/$flow_level.spef
read_spef $flow_results/start/$flow_level.spef
eco_write_lines $flow_results/start/timing.rpt [eco_corner_slacks $timing_corners]
report_stage start
