# ============================================================================
# cts.tcl : slice clock tree, timing and hold repair
# ============================================================================

source flow/nle_slice/setup.tcl

open_stage place $timing_corners $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder would give the memory a tree of its own, clocked well
# before the registers. Its clock pin is taken off the clock net here and
# given a buffer beside the leaf buffer nearest to it once the tree is built,
# so it is clocked with the registers without loading their leaf.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set sram $inst }
}
set sram_clock [$sram findITerm clk]
$sram_clock disconnect

# The kit prices clock wires at 51 ohm/um, while the tree is routed on M5
# at 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf  $clock_root_buffer \
    -buf_list  $clock_buffers \
    -max_skew  $clock_max_skew

# A leaf buffer drives a clock net that reaches register clock pins.
proc nearest_leaf_buffer {x y} {
    set best ""
    set best_distance inf
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[[$iterm getMTerm] getName] eq "CLK"} { incr registers }
        }
        if {$driver eq "" || !$registers} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    return $best
}

# The memory's buffer stands just outside its keep-out, west of its clock
# pin, and detailed placement legalizes it with the repairs.
set pin_box [$sram_clock getBBox]
set buffer_x [expr {[$pin_box xMin] - round(($sram_halo + 1.0) * $unit)}]
set leaf_buffer [nearest_leaf_buffer $buffer_x [$pin_box yMin]]
set sram_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
[$sram_buffer findITerm Y] connect $sram_net
$sram_clock connect $sram_net
$sram_buffer setLocation $buffer_x [$pin_box yMin]
$sram_buffer setPlacementStatus PLACED
puts "clock: [$sram getName]/clk driven beside [$leaf_buffer getName]"

# The port budgets follow the tree from here on.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_constraints.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design

# As at placement, SLVT is allowed only for the paths that are still late
# after a repair without it. Hold cells never need it.
run_hook before_repair
set_dont_use $kit_slvt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $kit_slvt
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement
global_connect
check_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_tree cts $timing_corners
report_stage cts
save_stage cts
