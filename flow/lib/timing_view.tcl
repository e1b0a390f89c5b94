# ============================================================================
# timing_view.tcl : Liberty view of a level at one corner
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

# Only one corner is loaded, because with several the faster views would
# take the slow corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
read_kit_liberty $corner
read_db $flow_results/final/$flow_level.odb
set ::clock_tree_built 1
read_sdc constraints/$flow_level.views.sdc
set_propagated_clock [all_clocks]
read_kit_parasitics
extract_kit_parasitics

file mkdir $flow_results/views
write_timing_model -library_name ${flow_level}_$corner $flow_results/views/$flow_level.$corner.lib
