# ============================================================================
# clock.tcl : clock buffers, scan enable repeaters and arrivals
# ============================================================================

proc pin_center {pin} {
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
}

# A clock buffer placed by hand at x, y (um), from one net to a new one
proc make_clock_buffer {name master input output x y} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect [odb::dbNet_create $block $output]
    $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $buffer setPlacementStatus PLACED
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    return $buffer
}

# The leaf buffer of a tree nearest to x, y (um). A leaf drives register
# clock pins alone, so its copy is clocked as they are.
proc nearest_leaf {root x y} {
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set best ""
    set best_distance 1e30
    set nets [list $root]
    while {[llength $nets]} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                lappend further $output
                set pins [lmap load [$output getITerms] { [$load getMTerm] getName }]
                if {[llength [lsearch -all -exact $pins CLK]] != [llength $pins] - 1} continue
                lassign [$inst getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x / $unit - $x) + abs($leaf_y / $unit - $y)}]
                if {$distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
        }
        set nets $further
    }
    if {$best eq ""} {
        error "nearest_leaf: no leaf buffer below [$root getName]"
    }
    return $best
}

# Clock arrival of a rising edge at a pin of one corner, midway between the
# early and the late arrival, as sign-off takes it (ps)
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "pin_arrival: no rising clk arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2}
}

proc mean_pin_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# Lead of the slice pins on the mean register arrival, less the slice's
# insertion delay, at each timing corner (ps)
proc slice_lead_errors {slice_pins} {
    global timing_corners slice_insertion_delay
    set errors {}
    foreach corner $timing_corners {
        set lead [expr {[mean_clock_arrival clk $corner] - [mean_pin_arrival $slice_pins $corner]}]
        dict set errors $corner [expr {$lead - [dict get $slice_insertion_delay $corner]}]
    }
    return $errors
}

proc worst_lead_error {errors} {
    tcl::mathfunc::max {*}[lmap error [dict values $errors] { expr {abs($error)} }]
}

# Swaps each buffer of the delay chain to the other threshold voltage, which
# keeps its footprint and wires, where that lowers the worse lead error
proc trim_delay_chain {slice_pins} {
    set errors [slice_lead_errors $slice_pins]
    set chain [get_cells -quiet clock_delay*]
    unset_dont_touch $chain
    for {set pass 0} {$pass < 3} {incr pass} {
        set improved 0
        foreach cell $chain {
            set current [get_property $cell ref_name]
            set other [string map {_75t_L _75t_R _75t_R _75t_L} $current]
            replace_cell $cell $other
            set trial [slice_lead_errors $slice_pins]
            if {[worst_lead_error $trial] < [worst_lead_error $errors] - 0.1} {
                set errors $trial
                set improved 1
            } else {
                replace_cell $cell $current
            }
        }
        if {!$improved} break
    }
    set_dont_touch $chain
    return $errors
}

# Takes a buffer out and joins its loads to its input net again
proc remove_delay_buffer {name} {
    set buffer [[ord::get_db_block] findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Arrivals at the slice and SRAM clock pins against the mean arrival at the
# top's registers, corner by corner. A slice pin is right when it leads
# that mean by the slice's insertion delay.
proc report_clock_arrivals {file} {
    global timing_corners slice_insertion_delay
    set slice_pins {}
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getName] eq "nle_slice"} {
            lappend slice_pins [get_pins [$inst getName]/clk]
        } else {
            lappend srams $inst
        }
    }
    set lines [list [format "%-8s %-44s %10s %10s %10s" corner pin arrival_ps lead_ps error_ps]]
    foreach corner $timing_corners {
        set mean [mean_clock_arrival clk $corner]
        set wanted [dict get $slice_insertion_delay $corner]
        lappend lines [format "%-8s %-44s %10.1f %10s %10s" $corner "registers (mean)" $mean - -]
        foreach pin $slice_pins {
            set arrival [pin_arrival $pin $corner]
            set lead [expr {$mean - $arrival}]
            lappend lines [format "%-8s %-44s %10.1f %10.1f %10.1f" $corner [get_full_name $pin] \
                $arrival $lead [expr {$lead - $wanted}]]
        }
        foreach sram $srams {
            set arrival [pin_arrival [get_pins [$sram getName]/clk] $corner]
            lappend lines [format "%-8s %-44s %10.1f %10.1f %10s" $corner [$sram getName]/clk \
                $arrival [expr {$mean - $arrival}] -]
        }
    }
    set report [open $file w]
    puts $report "Slice insertion delay taken: $slice_insertion_delay (ps)\n"
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
    foreach corner $timing_corners {
        report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $file
        report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $file
    }
}

# Takes out the buffers and inverter pairs between a port and its loads and
# joins the loads to the port's net again. An odd count of inverters on the
# way to a load is an error.
proc remove_port_repeaters {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set repeaters {}
    set loads {}
    set nets [list $root 0]
    while {[llength $nets]} {
        set further {}
        foreach {net inverted} $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|HB|INV)} $master]} {
                    if {$inverted} {
                        error "remove_port_repeaters: [$inst getName] takes $port inverted"
                    }
                    lappend loads $iterm
                    continue
                }
                lappend repeaters $inst
                lappend further [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]
            }
        }
        set nets $further
    }

    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $repeaters {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return [llength $repeaters]
}
