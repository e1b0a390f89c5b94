# ============================================================================
# timing_view.tcl : Liberty view of a level at one corner
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

# Only one corner is loaded, because with several the faster views would
# take the slow corner's clock-to-output delays. The top reads the slice's
# view of the same corner, or the scan chains through the slices would have
# no arcs.
set corner $::env(VIEW_CORNER)
read_kit_liberty $corner
if {$flow_level eq "nle"} {
    read_liberty [string map [list .SS. .$corner.] $::env(FLOW_SLICE_LIB)]
}
read_db $flow_results/final/$flow_level.odb
set ::clock_tree_built 1
read_sdc $flow_constraints.views.sdc
set_propagated_clock [all_clocks]

# A driving cell hides set_drive and would be counted into every arc of the
# view, so the view's constraints must leave the inputs without one.
close [file tempfile constraints]
write_sdc $constraints
set file [open $constraints]
set drivers [regexp -all -line {^set_driving_cell } [read $file]]
close $file
file delete $constraints
if {$drivers} {
    error "timing view: $flow_constraints.views.sdc leaves a driving cell on $drivers inputs"
}

read_kit_parasitics
extract_kit_parasitics

file mkdir $flow_results/views
write_timing_model -library_name ${flow_level}_$corner $flow_results/views/$flow_level.$corner.lib

# Mean register clock arrival from the clk port, which the level above
# takes as the level's insertion delay when it balances its own tree. The
# port gets the slew that the top's clock branch gives the slice pins,
# because a sharp edge makes the first stage of the tree 7 ps faster at SS.
set clock_pin_slew {SS 16 TT 13 FF 10}
set_input_transition [dict get $clock_pin_slew $corner] [get_ports clk]
set channel [open $flow_results/views/$flow_level.$corner.insertion w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel
