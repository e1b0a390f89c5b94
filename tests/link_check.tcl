# ============================================================================
# link_check.tcl : overlap links between two neighbor blocks
# ============================================================================

set step $::env(LINK_STEP)

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc need_file {file} {
    if {![file readable $file]} {
        fail "missing $file"
    }
    return $file
}

proc net_suffix {bit} {
    string map {[ _ ] {}} $bit
}

proc read_lines {file} {
    set channel [open [need_file $file]]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    return $lines
}

# ----------------------------------------------------------------------------
# Chip arrangement
# ----------------------------------------------------------------------------

# Times in ps, lengths in um. The skew between neighbor clk pins is added to
# both uncertainties, which is its worst sign for either check.
set design             nle
set clock_period       975.6
set neighbor_skew      25
set setup_uncertainty  30
set hold_uncertainty   8
set channel_width      90
set fold_extra         4
set column_length      9
set fold_layer         M6
set repeater           BUFx12f_ASAP7_75t_R
set segments           10
set pin_tolerance      0.005
set bits               valid
for {set index 0} {$index < 48} {incr index} {
    lappend bits "data\[$index\]"
}

# A speed grade gives its own core period (LINK_PERIOD, ps).
if {[info exists ::env(LINK_PERIOD)] && $::env(LINK_PERIOD) ne ""} {
    set clock_period $::env(LINK_PERIOD)
    if {![string is double -strict $clock_period] || $clock_period <= 0} {
        fail "LINK_PERIOD is '$clock_period', not a period in ps"
    }
}

# Sending and receiving pins and blocks of each direction. The block below
# is u_block and its north neighbor u_north, in a column and across a fold
# alike.
set directions {
    north ovl_n_out ovl_s_in u_block u_north
    south ovl_s_out ovl_n_in u_north u_block
}

# ----------------------------------------------------------------------------
# Pairs, netlists and link parasitics of one view
# ----------------------------------------------------------------------------

