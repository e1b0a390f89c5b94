# ============================================================================
# meco_picture.tcl : routed level with the metal change marked
# ============================================================================

source flow/lib/kit.tcl

set level   $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)

read_kit_lefs
foreach file [expr {[info exists ::env(FLOW_EXTRA_LEFS)] ? $::env(FLOW_EXTRA_LEFS) : {}}] {
    read_lef $file
}
read_def $results/final/$level.def

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------------

# Used spares take the first highlight colour and the rerouted nets the
# second. Metal and fill stay hidden, so that the marks stand on the cells.
set spares 0
foreach line [split [read [open $results/patch/spares_used.txt]] "\n"] {
    if {[llength $line] < 2 || [string match #* $line] || [lindex $line 0] eq "spare"} continue
    gui::highlight_inst [lindex $line 0] 0
    incr spares
}
set nets 0
foreach line [split [read [open $results/patch/route.txt]] "\n"] {
    if {[llength $line] < 2} continue
    # The name as written, with the escapes of a bus bit that the database
    # keeps
    gui::highlight_net [lindex [split $line] 1] 1
    incr nets
}
puts "marked: $spares spares used, $nets nets rerouted"

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Instances/Physical/Fill cell} false]

set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -resolution 0.1 {*}$options $results/record/$level.png
puts "picture: $results/record/$level.png"
