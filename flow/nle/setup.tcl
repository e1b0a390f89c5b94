# ============================================================================
# setup.tcl : top flow settings and views of the slice
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/nle/outline.tcl

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

# The slice's abstract, and its timing view once the slice is hardened
set slice_lef $::env(FLOW_SLICE_LEF)
set slice_lib $::env(FLOW_SLICE_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set tap_distance   25
set macro_halo     2.0
set signal_layers  M2-M7
set clock_layers   M4-M7

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density  0.60
set clk_chains     {16 17 18 19 20}
set cfg_chains     {21}
set scan_column    6.0

# A chain never ends on the first stage of a synchronizer.
set scan_avoid_last {*_sync.stage1*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top's trees use the slice's low threshold voltage buffers, so that
# both trees scale alike from SS to FF. With regular threshold buffers the
# top's registers came 35 ps after the slices' at SS and 4 ps at FF.
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L

# The slice branch crosses the L on long wires, whose delay does not scale
# from SS to FF. Its buffers are of regular threshold voltage, which scales
# more, so that the branch and the register tree keep one lead at both
# corners.
set clock_branch_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_branch_root    BUFx16f_ASAP7_75t_R
set clock_delay_buffer BUFx2_ASAP7_75t_R
set clock_delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_wire_layer   M5
set clock_max_skew     20
set clock_branch_skew  10
set scan_enable_buffer BUFx12f_ASAP7_75t_R

# Mean arrival at the slice's registers from its clk pin at each corner
# (ps), written by the slice's timing view step with the pin driven without
# a cell, as the top's branch drives it. The slice pins must lead the top's
# registers by this much, within the tolerance, at SS and at FF.
set slice_insertion_delay {}
if {$slice_lib ne ""} {
    foreach corner {SS TT FF} {
        set channel [open [string map [list .SS.lib .$corner.insertion] $slice_lib]]
        dict set slice_insertion_delay $corner [string trim [read $channel]]
        close $channel
    }
}
set clock_lead_tolerance 10


# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF, the corners that sign-off judges.
set timing_corners {SS FF}
set setup_margin   20
set hold_margin    10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment 0.10
set route_passes     3

# Markers of the router's report, less those at the ends of the pins on the
# notch's inner edges. The router takes the area cut out of the die for wide
# metal of another net and marks a short and an end-of-line spacing at each
# such pin end, where nothing is drawn beyond the edge. Only those two types,
# between the pin's own net and that obstruction, on the pin's layer and on
# the edge within a pitch of the pin, are passed by. A marker that cannot be
# read counts as a fault.
proc route_faults {report} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    lassign [inner_corner] corner_x corner_y

    # Pin ends on the notch edges, by net and layer
    set ends [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set reach [expr {[$layer getPitch] / $dbu}]
                lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {$value / $dbu}
                }] x0 y0 x1 y1
                set key [list [[$bterm getNet] getName] [$layer getName]]
                if {abs($x1 - $corner_x) < 0.0005 && $y1 <= $corner_y} {
                    dict lappend ends $key [list x $x1 [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
                } elseif {abs($y0 - $corner_y) < 0.0005 && $x0 >= $corner_x} {
                    dict lappend ends $key [list y $y0 [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
                }
            }
        }
    }

    set file [open $report]
    set text [read $file]
    close $file
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)}
    set markers [regexp -all -inline $pattern $text]
    set faults [expr {[route_violations $report] - [llength $markers] / 8}]
    foreach {- type sources x0 y0 x1 y1 layer} $markers {
        set at_pin 0
        if {$type in {Short Lef58SpacingEndOfLine}
                && [regexp {^net:(\S+) obstruction:$} [string trim $sources] -> net]
                && [dict exists $ends [list $net $layer]]} {
            foreach end [dict get $ends [list $net $layer]] {
                lassign $end axis edge from to
                if {$axis eq "x"} {
                    set across [list $x0 $x1]; set along [list $y0 $y1]
                } else {
                    set across [list $y0 $y1]; set along [list $x0 $x1]
                }
                if {abs([lindex $across 0] - $edge) <= 0.0015 && abs([lindex $across 1] - $edge) <= 0.0015
                        && [lindex $along 0] >= $from && [lindex $along 1] <= $to} {
                    set at_pin 1
                    break
                }
            }
        }
        if {!$at_pin} {
            incr faults
        }
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Opening a stage
# ----------------------------------------------------------------------------

proc read_top_lefs {} {
    global slice_lef
    read_kit_lefs
    read_lef $slice_lef
}

# Until the slice is hardened it has no timing view, and paths into and out
# of it are untimed.
proc read_top_liberty {} {
    global slice_lib
    read_kit_liberty
    if {$slice_lib ne ""} {
        read_liberty $slice_lib
    } else {
        puts "timing: no view of nle_slice, paths at the slice pins are untimed"
    }
}

# The kit gives M8 and M9 no resistance, which stops the drop analysis. They
# get the sheet resistance of M7 (0.4 ohm), as sign-off takes for them.
proc read_top_parasitics {} {
    read_kit_parasitics
    set_layer_rc -layer M8 -resistance 1.0e-2
    set_layer_rc -layer M9 -resistance 1.0e-2
}

proc open_top_netlist {} {
    global flow_level flow_results
    read_top_lefs
    read_top_liberty
    read_verilog $flow_results/synthesis/$flow_level.v
    link_design $flow_level
    read_sdc constraints/$flow_level.func.sdc
    read_top_parasitics
}

proc open_top_stage {previous} {
    global flow_level flow_results
    read_top_liberty
    read_db $flow_results/$previous/$flow_level.odb
    read_sdc constraints/$flow_level.func.sdc
    read_top_parasitics
}

# From the clock tree on, every stage times all corners, the slice too once
# it has a view of each.
proc read_corner_liberty {} {
    global timing_corners slice_lib
    read_kit_liberty $timing_corners
    if {$slice_lib eq ""} {
        puts "timing: no view of nle_slice, paths at the slice pins are untimed"
        return
    }
    foreach corner $timing_corners {
        read_liberty -corner $corner [string map [list .SS. .$corner.] $slice_lib]
    }
}

# Behind the tree the port budgets count from the mean arrival at the
# registers. The constraints pick the register nearest that mean as they are
# read, so the wires are estimated first.
proc open_clocked_stage {previous} {
    global flow_level flow_results clock_wire_layer
    read_corner_liberty
    read_db $flow_results/$previous/$flow_level.odb
    read_top_parasitics
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc constraints/$flow_level.func.sdc
}