if {$step eq "pairs"} {
    set view    $::env(LINK_VIEW)
    set folder  $::env(LINK_FOLDER)
    set pairing $::env(LINK_PAIRING)
    if {$pairing ni {position name}} {
        fail "unknown pairing $pairing"
    }
    file mkdir $folder
    set unparsed {}

    # Wire RC of each layer, kilohms and fF per um
    foreach line [read_lines $::env(LINK_RC)] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} $line -> layer resistance capacitance]
            && [string is double -strict $resistance] && [string is double -strict $capacitance]} {
            dict set wire_rc $layer [list $resistance $capacitance]
        } elseif {![regexp {^set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+$} $line]
                  && ![regexp {^set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+\S+$} $line]} {
            lappend unparsed "$::env(LINK_RC): $line"
        }
    }

    # Outline and pin shapes of the abstract
    set lef $view/$design.lef
    set pin ""
    foreach line [read_lines $lef] {
        set line [string trim $line]
        if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $line -> width height]} continue
        if {$pin eq ""} {
            regexp {^PIN\s+(\S+)$} $line -> pin
            continue
        }
        if {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
            continue
        } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
            dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
        } elseif {![regexp {^(DIRECTION|USE|SHAPE|PORT|END)\M} $line]} {
            lappend unparsed "$lef: $line"
        }
    }
    if {![info exists width]} {
        lappend unparsed "$lef: no SIZE of macro $design"
    }

    # Pin table as placed
    set table $view/$design.pins.csv
    set header 0
    foreach line [read_lines $table] {
        if {[string index $line 0] eq "#"} continue
        if {$line eq "edge,order,pin,direction,layer,x_um,y_um"} {
            set header 1
        } elseif {[regexp {^(\w+),\d+,([^,]+),(input|output|inout),(\w+),(-?[0-9.]+),(-?[0-9.]+)$} $line -> edge name - layer x y]} {
            dict set placed $name [list $edge $layer $x $y]
        } else {
            lappend unparsed "$table: $line"
        }
    }
    if {!$header} {
        lappend unparsed "$table: no header line"
    }
    if {[llength $unparsed]} {
        foreach line [lrange $unparsed 0 9] {
            puts "FAIL  unparsed line in $line"
        }
        fail "[llength $unparsed] unparsed lines"
    }

    # Shape of every link pin on its own edge, checked against the pin table
    set faults {}
    foreach {direction send receive - -} $directions {
        foreach bit $bits {
            foreach name [list ${send}_$bit ${receive}_$bit] {
                set edge [expr {[string match ovl_n_* $name] ? "north" : "south"}]
                if {![dict exists $shapes $name]} {
                    lappend faults "$name has no shape in $lef"
                    continue
                }
                set edge_y [expr {$edge eq "north" ? $height : 0}]
                set found {}
                foreach shape [dict get $shapes $name] {
                    lassign $shape layer x0 y0 x1 y1
                    if {$y0 == $edge_y || $y1 == $edge_y} {
                        lappend found $shape
                    }
                }
                if {[llength $found] != 1} {
                    lappend faults "$name has [llength $found] shapes on the $edge edge"
                    continue
                }
                lassign [lindex $found 0] layer x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2.0}]
                set y [expr {($y0 + $y1) / 2.0}]
                if {![dict exists $placed $name]} {
                    lappend faults "$name is missing from $table"
                    continue
                }
                lassign [dict get $placed $name] table_edge table_layer table_x table_y
                if {$table_edge ne $edge || $table_layer ne $layer || abs($table_x - $x) > 0.001 || abs($table_y - $y) > 0.001} {
                    lappend faults "$name lies at $layer $x $y in $lef but at $table_layer $table_x $table_y ($table_edge) in $table"
                    continue
                }
                dict set pins $name [list $layer $x]
            }
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 9] {
            puts "FAIL  $fault"
        }
        fail "[llength $faults] link pins missing or out of place in $view"
    }

    # Facing pairs and wire lengths. A column wire crosses the channel and
    # runs along it by the pins' offset, which only pairs by name can have.
    # A fold wire runs from the sending pin across the channel to the partner
    # in the rotated column, so its length is the channel and both pins'
    # distances from their west edges.
    set rows {}
    set facing 0
    set apart 0
    set widest 0.0
    foreach {direction send receive - -} $directions {
        foreach bit $bits {
            lassign [dict get $pins ${send}_$bit] send_layer send_x
            lassign [dict get $pins ${receive}_$bit] receive_layer receive_x
            set offset [expr {$receive_x - $send_x}]
            if {$send_layer eq $receive_layer && abs($offset) <= $pin_tolerance} {
                set verdict faces
                incr facing
            } else {
                set verdict [format "apart by %.3f um" $offset]
                if {$send_layer ne $receive_layer} {
                    append verdict ", $send_layer against $receive_layer"
                }
                incr apart
            }
            set widest [expr {max($widest, abs($offset))}]
            set column [expr {$column_length + abs($offset)}]
            set fold [expr {$channel_width + $send_x + $receive_x + $fold_extra}]
            lappend rows [format "%-6s %-20s %-4s %9.3f  %-20s %-4s %9.3f  %9.3f %9.3f  %s" \
                $direction ${send}_$bit $send_layer $send_x ${receive}_$bit $receive_layer $receive_x $column $fold $verdict]
            dict set links $direction $bit [list $send_layer $column $fold]
        }
    }
    set count [expr {$facing + $apart}]
    if {$pairing eq "name"} {
        set result [format "PASS  %d pairs by name, %d apart by up to %.3f um" $count $apart $widest]
    } elseif {$apart} {
        set result "FAIL  $apart of $count pairs do not face"
    } else {
        set result "PASS  $count pairs face"
    }
    set channel [open $folder/pairs.txt w]
    puts $channel "# link pins of $view by $pairing; x in um from the west edge; column and fold wires in um"
    puts $channel [format "%-6s %-20s %-4s %9s  %-20s %-4s %9s  %9s %9s  %s" direction sending layer x receiving layer x column fold pair]
    puts $channel [join $rows \n]
    puts $channel "result $result"
    close $channel
    puts $result
    if {[string match FAIL* $result]} {
        foreach direction {north south} {
            foreach row [lrange [lsearch -all -inline -not [lsearch -all -inline $rows "$direction *"] "* faces"] 0 4] {
                puts "      $row"
            }
        }
        exit 1
    }

    # Netlists of both link kinds, the block as its timing model
    foreach kind {column fold} {
        set nets {}
        set repeaters {}
        set ports {u_block {} u_north {}}
        foreach {direction send receive from to} $directions {
            set sent {}
            set received {}
            foreach bit $bits {
                set net ${direction}_[net_suffix $bit]
                set source $net
                if {$kind eq "fold"} {
                    set source ${direction}_send_[net_suffix $bit]
                    lappend nets $source
                    lappend repeaters "$repeater u_repeat_$net (.A($source), .Y($net));"
                }
                lappend nets $net
                lappend sent $source
                lappend received $net
            }
            dict lappend ports $from ".${send}_valid([lindex $sent 0])" \
                ".${send}_data(\{[join [lreverse [lrange $sent 1 end]] {, }]\})"
            dict lappend ports $to ".${receive}_valid([lindex $received 0])" \
                ".${receive}_data(\{[join [lreverse [lrange $received 1 end]] {, }]\})"
        }
        set channel [open $folder/$kind.v w]
        puts $channel "module ${design}_links (clk);"
        puts $channel "  input clk;"
        foreach net $nets {
            puts $channel "  wire $net;"
        }
        foreach instance {u_block u_north} {
            puts $channel "  $design $instance (.clk(clk), [join [dict get $ports $instance] {, }]);"
        }
        foreach line $repeaters {
            puts $channel "  $line"
        }
        puts $channel "endmodule"
        close $channel

        # Distributed RC of every link wire, with half a segment's capacitance
        # at each end of each segment
        set channel [open $folder/$kind.spef w]
        puts $channel "*SPEF \"IEEE 1481-1998\""
        puts $channel "*DESIGN \"${design}_links\""
        puts $channel "*DATE \"\""
        puts $channel "*VENDOR \"\""
        puts $channel "*PROGRAM \"tests/link_check.tcl\""
        puts $channel "*VERSION \"1\""
        puts $channel "*DESIGN_FLOW \"PIN_CAP NONE\""
        puts $channel "*DIVIDER /"
        puts $channel "*DELIMITER :"
        puts $channel "*BUS_DELIMITER \[ \]"
        puts $channel "*T_UNIT 1 PS"
        puts $channel "*C_UNIT 1 FF"
        puts $channel "*R_UNIT 1 KOHM"
        puts $channel "*L_UNIT 1 HENRY"
        foreach {direction send receive from to} $directions {
            foreach bit $bits {
                lassign [dict get $links $direction $bit] send_layer column fold
                if {$kind eq "column"} {
                    set layer $send_layer
                    set length $column
                    set driver "$from:${send}_$bit"
                } else {
                    set layer $fold_layer
                    set length $fold
                    set driver "u_repeat_${direction}_[net_suffix $bit]:Y"
                }
                if {![dict exists $wire_rc $layer]} {
                    fail "no wire RC of $layer in $::env(LINK_RC)"
                }
                lassign [dict get $wire_rc $layer] resistance capacitance
                set net ${direction}_[net_suffix $bit]
                set load "$to:${receive}_$bit"
                set segment_r [expr {$resistance * $length / $segments}]
                set segment_c [expr {$capacitance * $length / $segments}]
                set nodes [list $driver]
                for {set node 1} {$node < $segments} {incr node} {
                    lappend nodes $net:$node
                }
                lappend nodes $load
                puts $channel ""
                puts $channel [format "*D_NET %s %.6g" $net [expr {$capacitance * $length}]]
                puts $channel "*CONN"
                puts $channel "*I $driver O"
                puts $channel "*I $load I"
                puts $channel "*CAP"
                set index 0
                foreach node $nodes {
                    set share [expr {$node eq $driver || $node eq $load ? 0.5 : 1.0}]
                    puts $channel [format "%d %s %.6g" [incr index] $node [expr {$share * $segment_c}]]
                }
                puts $channel "*RES"
                set index 0
                foreach first [lrange $nodes 0 end-1] second [lrange $nodes 1 end] {
                    puts $channel [format "%d %s %s %.6g" [incr index] $first $second $segment_r]
                }
                puts $channel "*END"
            }
        }
        close $channel
    }
    exit 0
}

