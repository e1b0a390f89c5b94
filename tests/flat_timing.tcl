# ============================================================================
# flat_timing.tcl : top timing with the slices flat
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/spares.tcl

set step $::env(FLAT_STEP)

proc need_file {file} {
    if {![file exists $file]} {
        puts "FAIL  missing $file"
        exit 1
    }
    return $file
}

# ----------------------------------------------------------------------------
# Parasitics of one level at one corner
# ----------------------------------------------------------------------------

if {$step eq "extract"} {
    read_db [need_file $::env(FLAT_DATABASE)]

    # The technology LEF gives the cuts no resistance, so each takes the
    # kit's estimate (kilohms a cut), as the sign-off extraction does.
    set channel [open [need_file $::env(FLAT_RC)]]
    set estimates [read $channel]
    close $channel
    foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $estimates] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    }

    # The kit's rules hold a single model, so every corner takes model 0.
    define_process_corner -ext_model_index 0 $::env(FLAT_CORNER)
    extract_parasitics -ext_model_file [need_file $::env(FLAT_RULES)]
    write_spef $::env(FLAT_SPEF)
    exit 0
}

# ----------------------------------------------------------------------------
# One mode at one corner, the slices flat or as timing models
# ----------------------------------------------------------------------------

# Slack, startpoint and endpoint of the worst path through the pins
proc worst_through {side pins} {
    set end [lindex [find_timing_paths -path_delay $side -through $pins -sort_by_slack] 0]
    if {$end eq ""} {
        return "none - -"
    }
    format "%.1f %s %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# The slack in ps, or an error where nothing is timed on that side.
proc slack_figure {side} {
    set slack [worst_slack -$side]
    if {abs($slack) > 1e20} {
        error "no path is timed for [expr {$side eq "max" ? "setup" : "hold"}]"
    }
    format %.1f $slack
}

if {$step eq "time"} {
    set view   $::env(FLAT_VIEW)
    set corner $::env(FLAT_CORNER)
    set folder $::env(FLAT_FOLDER)
    file mkdir $folder

    read_kit_liberty $corner
    if {$view eq "model"} {
        read_liberty [need_file $::env(FLAT_SLICE_LIB)]
    } else {
        read_verilog [need_file $::env(FLAT_SLICE_NETLIST)]
    }
    read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
    link_design nle

    set slices [get_cells -filter "ref_name == nle_slice"]
    if {![llength $slices]} {
        puts "FAIL  no slice instance in $::env(FLAT_TOP_NETLIST)"
        exit 1
    }
    read_spef [need_file $::env(FLAT_TOP_SPEF)]
    if {$view eq "flat"} {
        foreach slice $slices {
            read_spef -path [get_full_name $slice] [need_file $::env(FLAT_SLICE_SPEF)]
        }
    }

    # Outputs that drive no pin, such as unused memory read bits, have no
    # wires in either SPEF and are left out.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        puts "FAIL  [llength $bare] loaded drivers unannotated, first [lrange $bare 0 2]"
        exit 1
    }

    # The SDC picks the register nearest the mean clock arrival as the
    # reference of its port budgets, so it is read after the parasitics.
    set ::clock_tree_built 1
    read_sdc [need_file $::env(FLAT_SDC)]
    set_propagated_clock [all_clocks]

    # Every register clocked and every endpoint timed, spares aside
    check_setup -verbose -unconstrained_endpoints -no_clock > $folder/$view.check_setup.rpt
    set findings [setup_findings $folder/$view.check_setup.rpt $setup_exempt]
    if {[llength $findings]} {
        puts "FAIL  unclocked or unconstrained endpoints in $folder/$view.check_setup.rpt: [lrange $findings 0 2]"
        exit 1
    }

    report_checks -path_delay max -group_path_count 10 -format end > $folder/$view.setup.rpt
    report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1 >> $folder/$view.setup.rpt
    report_checks -path_delay min -group_path_count 20 -format end > $folder/$view.hold.rpt
    report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1 >> $folder/$view.hold.rpt

    # Paths that enter or leave a slice
    set boundary [get_pins -of_objects $slices]
    report_checks -path_delay max -through $boundary -group_path_count 10 -format end > $folder/$view.boundary.rpt
    report_checks -path_delay min -through $boundary -group_path_count 10 -format end >> $folder/$view.boundary.rpt
    report_checks -path_delay min_max -through $boundary -digits 1 >> $folder/$view.boundary.rpt

    set figures [list \
        [format "%-16s %s" setup_wns      [slack_figure max]] \
        [format "%-16s %.1f" setup_tns    [total_negative_slack -max]] \
        [format "%-16s %s" hold_wns       [slack_figure min]] \
        [format "%-16s %.1f" hold_tns     [total_negative_slack -min]] \
        [format "%-16s %s" boundary_setup [worst_through max $boundary]] \
        [format "%-16s %s" boundary_hold  [worst_through min $boundary]]]
    set file [open $folder/$view.txt w]
    puts $file [join $figures \n]
    close $file
    puts [join $figures \n]
    exit 0
}

