# ============================================================================
# pin_order.tcl : pin table of a routed level, edge by edge
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

set database $flow_results/final/$flow_level.odb
read_db $database
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Edges of the die outline
# ----------------------------------------------------------------------------

# An outer edge is named by the side that it faces. An edge inside the
# bounding box bounds a notch and is named by its side of the notch, so the
# edge that faces east with the notch beyond it is the notch's west edge.
set corners [die_points]
if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
}
set die [$block getDieArea]

set edges {}
foreach first $corners second [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $first x0 y0
    lassign $second x1 y1
    if {$y0 == $y1} {
        set middle [expr {($x0 + $x1) / 2}]
        if {$y0 == [$die yMin]} {
            set name south
        } elseif {$y0 == [$die yMax]} {
            set name north
        } elseif {[inside_outline $corners $middle [expr {$y0 + 1}]]} {
            set name notch_north
        } else {
            set name notch_south
        }
        lappend edges [list $name x $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } else {
        set middle [expr {($y0 + $y1) / 2}]
        if {$x0 == [$die xMin]} {
            set name west
        } elseif {$x0 == [$die xMax]} {
            set name east
        } elseif {[inside_outline $corners [expr {$x0 - 1}] $middle]} {
            set name notch_west
        } else {
            set name notch_east
        }
        lappend edges [list $name y $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
}

# ----------------------------------------------------------------------------
# Pins on each edge
# ----------------------------------------------------------------------------

# A pin shape belongs to the edge that its side lies on. The order counts
# west to east along an edge that runs in x and south to north along one
# that runs in y.
set rank {north 0 south 1 east 2 west 3 notch_north 4 notch_south 5 notch_east 6 notch_west 7}
set rows {}
set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend faults "[$bterm getName] has no pin shape"
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set found ""
            foreach edge $edges {
                lassign $edge name along fixed from to
                if {$along eq "x"} {
                    set touches [expr {[$box yMin] == $fixed || [$box yMax] == $fixed}]
                    set within  [expr {[$box xMin] >= $from && [$box xMax] <= $to}]
                    set place   [expr {([$box xMin] + [$box xMax]) / 2}]
                } else {
                    set touches [expr {[$box xMin] == $fixed || [$box xMax] == $fixed}]
                    set within  [expr {[$box yMin] >= $from && [$box yMax] <= $to}]
                    set place   [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                if {$touches && $within} {
                    set found $name
                    break
                }
            }
            if {$found eq ""} {
                lappend faults "[$bterm getName] lies on no edge of the die"
                continue
            }
            lappend rows [list [dict get $rank $found] $place $found [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
}
if {[llength $faults]} {
    error "pin order: [join $faults {; }]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Tcl's sort is stable, so the order along each edge survives the sort by edge.
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

file mkdir $flow_results/views
set table $flow_results/views/$flow_level.pins.csv
set file [open $table w]
puts $file "# generated from the routed database $database by flow/lib/pin_order.tcl"
puts $file "# order runs west to east on edges along x and south to north on edges along y; x_um and y_um are the centre of the pin shape"
puts $file "edge,order,pin,direction,layer,x_um,y_um"
set previous ""
foreach row $rows {
    lassign $row - - edge name direction layer x y
    set index [expr {$edge eq $previous ? $index + 1 : 1}]
    set previous $edge
    puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $index $name $direction $layer $x $y]
    dict incr counts $edge
}
close $file

dict for {edge count} $counts {
    puts "pin order: $count pins on the $edge edge"
}
