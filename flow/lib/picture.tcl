# ============================================================================
# picture.tcl : layout picture of a placed level
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set level   $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)

read_kit_lefs
read_def $results/place/$level.def

save_image -resolution 0.05 $results/place/$level.png
