# ============================================================================
# clock_arrivals.tcl : clock arrival by register group
# ============================================================================

# ----------------------------------------------------------------------------
# Table and balance verdict
# ----------------------------------------------------------------------------

if {[info exists ::env(ARRIVAL_STEP)] && $::env(ARRIVAL_STEP) eq "table"} {
    set folder $::env(ARRIVAL_FOLDER)
    set tolerance $::env(ARRIVAL_TOLERANCE)
    set rows {}
    set verdicts {}
    set failed 0
    foreach corner $::env(ARRIVAL_CORNERS) {
        set slices {}
        set top ""
        foreach view {flat model slice} {
            set file $folder/$view.$corner.txt
            if {![file exists $file]} {
                lappend verdicts "FAIL  missing $file"
                incr failed
                continue
            }
            set channel [open $file]
            foreach line [split [string trim [read $channel]] \n] {
                if {![regexp {^(\S+)\s+(\S+)\s+(.*\S)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> run - group count mean early late]} {
                    lappend verdicts "FAIL  unread line in $file: $line"
                    incr failed
                    continue
                }
                set run [dict get {flat flat model top slice slice} $view]
                lappend rows [format "%-6s %-6s %-30s %6d %8.1f %8.1f %8.1f" $corner $run $group $count $mean $early $late]
                if {$view eq "flat" && [regexp {^registers u_slice} $group]} {
                    lappend slices $count $mean
                }
                if {$view eq "flat" && $group eq "registers top"} {
                    set top $mean
                }
            }
            close $channel
        }
        if {$top eq "" || ![llength $slices]} {
            lappend verdicts "FAIL  balance $corner: no flat register figures"
            incr failed
            continue
        }
        set total 0
        set sum 0.0
        foreach {count mean} $slices {
            incr total $count
            set sum [expr {$sum + $count * $mean}]
        }
        set difference [expr {$sum / $total - $top}]
        set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        lappend verdicts [format "%s  balance %s: slices' registers %+.1f ps against the top's (tolerance %s ps)" \
            $verdict $corner $difference $tolerance]
    }
    set lines [list \
        "Clock arrival (ps) by register group: flat is the slices in place, top the top's own run," \
        "slice the slice's own run" "" \
        [format "%-6s %-6s %-30s %6s %8s %8s %8s" corner run group count mean earliest latest] \
        {*}$rows "" {*}$verdicts]
    set channel [open $folder/table.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit [expr {$failed ? 1 : 0}]
}

source flow/lib/kit.tcl

proc need_file {file} {
    if {![file exists $file]} {
        puts "FAIL  missing $file"
        exit 1
    }
    return $file
}

# Rising clk arrival at a pin, midway between early and late (ps)
proc pin_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Group name of a pin: its slice instance, or the level itself
proc pin_group {pin prefix} {
    set name [get_full_name $pin]
    if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
        return "$prefix$slice"
    }
    return $prefix[expr {$::env(ARRIVAL_VIEW) eq "slice" ? "nle_slice" : "top"}]
}

proc add_arrival {groups_name group arrival} {
    upvar $groups_name groups
    dict lappend groups $group $arrival
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set corner $::env(ARRIVAL_CORNER)
set view   $::env(ARRIVAL_VIEW)
set output $::env(ARRIVAL_OUTPUT)

read_kit_liberty $corner
switch $view {
    flat {
        read_verilog [need_file $::env(ARRIVAL_SLICE_NETLIST)]
        read_verilog [need_file $::env(ARRIVAL_TOP_NETLIST)]
        link_design nle
        read_spef [need_file $::env(ARRIVAL_TOP_SPEF)]
        foreach slice [get_cells -filter "ref_name == nle_slice"] {
            read_spef -path [get_full_name $slice] [need_file $::env(ARRIVAL_SLICE_SPEF)]
        }
    }
    model {
        read_liberty [need_file $::env(ARRIVAL_SLICE_LIB)]
        read_verilog [need_file $::env(ARRIVAL_TOP_NETLIST)]
        link_design nle
        read_spef [need_file $::env(ARRIVAL_TOP_SPEF)]
    }
    slice {
        read_verilog [need_file $::env(ARRIVAL_SLICE_NETLIST)]
        link_design nle_slice
        read_spef [need_file $::env(ARRIVAL_SLICE_SPEF)]
    }
    default {
        puts "FAIL  unknown view $view"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc [need_file $::env(ARRIVAL_SDC)]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals by group
# ----------------------------------------------------------------------------

# Registers are grouped by slice instance, memories and the slices' own clk
# pins apart. Clock gates and macros are no registers here.
set groups [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    add_arrival groups [pin_group $pin "registers "] [pin_arrival $pin]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
    set pin [get_pins [get_full_name $cell]/clk]
    add_arrival groups [pin_group $pin "memories "] [pin_arrival $pin]
}
foreach cell [get_cells -quiet -filter "ref_name == nle_slice"] {
    set pin [get_pins [get_full_name $cell]/clk]
    add_arrival groups "slice clk pin [get_full_name $cell]" [pin_arrival $pin]
}
if {![dict size $groups]} {
    puts "FAIL  no clk arrival found"
    exit 1
}

set lines {}
dict for {group arrivals} [lsort -stride 2 -index 0 $groups] {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "%-6s %-6s %-32s %6d %8.1f %8.1f %8.1f" $view $corner $group [llength $arrivals] \
        $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set file [open $output w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit 0
