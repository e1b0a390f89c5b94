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

# The top's registers lie along the spine, in the arm, in the hub and at
# the east outputs, and a grid of this pitch (um) over them gives clusters
# along all four. The spine crosses a grid line, so centres closer than
# the merge distance (um) become one. The register file gets one of its
# own, with eight free tie cells of each value, so that metal alone can
# set the revision byte.
set spare_pitch       60.0
set spare_merge       50.0
set spare_anchors     {u_config.u_regfile.*}
set spare_anchor_ties 8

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

# The overlap output budgets count from the register nearest the mean
# clock arrival. With the slice views that is a register of the top, whose
# clock path shares the top's tree with the overlap output registers. With
# the slices flat it may lie in a slice, whose clock path shares only the
# clk port with them, so that the flat check then gets no reconvergence
# credit and reads those outputs about 16.5 ps tighter on hold at FF and
# 23 to 28 ps tighter on setup at SS (runs/top_flat_overlap_hold.rst). The
# repairs therefore hold the overlap outputs to budgets tighter by these
# allowances on both sides, in passes of their own after the design has
# been repaired to the constraints' budgets, and the constraints' budgets
# come back after each repair. With the setup side tightened, a hold buffer
# cannot take an overlap output's setup below the allowance.
set overlap_setup_allowance 45
set overlap_hold_allowance  16

# Overlap output budgets, tightened by the allowances above (tight 1) or as
# the constraints give them (tight 0).
proc overlap_output_budgets {tight} {
    global sdc_overlap_out sdc_overlap_out_min overlap_setup_allowance overlap_hold_allowance
    set ports [get_ports {ovl_n_out_* ovl_s_out_*}]
    set reference [at_mean_arrival clk]
    set setup_extra [expr {$tight ? $overlap_setup_allowance : 0}]
    set hold_extra  [expr {$tight ? $overlap_hold_allowance : 0}]
    set_output_delay {*}$reference -max [expr {$sdc_overlap_out + $setup_extra}] $ports
    set_output_delay {*}$reference -min [expr {$sdc_overlap_out_min - $hold_extra}] $ports
}

# Options of the hold repair that a hook may add for the layout tool in use
# (tools/hooks); with none the repair takes its own defaults.
set hold_repair_options {}

# Setup at SS to the constraints' budgets, then setup and hold with the
# overlap outputs held to the tightened ones.
proc repair_clocked_timing {} {
    global setup_margin hold_margin hold_repair_options
    repair_timing -setup -setup_margin $setup_margin
    overlap_output_budgets 1
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    overlap_output_budgets 0
}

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
    global flow_level flow_results flow_constraints
    read_top_lefs
    read_top_liberty
    read_verilog $flow_results/synthesis/$flow_level.v
    link_design $flow_level
    read_sdc $flow_constraints.func.sdc
    read_top_parasitics
}

proc open_top_stage {previous} {
    global flow_level flow_results flow_constraints
    read_top_liberty
    read_db $flow_results/$previous/$flow_level.odb
    read_sdc $flow_constraints.func.sdc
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
    global flow_level flow_results flow_constraints clock_wire_layer
    read_corner_liberty
    read_db $flow_results/$previous/$flow_level.odb
    read_top_parasitics
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $flow_constraints.func.sdc
}

# ----------------------------------------------------------------------------
# Threshold swaps on the routed wires
# ----------------------------------------------------------------------------

# Setup slack at SS to aim for, and hold slack at FF that a swap may not
# take the design below (ps)
set swap_setup_target 10
set swap_hold_floor    5

# The next faster flavour of a cell, or "" where there is none in the
# database or the flavour is not allowed
proc faster_master {name allow_slvt} {
    if {[string match *_ASAP7_75t_R $name]} {
        set next [string map {_ASAP7_75t_R _ASAP7_75t_L} $name]
    } elseif {$allow_slvt && [string match *_ASAP7_75t_L $name]} {
        set next [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]
    } else {
        return ""
    }
    if {[[ord::get_db] findMaster $next] eq "NULL" || ![llength [get_lib_cells -quiet */$next]]} {
        return ""
    }
    return $next
}

# Data cells of a path: the instances of its output pins that drive no clock
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} continue
        if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
        if {[get_property $cell is_macro]} continue
        lappend cells $cell
    }
    return $cells
}

# Swaps every data cell of the worst SS path to its next faster flavour,
# round by round, while paths lie under the target. A round is taken back,
# and its endpoint passed by, where the endpoint gains nothing or the worst
# FF hold slack falls under the floor (or under its start, where that is
# lower). A cell keeps its footprint and pins
# in each flavour, so no wire or placement changes. Returns the swaps.
proc swap_late_paths {allow_slvt} {
    global swap_setup_target swap_hold_floor
    set hold_floor [expr {min($swap_hold_floor, [worst_slack -corner FF -min])}]
    set swaps 0
    set done {}
    for {set round 0} {$round < 400} {incr round} {
        set path ""
        foreach candidate [find_timing_paths -path_delay max -corner SS -sort_by_slack \
                               -group_path_count 100 -endpoint_path_count 1 -slack_max $swap_setup_target] {
            if {[get_full_name [get_property $candidate endpoint]] ni $done} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} break
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set changed {}
        foreach cell [path_cells $path] {
            set master [get_property $cell ref_name]
            set next [faster_master $master $allow_slvt]
            if {$next eq ""} continue
            replace_cell $cell $next
            lappend changed $cell $master
        }
        set after [get_property [lindex [find_timing_paths -path_delay max -corner SS -to [get_property $path endpoint]] 0] slack]
        if {![llength $changed] || $after < $slack + 0.1 || [worst_slack -corner FF -min] < $hold_floor} {
            foreach {cell master} $changed { replace_cell $cell $master }
            lappend done $endpoint
            continue
        }
        incr swaps [expr {[llength $changed] / 2}]
    }
    return $swaps
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade's own settings, named by the Makefile, replace those above.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
