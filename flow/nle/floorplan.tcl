# ============================================================================
# floorplan.tcl : top outline, slices, SRAMs and spine
# ============================================================================

source flow/nle/setup.tcl

open_top_netlist

# ----------------------------------------------------------------------------
# Main sizes (um)
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set dbu          [expr {double([$block getDbUnitsPerMicron])}]
set slice_master [[ord::get_db] findMaster nle_slice]
set slice_width  [expr {[$slice_master getWidth] / $dbu}]
set slice_height [expr {[$slice_master getHeight] / $dbu}]

# The hub is a little wider than S0, so that S1 stands clear of the columns
# of S0 and no slice faces another across the spine.
set hub_width    [expr {$slice_width + 2.0}]
set lms_width    90.0
set channel      10.0
set arm_gap       7.0
set spine_height 30.0
set east_width   10.0
set macro_gap     2.0
set core_margin   0.27

# Macros go on a grid common to the site (0.054) and the M3 and M5 tracks
# (0.036, 0.048), so that the slices' pins stay on track in either
# orientation. Heights go by pairs of rows, which keeps the rail order.
set x_grid 0.432
set y_grid 0.54

proc snap {value grid} {
    format %.3f [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set arm_width   [snap [expr {$core_margin + $slice_width + $lms_width}] $x_grid]
set notch_top   [snap [expr {$core_margin + $slice_height + $arm_gap}] $y_grid]
set spine_top   [snap [expr {$notch_top + $spine_height}] $y_grid]
set row_start   [snap [expr {$core_margin + $hub_width}] $x_grid]
set slice_pitch [snap [expr {$slice_width + $channel}] $x_grid]
set box_width   [snap [expr {$row_start + 2 * $slice_pitch + $slice_width + $east_width}] $x_grid]
set box_height  [format %.3f [expr {ceil(($spine_top + $slice_height + $core_margin) / $kit_row) * $kit_row}]]

# The south-east notch is left out of the die, so it gets no rows, no grid
# and no pins but on its two inner edges. The core stands one row inside the
# die on every edge, the notch's too, so that the outer rails lie whole
# within the die.
set die_outline [list \
    0           0 \
    $arm_width  0 \
    $arm_width  $notch_top \
    $box_width  $notch_top \
    $box_width  $box_height \
    0           $box_height]

set core_outline {}
foreach {x y} $die_outline {
    lappend core_outline \
        [expr {$x == 0 ? $core_margin : $x - $core_margin}] \
        [expr {$y == 0 ? $core_margin : $y == $notch_top ? $y + $core_margin : $y - $core_margin}]
}

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $kit_site
make_kit_tracks

set notch_share [expr {100.0 * ($box_width - $arm_width) * $notch_top / ($box_width * $box_height)}]
puts [format "outline: box %.3f x %.3f um, notch %.3f x %.3f um, %.1f%% of the box" \
    $box_width $box_height [expr {$box_width - $arm_width}] $notch_top $notch_share]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set slices [instances_of nle_slice]
if {[llength $slices] != 4} {
    error "expected 4 instances of nle_slice, found [llength $slices]: $slices"
}

# S0 stands alone in the short arm, mirrored so that its pins face the spine.
# S1 to S3 stand in a row along the north edge, east of the hub.
place_macro -macro_name [lindex $slices 0] -location [list $core_margin $core_margin] -orientation MX
for {set position 1} {$position < 4} {incr position} {
    set x [expr {$row_start + ($position - 1) * $slice_pitch}]
    place_macro -macro_name [lindex $slices $position] -location [list $x $spine_top] -orientation R0
}

# The south overlap pins are reached over S0 on M7. The strip between S0 and
# the south edge is narrower than a row, and a wire that stepped down into it
# beside a pin broke the cut and end-of-line spacing there, so it is blocked
# below M7.
set slice0_box [[$block findInst [lindex $slices 0]] getBBox]
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        0 0 [$slice0_box xMax] [$slice0_box yMin]
}

# ----------------------------------------------------------------------------
# Snapshot SRAMs
# ----------------------------------------------------------------------------

set window_rams [instances_of fakeram7_64x256]
set error_rams  [instances_of fakeram7_64x28]
if {[llength $window_rams] != 2 || [llength $error_rams] != 2} {
    error "expected two of each snapshot SRAM, found $window_rams $error_rams"
}

set window_master [[ord::get_db] findMaster fakeram7_64x256]
set error_master  [[ord::get_db] findMaster fakeram7_64x28]
set window_width  [expr {[$window_master getWidth] / $dbu}]
set window_height [expr {[$window_master getHeight] / $dbu}]
set error_width   [expr {[$error_master getWidth] / $dbu}]

# The SRAM pins are all on the west edge. The ping SRAMs are mirrored and
# the pong SRAMs not, so both face the LMS engine in the channel between.
set ping_x     [snap [expr {$core_margin + $slice_width + $macro_gap}] $x_grid]
set pong_x     [snap [expr {$arm_width - $core_margin - $window_width - $macro_gap / 4}] $kit_column]
set error_y    [snap [expr {$core_margin + $window_height + $macro_gap}] $y_grid]

place_macro -macro_name [lindex $window_rams 0] -location [list $ping_x $core_margin] -orientation MY
place_macro -macro_name [lindex $window_rams 1] -location [list $pong_x $core_margin] -orientation R0
place_macro -macro_name [lindex $error_rams 0] \
    -location [list [snap [expr {$ping_x + $window_width - $error_width}] $kit_column] $error_y] -orientation MY
place_macro -macro_name [lindex $error_rams 1] -location [list $pong_x $error_y] -orientation R0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut around every macro by its halo, which is the keep-out.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $kit_tap \
    -endcap_master  $kit_tap \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------------

# The channels between S1, S2 and S3 carry wires alone. A cell in a channel
# would be wired to the pins above the slices along the narrow strip at the
# north edge, so the rows and taps in the channels are taken out.
proc in_channel {channel box} {
    lassign $channel x0 y0 x1 y1
    expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}

for {set position 1} {$position < 3} {incr position} {
    set west_box [[$block findInst [lindex $slices $position]] getBBox]
    set east_box [[$block findInst [lindex $slices [expr {$position + 1}]]] getBBox]
    set channel [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    foreach row [$block getRows] {
        if {[in_channel $channel [$row getBBox]]} { odb::dbRow_destroy $row }
    }
    foreach inst [$block getInsts] {
        if {[in_channel $channel [$inst getBBox]]} { odb::dbInst_destroy $inst }
    }
}

# ----------------------------------------------------------------------------
# Power grid, pins and feed points
# ----------------------------------------------------------------------------

source flow/nle/pdn.tcl
source flow/nle/pins.tcl
source flow/nle/feed_points.tcl

# M1 holds only cell pins and rails, so routing starts at M2 as in the kit.
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Revision tie cells
# ----------------------------------------------------------------------------

# The revision byte's tie cells and nets stay as synthesized, because the
# placement repair otherwise moves one bit's load onto a neighbouring tie
# cell of the same level and removes the cell.
set revision_ties [get_cells u_config.u_revision.*]
set revision_nets [get_nets u_config.revision*]
if {[llength $revision_ties] != 8 || [llength $revision_nets] != 8} {
    error "revision byte: [llength $revision_ties] tie cells and [llength $revision_nets] nets, 8 expected"
}
set_dont_touch $revision_ties
set_dont_touch $revision_nets

save_stage floorplan
