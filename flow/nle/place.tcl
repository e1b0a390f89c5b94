# ============================================================================
# place.tcl : top placement, scan stitching and repair
# ============================================================================

source flow/nle/setup.tcl

open_top_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Output registers beside their pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# The register that drives a port and the buffers and inverters on the way,
# from the port back to the register
proc port_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    while {$net ne "" && $net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        lappend chain $driver
        if {[[$driver getMaster] findMTerm CLK] ne "NULL"} { return $chain }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    error "no register drives port [$bterm getName]"
}

# Left to itself the placer puts each overlap output register between its
# soft-symbol input at the inner corner and its pin. Each is placed under its
# pin with the inverter behind its inverting scan output, in the hub for the
# north edge and just above S0 for the south edge, whose pins are reached
# over S0, so that the output time stays short whatever the input side
# needs. They stay fixed while the rest is placed around them, and are
# legalized with it.
set slice0_box [[$block findInst u_slice0] getBBox]
set die_top    [[$block getDieArea] yMax]
set edge_gap   [expr {round(2.0 * $unit)}]
set halo_gap   [expr {round(($macro_halo + 1.0) * $unit)}]
set overlap_cells {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ovl_?_out_* $name]} continue
    set pin   [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[string match ovl_n_* $name]} {
        set y [expr {$die_top - $edge_gap}]
    } else {
        set y [expr {[$slice0_box yMax] + $halo_gap}]
    }
    foreach inst [port_chain $bterm] {
        $inst setLocation $pin_x $y
        $inst setPlacementStatus FIRM
        lappend overlap_cells $inst
    }
}

# The corrected-sample output registers go under their east pins in the
# same way. The placer had put them as far as 280 um inside, where the
# output time missed by up to 350 ps and the repair then added some 3,000
# buffers, differing from build to build.
set die_right [[$block getDieArea] xMax]
foreach bterm [$block getBTerms] {
    if {![string match eq_out_* [$bterm getName]]} continue
    set pin   [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach inst [port_chain $bterm] {
        $inst setLocation [expr {$die_right - $edge_gap - [[$inst getMaster] getWidth]}] $pin_y
        $inst setPlacementStatus FIRM
        lappend overlap_cells $inst
    }
}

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

foreach inst $overlap_cells {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

insert_spares $spare_pitch $spare_merge $spare_anchors $spare_anchor_ties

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

# A port on the north or south edge beyond a slice that stands against that
# edge is reached on M7 straight across the slice. Its buffer goes to the slice's far side under the pin, so that the wire
# between them keeps to the pin's track and never runs along the narrow
# strip at the die edge.
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nle_slice"} {
        lappend slice_boxes [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach slice $slice_boxes {
        if {$pin_x < [$slice xMin] || $pin_x > [$slice xMax]} continue
        if {[$pin yMax] == $die_top && $die_top - [$slice yMax] < $unit} {
            set y [expr {[$slice yMin] - round(2 * $unit)}]
        } elseif {[$pin yMin] == 0 && [$slice yMin] < $unit} {
            set y [expr {[$slice yMax] + round(2 * $unit)}]
        } else {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            [$iterm getInst] setLocation $pin_x $y
        }
    }
}

repair_design

run_hook before_repair
repair_timing -setup

detailed_placement
fix_spares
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
write_spare_map $flow_results/place/$flow_level.spares.txt
write_verilog -remove_cells $kit_tap $flow_results/place/$flow_level.v
