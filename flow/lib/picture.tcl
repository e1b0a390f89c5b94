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
# The viewer draws nothing without an area once it runs with its window.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

save_image -area $area -resolution 0.05 $results/$stage/$level.png
