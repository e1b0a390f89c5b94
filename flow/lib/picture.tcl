# ============================================================================
# picture.tcl : layout picture of a level at one stage
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] spares.tcl]

set level   $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set stage   place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
  set stage $::env(FLOW_PICTURE_STAGE)
}

read_kit_lefs
read_def $results/$stage/$level.def

# Spare cells in magenta
puts "marked: [mark_spares 3] spare cells"
save_image -resolution 0.05 $results/$stage/$level.png
