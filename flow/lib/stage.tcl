# ============================================================================
# stage.tcl : opening and saving the database of a stage
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] spares.tcl]

set flow_level   $::env(FLOW_LEVEL)
set flow_results $::env(FLOW_RESULTS)

# A speed grade reads constraints of its own, named by the Makefile.
set flow_constraints constraints/$flow_level
if {[info exists ::env(FLOW_CONSTRAINTS)] && $::env(FLOW_CONSTRAINTS) ne ""} {
    set flow_constraints $::env(FLOW_CONSTRAINTS)
}

set_thread_count $::env(FLOW_THREADS)

# LEF and Liberty files that the Makefile adds to the kit's views, such as
# the abstract and timing view of a level below
proc read_extra_lefs {} {
    foreach file [env_list FLOW_EXTRA_LEFS] {
        read_lef $file
    }
}

proc read_extra_liberty {{corners SS}} {
    foreach file [env_list FLOW_EXTRA_LIBS] {
        if {[llength $corners] == 1} {
            read_liberty $file
            continue
        }
        foreach corner $corners {
            read_liberty -corner $corner $file
        }
    }
}

proc env_list {name} {
    expr {[info exists ::env($name)] ? $::env($name) : {}}
}

proc open_netlist {} {
    global flow_level flow_results flow_constraints
    read_kit_lefs
    read_extra_lefs
    read_kit_liberty
    read_extra_liberty
    read_verilog $flow_results/synthesis/$flow_level.v
    link_design $flow_level
    read_sdc $flow_constraints.func.sdc
    read_kit_parasitics
}

# From the clock tree on, clocks are propagated and the SDC's port budgets
# count from the registers' mean clock arrival. The SDC picks the register
# nearest that mean as it is read, so the wires are estimated first, the
# clock wires by the layer given.
proc open_stage {previous {corners SS} {clock_layer M5}} {
    global flow_level flow_results flow_constraints
    read_kit_liberty $corners
    read_extra_liberty $corners
    read_db $flow_results/$previous/$flow_level.odb
    read_kit_parasitics
    set ::clock_tree_built [expr {$previous ni {floorplan scan place}}]
    if {$::clock_tree_built} {
        set_wire_rc -clock -layer $clock_layer
        estimate_parasitics -placement
    }
    read_sdc $flow_constraints.func.sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# A stage stops on an illegal macro, a timing setup finding (an
# unconstrained endpoint, a missing clock or delay) or a supply net with
# unconnected shapes.
proc check_stage {stage} {
    global flow_results
    set faults [macro_faults]
    if {[llength $faults]} {
        error "$stage: illegal macros: [join $faults {; }]"
    }
    file mkdir $flow_results/$stage
    set report $flow_results/$stage/check_setup.rpt
    check_setup -verbose > $report
    set findings [setup_findings $report $::setup_exempt]
    if {[llength $findings]} {
        error "$stage: timing setup findings in $report: [lrange $findings 0 3]"
    }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} {
            error "$stage: supply net $net is not connected"
        }
    }
}

# Every macro must be fixed, unrotated, on the manufacturing grid, inside the
# die outline and clear of the other macros.
proc macro_faults {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set outline [die_points]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        set corners [list \
            [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
            [list [$box xMax] [$box yMax]] [list [$box xMin] [$box yMax]]]

        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is rotated [$inst getOrient]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set outside 0
        foreach corner $corners {
            if {![inside_outline $outline {*}$corner]} { set outside 1 }
        }
        foreach point $outline {
            lassign $point x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set outside 1 }
        }
        if {$outside} {
            lappend faults "$name reaches outside the die"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    return $faults
}

# Corners of the die outline in database units. Some builds hand the point
# vector back as a list, others as an object with size and get.
proc die_points {} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    if {[llength [lindex $points 0]] != 2} {
        set vector $points
        set points {}
        for {set index 0} {$index < [$vector size]} {incr index} {
            set point [$vector get $index]
            lappend points [list [$point getX] [$point getY]]
        }
    }
    return $points
}

# A point on the edge of a rectilinear outline counts as inside.
proc inside_outline {outline x y} {
    set crossings 0
    foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $first x0 y0
        lassign $second x1 y1
        if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} { return 1 }
        if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} { return 1 }
        if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} { incr crossings }
    }
    expr {$crossings % 2}
}

# The DEF goes with the database because other programs cannot read it.
proc save_stage {stage} {
    global flow_level flow_results
    file mkdir $flow_results/$stage
    write_def $flow_results/$stage/$flow_level.def
    write_db  $flow_results/$stage/$flow_level.odb
}

# The tool's own commands for a point of the flow stay with the tool, so
# they are sourced from its hook folder where it has a file for that point.
proc run_hook {point} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set file $::env(FLOW_HOOKS)/$point.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}
