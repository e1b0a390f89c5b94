# ============================================================================
# nle_slice_eco.tcl : kit update ECO of the routed slice
# ============================================================================

source flow/nle_slice/setup.tcl
source eco/common.tcl

set banned [eco_read_banned $kit_dir/banned.txt]
set folder $flow_results/route
file mkdir $folder

# ----------------------------------------------------------------------------
# Routed slice under the updated views
# ----------------------------------------------------------------------------

# The start database holds the banned cells' LEF views, but the updated
# Liberty has no timing for them, so no repair below can choose one.
read_kit_liberty $timing_corners
read_db $::env(ECO_START)
read_kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

remove_fillers
set start_cells [llength [$block getInsts]]
set start_banned [eco_banned_count $banned]

# Every placed cell of the start is locked, so that legalization moves only
# the cells that the ECO adds or widens. The outline, pins, memory and tree
# are fixed or locked with them.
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

set slacks [eco_read_slacks $::env(ECO_START_SLACKS)]
global_route -start_incremental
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

proc eco_route {folder} {
    global signal_layers
    detailed_route \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1] \
        -output_drc           $folder/drc.rpt
    set violations [route_violations $folder/drc.rpt]
    if {$violations} {
        error "eco route: $violations router violations left"
    }
}

# Start cells are held in place while the recoveries legalize their few
# new cells.
proc eco_hold_start {locked status} {
    set block [ord::get_db_block]
    foreach name [dict keys $locked] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc constraints/$flow_level.func.sdc
set_propagated_clock [all_clocks]

# For the record of the ECO's cost, the replacement alone can be routed,
# extracted and saved without any repair (ECO_REPLACEMENT_ONLY=1).
if {[env_list ECO_REPLACEMENT_ONLY] ne ""} {
    eco_unroute_changed $routed
    eco_route $folder
    extract_kit_parasitics
    eco_write_lines $folder/replaced_timing.rpt [concat [eco_cell_figures] [eco_corner_slacks $timing_corners]]
    write_db $folder/replaced.odb
    exit
}

estimate_parasitics -global_routing
eco_write_lines $folder/replaced_timing.rpt [concat [eco_cell_figures] [eco_corner_slacks $timing_corners]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair follows the flow's order and margins. SLVT is allowed only for the
# paths that are still late after a repair without it. Hold is repaired to
# the flow's margin, or to the start's worst hold where that is lower, so
# that no path that the ECO left alone is padded.
set hold_target $hold_margin
foreach line [split [read [open $flow_results/start/timing.rpt]] "\n"] {
    if {[regexp {^hold_wns_FF_ps\s+(\S+)} $line -> start_hold]} {
        set hold_target [expr {min($hold_margin, $start_hold)}]
    }
}
global_route -start_incremental
repair_design
run_hook before_repair
set_dont_use $kit_slvt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_target
unset_dont_use $kit_slvt
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
eco_write_lines $folder/repaired_timing.rpt [concat [eco_cell_figures] [eco_corner_slacks $timing_corners]]

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# Every net whose pins were changed or moved loses its wires, where the
# router or the repair has not removed them already.
set unrouted [eco_unroute_changed $routed]
set moved 0
foreach {name location} $locked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} { incr moved }
}
set rerouted [eco_unrouted_count]
puts "eco: $rerouted nets to route after the repair, $unrouted of them unrouted here, $moved start cells moved"
eco_route $folder

# Extraction drops the router's patches from the database, so the database
# is saved first.
save_stage route
extract_kit_parasitics
eco_write_lines $folder/routed_timing.rpt [concat [eco_cell_figures] [eco_corner_slacks $timing_corners]]

# ----------------------------------------------------------------------------
# Recovery of repair buffers
# ----------------------------------------------------------------------------

# The repair bought slack for its margin on global routes, and the routed
# slice has more. The buffers that the repair added come out where the
# routed slack allows (hook after_eco_route), and the router wires their
# nets again. Buffers of the start stay, because its placement is frozen,
# and so do the spare buffers, which are firm and would pass for new ones.
set eco_new_buffers {}
foreach inst [$block getInsts] {
    if {[dict exists $locked [$inst getName]] || [spare_is_spare $inst]} continue
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
        lappend eco_new_buffers [$inst getName]
    }
}
set eco_setup_margin $setup_margin
set eco_hold_floor   [expr {min($hold_target, [worst_slack -corner FF -min])}]
set eco_buffers_removed 0
set routed [eco_routed_pins]
run_hook after_eco_route
puts "eco: $eco_buffers_removed of [llength $eco_new_buffers] repair buffers taken out"
if {$eco_buffers_removed} {
    global_route -start_incremental
    eco_hold_start $locked LOCKED
    detailed_placement
    eco_hold_start $locked PLACED
    check_placement
    global_connect
    global_route -end_incremental
    set unrouted [eco_unroute_changed $routed]
    puts "eco: [eco_unrouted_count] nets to route after the buffer recovery, $unrouted of them unrouted here"
    eco_route $folder
    save_stage route
    extract_kit_parasitics
}
eco_write_lines $folder/unbuffered_timing.rpt [concat [eco_cell_figures] [eco_corner_slacks $timing_corners]]

# ----------------------------------------------------------------------------
# Recovery of cell sizes
# ----------------------------------------------------------------------------

# Cells that the frozen placement lets change (synthesis names, the
# repair's and the ECO's own) are made smaller where the routed slack
# allows, and the limits of slew and load are repaired again. Spare cells
# are firm, so they would pass for the ECO's own, but they keep their
# masters for a later metal change.
set changeable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[spare_is_spare $inst]} continue
    if {![dict exists $locked $name] || [string match _* $name] || [string match remap* $name]} {
        lappend changeable $name
    }
}
set routed [eco_routed_pins]
set sized [eco_recover_size $setup_margin $changeable]
puts "eco: $sized cells made smaller"
if {$sized} {
    global_route -start_incremental
    repair_design
    eco_hold_start $locked LOCKED
    detailed_placement
    eco_hold_start $locked PLACED
    check_placement
    global_connect
    global_route -end_incremental
    set unrouted [eco_unroute_changed $routed]
    puts "eco: [eco_unrouted_count] nets to route after the size recovery, $unrouted of them unrouted here"
    eco_route $folder
    save_stage route
    extract_kit_parasitics
}
eco_write_lines $folder/sized_timing.rpt [concat [eco_cell_figures] [eco_corner_slacks $timing_corners]]

# ----------------------------------------------------------------------------
# Recovery of SLVT cells
# ----------------------------------------------------------------------------

# SLVT cells go back to LVT where the routed slack allows. The flavours share
# their layout, so no wire changes.
set recovered [eco_recover_slvt $setup_margin $hold_margin]
puts "eco: $recovered SLVT cells taken back to LVT"
save_stage route
extract_kit_parasitics

set antennas [check_antennas -report_file $folder/antenna.rpt]
if {$antennas} {
    error "eco route: $antennas antenna violations left"
}
check_stage route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set lines [list \
    [format "%-34s %d" cells_start $start_cells] \
    [format "%-34s %d" cells_routed [llength [$block getInsts]]] \
    [format "%-34s %d" start_cells_moved $moved] \
    [format "%-34s %d" buffers_removed $eco_buffers_removed] \
    [format "%-34s %d" cells_made_smaller $sized] \
    [format "%-34s %d" slvt_recovered $recovered]]
eco_write_lines $folder/eco.rpt [concat $lines [eco_cell_figures] [eco_corner_slacks $timing_corners]]
report_wire_length -summary -detailed_route
report_clock_tree route $timing_corners
report_stage route
