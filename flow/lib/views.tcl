# ============================================================================
# views.tcl : abstract, netlist, parasitics and SDC of a level
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

set folder $flow_results/views
file mkdir $folder

read_kit_liberty
read_db $flow_results/final/$flow_level.odb
set ::clock_tree_built 1
read_sdc constraints/$flow_level.func.sdc
set_propagated_clock [all_clocks]
write_sdc $folder/$flow_level.sdc

# The level above routes over the level only on layers that it leaves free.
write_abstract_lef -bloat_occupied_layers $folder/$flow_level.lef
write_verilog -remove_cells [list $kit_tap {*}$kit_fillers] $folder/$flow_level.v

# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $folder/$flow_level.spef
