# ============================================================================
# abstract.tcl : abstract of a placed level for the level above
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

read_db $flow_results/place/$flow_level.odb

# Every layer that the level uses is blocked whole above its cells, so the
# level above routes only over what a routed abstract would leave free.
write_abstract_lef -bloat_occupied_layers $flow_results/place/$flow_level.lef
