# ============================================================================
# mode_sdc.tcl : SDC of a level in one mode
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

set mode $::env(VIEW_MODE)
read_kit_liberty
read_db $flow_results/final/$flow_level.odb
set ::clock_tree_built 1
read_sdc $flow_constraints.$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $flow_results/views
write_sdc $flow_results/views/$flow_level.$mode.sdc
