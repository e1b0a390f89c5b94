# ============================================================================
# stage.tcl : opening and saving the database of a stage
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set flow_level   $::env(FLOW_LEVEL)
set flow_results $::env(FLOW_RESULTS)

set_thread_count $::env(FLOW_THREADS)

proc open_netlist {} {
    global flow_level flow_results
    read_kit_lefs
    read_kit_liberty
    read_verilog $flow_results/synthesis/$flow_level.v
    link_design $flow_level
    read_sdc constraints/$flow_level.func.sdc
    read_kit_parasitics
}

proc open_stage {previous} {
    global flow_level flow_results
    read_kit_liberty
    read_db $flow_results/$previous/$flow_level.odb
    read_sdc constraints/$flow_level.func.sdc
    read_kit_parasitics
}

# A stage stops on a timing setup finding (an unconstrained endpoint, a
# missing clock or delay) or a supply net with unconnected shapes.
proc check_stage {stage} {
    global flow_results
    file mkdir $flow_results/$stage
    set report $flow_results/$stage/check_setup.rpt
    check_setup -verbose > $report
    if {[file size $report]} {
        error "$stage: timing setup findings in $report"
    }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} {
            error "$stage: supply net $net is not connected"
        }
    }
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
