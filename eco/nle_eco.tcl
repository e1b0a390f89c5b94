# ============================================================================
# nle_eco.tcl : kit update ECO of the routed top
# ============================================================================

source flow/nle/setup.tcl
source flow/nle/clock.tcl
source eco/common.tcl

set banned [eco_read_banned $kit_dir/banned.txt]
set folder $flow_results/route
file mkdir $folder

# ----------------------------------------------------------------------------
# Routed top under the updated views
# ----------------------------------------------------------------------------

# The slice abstract of the ECO equals the start's, so the slice master in
# the database stays. Only the slice's timing views change, and they are
# read here from the slice ECO.
read_corner_liberty
read_db $::env(ECO_START)
read_top_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

remove_fillers
set start_cells [llength [$block getInsts]]
set start_banned [eco_banned_count $banned]

# Every placed cell of the start is locked, so that legalization moves only
# the cells that the ECO adds or widens. The slices, SRAMs and pins are
# fixed already.
set locked [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked [$inst getName] [$inst getLocation]
    }
}
set routed [eco_routed_pins]

# ----------------------------------------------------------------------------
# Replacement of banned cells
# ----------------------------------------------------------------------------

global_route -start_incremental
set slacks [eco_read_slacks $::env(ECO_START_SLACKS)]
lassign [eco_replace_banned $banned $slacks] replaced added removed changed forms
detailed_placement
check_placement
global_connect
global_route -end_incremental

set lines [list [format "%-34s %d" banned_start $start_banned]]
foreach name [lsort [dict keys $replaced]] {
    lappend lines [format "%-34s %d" banned_$name [dict get $replaced $name]]
}
foreach form {twin split plain parity small rebuilt} {
    lappend lines [format "%-34s %d" form_$form [expr {[dict exists $forms $form] ? [dict get $forms $form] : 0}]]
}
lappend lines [format "%-34s %d" cells_added $added]
lappend lines [format "%-34s %d" cells_removed $removed]
lappend lines [format "%-34s %d" cells_changed [llength $changed]]
lappend lines [format "%-34s %d" banned_left [eco_banned_count $banned]]
eco_write_lines $folder/replaced.rpt $lines
if {[eco_banned_count $banned]} {
    error "eco: banned cells left after replacement"
}

# ----------------------------------------------------------------------------
# Timing under the raised capacitance
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/$flow_level.func.sdc
eco_write_lines $folder/replaced_timing.rpt [eco_corner_slacks $timing_corners]

# As in the top's own flow, timing alone is repaired on the routes, first
# without SLVT. As in the slice's ECO, the paths that are still late then
# may take SLVT, and hold is repaired again without it, so that no hold
# buffer is of SLVT. As in the top's flow, the hold repairs and a last setup
# pass hold the overlap outputs to the tightened budgets of
# flow/nle/setup.tcl, after the design has been repaired to the
# constraints' own. The setup repairs keep the logic's form and pins,
# because cones that they rebuilt cost more cells than the slack they
# bought (runs/top_tree_skew.rst).
global_route -start_incremental
run_hook before_repair
run_hook before_clocked_repair
set_dont_use $kit_slvt
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
overlap_output_budgets 1
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
overlap_output_budgets 0
unset_dont_use $kit_slvt
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
overlap_output_budgets 1
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_dont_use $kit_slvt
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
overlap_output_budgets 0
detailed_placement
check_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
eco_write_lines $folder/repaired_timing.rpt [eco_corner_slacks $timing_corners]

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

set unrouted [eco_unroute_changed $routed]
set moved 0
foreach {name location} $locked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} { incr moved }
}
set rerouted [eco_unrouted_count]
puts "eco: $rerouted nets to route, $unrouted of them unrouted here, $moved start cells moved"

lassign [split $signal_layers -] bottom_layer top_layer
for {set pass 1} {$pass <= $route_passes} {incr pass} {
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $folder/drc.rpt
    if {![route_faults $folder/drc.rpt]} break
}

# Extraction drops the router's patches from the database, so the database
# is saved first.
global_connect
save_stage route
extract_kit_parasitics

# Nets that the raised capacitance has brought near the kit's slew limit
# (320 ps at every corner) on the extracted wires get one buffer each
# (eco_slew_nets), which legalization alone places, and only the nets whose
# pins changed are routed again. A repair of the whole design's electrical
# rules here added about 11,800 cells (runs/release_1_3_base.rst).
set slew_limit  320.0
set slew_share  0.9
set slew_buffer BUFx6f_ASAP7_75t_L
set slew_nets [eco_slew_nets $slew_limit $slew_share]
puts "eco: [llength $slew_nets] nets with an input pin above [expr {$slew_share * $slew_limit}] ps: $slew_nets"
set slew_buffers 0
if {[llength $slew_nets]} {
    set routed [eco_routed_pins]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    foreach item $slew_nets {
        eco_buffer_net [lindex $item 0] $slew_buffer
        incr slew_buffers
    }
    detailed_placement
    check_placement
    global_connect
    global_route -end_incremental
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "eco: $slew_buffers slew buffers, [eco_unroute_changed $routed] nets unrouted"
    for {set pass 1} {$pass <= $route_passes} {incr pass} {
        detailed_route \
            -bottom_routing_layer $bottom_layer \
            -top_routing_layer    $top_layer \
            -output_drc           $folder/drc.rpt
        if {![route_faults $folder/drc.rpt]} break
    }
    global_connect
    save_stage route
    extract_kit_parasitics
    set slew_left [eco_slew_nets $slew_limit $slew_share]
    puts "eco: after the slew buffers, [llength $slew_left] nets above [expr {$slew_share * $slew_limit}] ps: $slew_left"
}

# SLVT cells go back to LVT where the routed slack allows, with the overlap
# outputs held to their tightened budgets. The flavours share their layout,
# so no wire changes.
overlap_output_budgets 1
set recovered [eco_recover_slvt $setup_margin $hold_margin]
overlap_output_budgets 0
puts "eco: $recovered SLVT cells taken back to LVT"
save_stage route
write_spef $folder/$flow_level.spef

set markers    [route_violations $folder/drc.rpt]
set violations [route_faults $folder/drc.rpt]
set antennas   [check_antennas -report_file $folder/antenna.rpt]
puts "eco route: $markers router markers, [expr {$markers - $violations}] of them at notch pins, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set lines [list \
    [format "%-34s %d" cells_start $start_cells] \
    [format "%-34s %d" cells_routed [llength [$block getInsts]]] \
    [format "%-34s %d" start_cells_moved $moved] \
    [format "%-34s %d" nets_rerouted $rerouted] \
    [format "%-34s %d" slvt_recovered $recovered] \
    [format "%-34s %d" slew_buffers $slew_buffers]]
eco_write_lines $folder/eco.rpt [concat $lines [eco_cell_figures] [eco_corner_slacks $timing_corners]]
report_wire_length -summary -detailed_route

report_clock_arrivals $folder/clock_arrivals.rpt
report_stage route
if {$violations || $antennas} {
    error "eco route: $violations router violations and $antennas antenna violations left"
}