# ----------------------------------------------------------------------------
# One link kind of one view at one corner
# ----------------------------------------------------------------------------

if {$step eq "time"} {
    set view   $::env(LINK_VIEW)
    set folder $::env(LINK_FOLDER)
    set kind   $::env(LINK_KIND)
    set corner $::env(LINK_CORNER)
    set check  [dict get {SS setup FF hold} $corner]
    set side   [dict get {setup max hold min} $check]

    read_liberty [need_file $view/$design.$corner.lib]
    if {$kind eq "fold"} {
        source flow/lib/kit.tcl
        read_liberty [need_file [lsearch -inline [kit_liberty_files $corner] *INVBUF_RVT*]]
    }
    read_verilog [need_file $folder/$kind.v]
    link_design ${design}_links
    read_spef [need_file $folder/$kind.spef]

    # Every link wire annotated
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set drivers [dict get {column {^u_(block/ovl_n_out|north/ovl_s_out)_} fold {^u_repeat_}} $kind]
    foreach line [split $annotation \n] {
        if {[regexp $drivers [string trim $line]]} {
            fail "link wire of [string trim $line] unannotated"
        }
    }

    # Clocks are propagated because the timer otherwise times a block model
    # from its registers' ideal clock, which drops the spread of the model's
    # clock tree paths (45 ps at SS). The clk pins get the slew of the
    # block's own clock branch at its slice pins, for want of a chip figure.
    create_clock -name clk -period $clock_period [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_input_transition [dict get {SS 16 FF 10} $corner] [get_ports clk]
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $neighbor_skew}] [get_clocks clk]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $neighbor_skew}] [get_clocks clk]

    # The block models carry the blocks' own variation, so only the link's
    # wires and repeaters are derated.
    set_timing_derate -net_delay -early 0.95
    set_timing_derate -net_delay -late 1.05
    if {$kind eq "fold"} {
        set_timing_derate -cell_delay -early 0.95 [get_lib_cells */$repeater]
        set_timing_derate -cell_delay -late 1.05 [get_lib_cells */$repeater]
    }

    # Register clock insertion from the model's clock tree paths. The clk
    # net has no wire, so the rising edge's total latency is that insertion.
    with_output_to_variable latency { report_clock_latency -include_internal_latency }
    if {![regexp -line {^\s*(\S+)\s+(\S+)\s+latency$} $latency -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no internal clock latency of the block model at $corner"
    }

    set figures [list [format "insertion %.1f %.1f" $early $late]]
    foreach {direction send receive from to} $directions {
        set ends [find_timing_paths -path_delay $side -to [get_pins $to/${receive}_*] \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] != [llength $bits]} {
            fail "$direction: [llength $ends] of [llength $bits] receiving pins timed for $check"
        }
        set times {}
        foreach end $ends {
            set start [lindex [get_property $end points] 0]
            set start_pin [get_full_name [get_property $start pin]]
            if {![string match $from/${send}_* $start_pin]} {
                fail "$direction: a path to [get_full_name [get_property $end endpoint]] starts at $start_pin"
            }
            lappend times [get_property $start arrival]
        }
        set worst [lindex $ends 0]
        set start [lindex [get_property $worst points] 0]
        lappend figures [format "%s %.1f %s %s %.1f" $direction [get_property $worst slack] \
            [get_full_name [get_property $start pin]] [get_full_name [get_property $worst endpoint]] \
            [get_property $start arrival]]
        lappend figures [format "%s_outputs %.1f %.1f" $direction \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

        report_checks -path_delay $side -to [get_pins $to/${receive}_*] -group_path_count 3 \
            -fields {slew cap} -digits 1 >> $folder/$kind.$corner.rpt
    }

    # Slew and load limits of the link's pins. The views give no slew limit
    # at a pin that the block drives, and every other pin belongs to a link.
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    dict set violations north 0
    dict set violations south 0
    foreach line [split $limits \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} continue
        if {[regexp {^(u_block/ovl_n_out_|u_north/ovl_s_in_|u_repeat_north_)} $pin]} {
            dict incr violations north
        } elseif {[regexp {^(u_north/ovl_s_out_|u_block/ovl_n_in_|u_repeat_south_)} $pin]} {
            dict incr violations south
        } else {
            fail "limit violated at $pin, outside the links"
        }
    }
    dict for {direction count} $violations {
        lappend figures "${direction}_limits $count"
    }
    report_check_types -max_slew -max_capacitance -violators >> $folder/$kind.$corner.rpt

    set channel [open $folder/$kind.$corner.txt w]
    puts $channel [join $figures \n]
    close $channel
    puts [join $figures \n]
    exit 0
}

