# ============================================================================
# place.tcl : top placement, scan stitching and repair
# ============================================================================

source flow/nle/setup.tcl

open_top_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The top's own logic fills only a small share of its rows. A target density
# well above that keeps each unit's cells together near the pins, slices and
# SRAMs that it serves.
# The timing-driven placer would keep the buffers of its own repair passes,
# 7,734 on this top, of which 4,003 mend no limit alone. The repair after
# placement buffers what breaks a limit or misses setup instead.
run_hook before_place
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set clk_lengths [scan_stitch clk $clk_chains $scan_column $scan_avoid_last]
set cfg_lengths [scan_stitch cfg_clk $cfg_chains $scan_column $scan_avoid_last]
puts "scan: clk chains of $clk_lengths flops, cfg_clk chain of $cfg_lengths"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The top meets its clock at placement without SLVT, and a repair that may
# use it swaps thousands of cells for slack it does not need, so SLVT stays
# out of this stage.
set_dont_use $kit_slvt
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# A port above a slice is reached on M7 straight across the slice. Its
# buffer goes into the spine under the pin, so that the wire between them
# keeps to the pin's track and never runs along the narrow strip at the
# north edge.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set row_slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nle_slice" && [$inst getOrient] eq "R0"} {
        lappend row_slices [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach slice $row_slices {
        if {$pin_x < [$slice xMin] || $pin_x > [$slice xMax] || [$pin yMax] <= [$slice yMax]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set buffer [$iterm getInst]
            $buffer setLocation $pin_x [expr {[$slice yMin] - round(2 * $unit)}]
        }
    }
}

repair_design

run_hook before_repair
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage place
save_stage place
write_verilog -remove_cells $kit_tap $flow_results/place/$flow_level.v