# ----------------------------------------------------------------------------
# Table of every mode and corner
# ----------------------------------------------------------------------------

proc read_figures {file} {
    set figures [dict create]
    if {![file exists $file]} {
        return $figures
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $figures
}

proc figure {figures key} {
    if {![dict exists $figures $key]} {
        return ""
    }
    set value [lindex [dict get $figures $key] 0]
    expr {[string is double -strict $value] ? $value : ""}
}

if {$step eq "table"} {
    set results $::env(FLAT_RESULTS)
    set passed 0
    set failed 0
    set rows {}
    set paths {}
    set verdicts {}

    foreach mode $::env(FLAT_MODES) {
        foreach corner $::env(FLAT_CORNERS) {
            set flat [read_figures $results/$mode/$corner/flat.txt]
            set model [read_figures $results/$mode/$corner/model.txt]
            foreach check {setup hold} {
                set values [list \
                    [figure $flat ${check}_wns] [figure $flat ${check}_tns] \
                    [figure $model ${check}_wns] [figure $model ${check}_tns] \
                    [figure $flat boundary_$check] [figure $model boundary_$check]]
                lassign $values flat_wns flat_tns model_wns model_tns
                set shown [lmap value $values { expr {$value eq "" ? "-" : [format %.1f $value]} }]
                lappend rows [format "%-6s %-6s %-6s %9s %11s %9s %11s %9s %9s" $mode $corner $check {*}$shown]
                if {[dict exists $flat boundary_$check]} {
                    lassign [dict get $flat boundary_$check] slack start end
                    lappend paths [format "%-6s %-6s %-6s %9s  %s -> %s" $mode $corner $check $slack $start $end]
                }

                set name "$mode $corner $check"
                if {"" in [list $flat_wns $flat_tns $model_wns $model_tns]} {
                    lappend verdicts [format "FAIL  %-18s figures missing in %s" $name $results/$mode/$corner]
                    incr failed
                } elseif {$flat_wns < 0} {
                    lappend verdicts [format "FAIL  %-18s flat WNS %.1f ps, TNS %.1f ps" $name $flat_wns $flat_tns]
                    incr failed
                } else {
                    lappend verdicts [format "PASS  %-18s flat WNS %.1f ps, %+.1f ps against the slice models" \
                        $name $flat_wns [expr {$flat_wns - $model_wns}]]
                    incr passed
                }
            }
        }
    }

    set lines [list \
        "Slack (ps) of the top with the slices flat and as the slice's timing models" "" \
        [format "%-20s %-21s %-21s %s" "" "  slices flat" "  slice models" "  slice boundary"] \
        [format "%-6s %-6s %-6s %9s %11s %9s %11s %9s %9s" mode corner check WNS TNS WNS TNS flat models] \
        {*}$rows "" "Worst flat paths across a slice boundary" {*}$paths "" {*}$verdicts "" \
        "flat timing: $passed passed, $failed failed"]
    set file [open $results/table.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit [expr {$failed ? 1 : 0}]
}

puts "FAIL  unknown step $step"
exit 1
