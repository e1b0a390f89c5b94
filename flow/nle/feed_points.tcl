# ============================================================================
# feed_points.tcl : supply feed points under the bump pads
# ============================================================================

source flow/nle/bumps.tcl

set block   [ord::get_db_block]
set dbu     [expr {double([$block getDbUnitsPerMicron])}]
set die     [$block getDieArea]

# ----------------------------------------------------------------------------
# M9 straps of each rail
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    set m9_straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
            lappend m9_straps($net_name) [lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {
                expr {$value / $dbu}
            }]
        }
    }
}

# ----------------------------------------------------------------------------
# Points under each pad
# ----------------------------------------------------------------------------

# A pad feeds the straps of its rail that run under it, at its centre line
# and a quarter pad either side. A pad over the notch finds no strap and
# feeds nothing.
set half [expr {$bump_pad / 2}]
foreach net_name {VDD VSS} {
    set feed($net_name) {}
    set pads($net_name) 0
    for {set x $bump_origin($net_name)} {$x < [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch}]} {
        for {set y $bump_origin($net_name)} {$y < [$die yMax] / $dbu} {set y [expr {$y + $bump_pitch}]} {
            set fed 0
            foreach strap $m9_straps($net_name) {
                lassign $strap x0 y0 x1 y1
                if {$x1 < $x - $half || $x0 > $x + $half} continue
                foreach offset [list [expr {-$half / 2}] 0.0 [expr {$half / 2}]] {
                    set point_y [expr {$y + $offset}]
                    if {$point_y < $y0 || $point_y > $y1} continue
                    lappend feed($net_name) [list [expr {($x0 + $x1) / 2}] $point_y]
                    set fed 1
                }
            }
            incr pads($net_name) $fed
        }
    }
    if {$pads($net_name) == 0} {
        error "no $net_name bump pad lies over an M9 strap of its rail"
    }
    puts [format "feed points: %s at %d points under %d pads" $net_name [llength $feed($net_name)] $pads($net_name)]
}

# ----------------------------------------------------------------------------
# Sign-off sources
# ----------------------------------------------------------------------------

file mkdir $flow_results/floorplan
set toml [open $flow_results/floorplan/$flow_level.power.toml w]
puts $toml "# [string repeat = 76]"
puts $toml "# $flow_level.power.toml : bump feed points, written by flow/nle/feed_points.tcl"
puts $toml "# [string repeat = 76]"
puts $toml ""
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
    set entries [lmap point $feed($net_name) {
        format {["M9", %.3f, %.3f]} {*}$point
    }]
    puts $toml "sources.$net_name = \[\n    [join $entries ",\n    "],\n\]"
}
close $toml
