# ============================================================================
# image.tcl : pictures of the top and its power grid
# ============================================================================

source flow/nle/setup.tcl

set stage place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
    set stage $::env(FLOW_PICTURE_STAGE)
}

read_top_lefs
read_def $flow_results/$stage/$flow_level.def
puts "marked: [mark_spares 3] spare cells"

# The viewer draws nothing without an area once it runs with its window.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# The rails and straps would hide the cells, so the picture of the placement
# leaves out every metal and via layer. The display options stay set from one
# picture to the next, so the picture of the grid turns them on again.
set hidden {}
set shown {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
    lappend shown  -display_option [list Layers/$layer true]
}
save_image -area $area -resolution 0.25 {*}$hidden $flow_results/$stage/$flow_level.png
save_image -area $area -resolution 0.25 {*}$shown  $flow_results/$stage/$flow_level.grid.png

# The routed top's own wiring along the spine and the arm, without the
# rails, the straps and the supply nets
if {$stage eq "route"} {
    set wiring {}
    foreach layer {M1 M8 M9 V7 V8} {
        lappend wiring -display_option [list Layers/$layer false]
    }
    lappend wiring -display_option {Nets/Power false} -display_option {Nets/Ground false}
    save_image -area $area -resolution 0.5 {*}$shown {*}$wiring $flow_results/$stage/$flow_level.wires.png
}
