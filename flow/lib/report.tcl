# ============================================================================
# report.tcl : timing, area and threshold reports of a stage
# ============================================================================

# Standard cells of each threshold voltage, taps and fill left out.
proc threshold_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

# Cells on the worst setup path, launch register left out.
proc worst_path_depth {} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
            incr depth
        }
    }
    return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $depth]
}

proc report_stage {stage} {
    global flow_level flow_results
    set folder $flow_results/$stage
    file mkdir $folder

    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $folder/setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $folder/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt

    set counts [threshold_counts]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    lassign [worst_path_depth] start end depth

    set lines [list \
        [format "%-22s %s"   stage $stage] \
        [format "%-22s %.1f" setup_wns_ps [worst_slack -max]] \
        [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max]] \
        [format "%-22s %.1f" hold_wns_ps  [worst_slack -min]] \
        [format "%-22s %d"   cells $cells] \
        [format "%-22s %.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]] \
        [format "%-22s %s"   worst_start $start] \
        [format "%-22s %s"   worst_end $end] \
        [format "%-22s %d"   worst_depth $depth]]

    set summary [open $folder/summary.txt w]
    puts $summary [join $lines "\n"]
    close $summary
    report_design_area
    puts [join $lines "\n"]
}

# Insertion delay and skew of each clock at every corner. The mean arrival
# at the register clock pins is the figure that the level above balances
# against.
proc report_clock_tree {stage corners} {
    global flow_results
    set folder $flow_results/$stage
    file mkdir $folder
    set lines {}
    foreach clock [get_name [all_clocks]] {
        foreach corner $corners {
            lappend lines [format "%-22s %.1f" latency_${clock}_${corner}_ps [mean_clock_arrival $clock $corner]]
        }
    }
    set report [open $folder/clock.rpt w]
    puts $report [join $lines "\n"]
    close $report
    foreach corner $corners {
        report_clock_latency -corner $corner -digits 1 >> $folder/clock.rpt
        report_clock_skew -corner $corner -digits 1 >> $folder/clock.rpt
    }
    puts [join $lines "\n"]
}

# Markers that the router's own report lists, one per violation
proc route_violations {report} {
    if {![file exists $report]} { return 0 }
    set text [read [open $report]]
    regexp -all {violation type} $text
}