# ----------------------------------------------------------------------------
# Table of every view, link kind and direction
# ----------------------------------------------------------------------------

proc read_figures {file} {
    set figures [dict create]
    if {![file exists $file]} {
        return $figures
    }
    foreach line [read_lines $file] {
        if {[regexp {^insertion (\S+) (\S+)$} $line -> early late]} {
            dict set figures insertion [list $early $late]
        } elseif {[regexp {^(north|south) (\S+) (\S+) (\S+) (\S+)$} $line -> direction slack start end time]} {
            dict set figures $direction [list $slack $start $time]
        } elseif {[regexp {^(north|south)_outputs (\S+) (\S+)$} $line -> direction first last]} {
            dict set figures ${direction}_outputs [list $first $last]
        } elseif {[regexp {^(north|south)_limits (\d+)$} $line -> direction count]} {
            dict set figures ${direction}_limits $count
        } else {
            dict set figures unparsed $line
        }
    }
    return $figures
}

if {$step eq "table"} {
    set results $::env(LINK_RESULTS)
    set passed 0
    set failed 0
    set rows {}
    set outputs {}
    set verdicts {}

    foreach view $::env(LINK_VIEWS) {
        set folder $results/$view
        set result "FAIL  pairs not found, see $folder/pairs.log"
        if {[file exists $folder/pairs.txt]} {
            set line [lsearch -inline [read_lines $folder/pairs.txt] "result *"]
            if {$line ne ""} {
                set result [string range $line 7 end]
            }
        }
        lappend verdicts [format "%s %-8s %s" [string range $result 0 4] $view [string range $result 6 end]]
        if {[string match PASS* $result]} {
            incr passed
        } else {
            incr failed
        }

        foreach kind {column fold} {
            set setup [read_figures $folder/$kind.SS.txt]
            set hold [read_figures $folder/$kind.FF.txt]
            foreach direction {north south} {
                set name "$view $kind $direction"
                if {[dict exists $setup unparsed] || [dict exists $hold unparsed]} {
                    lappend verdicts [format "FAIL  %-21s unparsed figures in %s" $name $folder]
                    incr failed
                    continue
                }
                set missing 0
                foreach key [list $direction insertion ${direction}_outputs ${direction}_limits] {
                    if {![dict exists $setup $key] || ![dict exists $hold $key]} {
                        set missing 1
                    }
                }
                if {$missing} {
                    lappend rows [format "%-8s %-7s %-9s %10s %10s %6s  %-20s %7s %13s" $view $kind $direction - - - - - -]
                    lappend verdicts [format "FAIL  %-21s not timed, see %s" $name $folder]
                    incr failed
                    continue
                }
                lassign [dict get $setup $direction] setup_slack sender clk_to_pin
                lassign [dict get $hold $direction] hold_slack
                lassign [dict get $setup insertion] early late
                lassign [dict get $setup ${direction}_outputs] first last
                set limits [expr {[dict get $setup ${direction}_limits] + [dict get $hold ${direction}_limits]}]
                lappend rows [format "%-8s %-7s %-9s %+10.1f %+10.1f %6d  %-20s %7.1f %6.1f-%.1f" \
                    $view $kind $direction $setup_slack $hold_slack $limits [lindex [split $sender /] end] \
                    $clk_to_pin [expr {$clk_to_pin - $late}] [expr {$clk_to_pin - $early}]]
                if {$kind eq "column"} {
                    lappend outputs [format "%-8s %-9s %7.1f %7.1f %7.1f %7.1f" $view $direction $first $last $early $late]
                }
                set verdict [expr {$setup_slack < 0 || $hold_slack < 0 || $limits ? "FAIL" : "PASS"}]
                lappend verdicts [format "%s  %-21s setup %+.1f ps, hold %+.1f ps, %d slew or load violations" \
                    $verdict $name $setup_slack $hold_slack $limits]
                if {$verdict eq "PASS"} {
                    incr passed
                } else {
                    incr failed
                }
            }
        }
    }

    set lines [list \
        "Overlap links between neighbor blocks, pins paired by $::env(LINK_PAIRING)" "" \
        "Worst slack (ps), setup at SS and hold at FF, and slew or load violations. The sender of" \
        "the worst setup path leaves its clk pin at the time given, which is also given after the" \
        "registers' clock, from the latest to the earliest clock tree path of the model." "" \
        [format "%-8s %-7s %-9s %10s %10s %6s  %-20s %7s %13s" view link direction setup hold limits "worst setup sender" "clk to" "after the"] \
        [format "%-8s %-7s %-9s %10s %10s %6s  %-20s %7s %13s" "" "" "" "" "" "" "" pin "registers"] \
        {*}$rows "" \
        "Sending pins at SS on the column link, earliest and latest from the clk pin, and the" \
        "model's earliest and latest clock tree paths (ps)" "" \
        [format "%-8s %-9s %7s %7s %7s %7s" view direction first last early late] \
        {*}$outputs "" {*}$verdicts "" \
        "links: $passed passed, $failed failed"]
    set channel [open $results/table.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit [expr {$failed ? 1 : 0}]
}

fail "unknown step $step"
