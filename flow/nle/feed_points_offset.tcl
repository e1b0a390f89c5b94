# ============================================================================
# feed_points_offset.tcl : bump feed points at another array offset
# ============================================================================

source flow/lib/kit.tcl
source flow/nle/bumps.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set database $::env(FEED_DATABASE)
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_kit_lefs
    read_def $database
}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / $dbu}]
set die_y [expr {[$die yMax] / $dbu}]

# ----------------------------------------------------------------------------
# Pad origins
# ----------------------------------------------------------------------------

# Each rail takes the x and y of its first pad, in um from the die's lower
# left corner. Without them the chip's origins of bumps.tcl apply.
foreach net_name {VDD VSS} {
    set origin($net_name) [list $bump_origin($net_name) $bump_origin($net_name)]
    if {[info exists ::env(FEED_$net_name)]} {
        set origin($net_name) $::env(FEED_$net_name)
    }
    if {[llength $origin($net_name)] != 2 || ![string is double -strict [lindex $origin($net_name) 0]]
            || ![string is double -strict [lindex $origin($net_name) 1]]} {
        error "FEED_$net_name must hold an x and a y in um, not '$origin($net_name)'"
    }
}

# A block turned by 180 degrees sees a pad of the chip's array at x and y
# from its own corner at die width less x and die height less y.
if {[info exists ::env(FEED_ROTATED)] && $::env(FEED_ROTATED)} {
    foreach net_name {VDD VSS} {
        lassign $origin($net_name) origin_x origin_y
        set origin($net_name) [list \
            [expr {fmod(fmod($die_x - $origin_x, $bump_pitch) + $bump_pitch, $bump_pitch)}] \
            [expr {fmod(fmod($die_y - $origin_y, $bump_pitch) + $bump_pitch, $bump_pitch)}]]
    }
}

# ----------------------------------------------------------------------------
# M9 straps of each rail
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    set m9_straps($net_name) {}
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
        error "the database has no $net_name net"
    }
    foreach swire [$net getSWires] {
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

# The first pad of a row or column is the lowest one that still reaches the
# die, so that an origin near a whole pitch also finds the pads that hang
# over the west and south edges. A pad feeds the straps under it, as in
# feed_points.tcl.
set half [expr {$bump_pad / 2}]
foreach net_name {VDD VSS} {
    lassign $origin($net_name) origin_x origin_y
    set first_x [expr {fmod(fmod($origin_x, $bump_pitch) + $bump_pitch, $bump_pitch)}]
    set first_y [expr {fmod(fmod($origin_y, $bump_pitch) + $bump_pitch, $bump_pitch)}]
    if {$first_x - $bump_pitch + $half > 0} { set first_x [expr {$first_x - $bump_pitch}] }
    if {$first_y - $bump_pitch + $half > 0} { set first_y [expr {$first_y - $bump_pitch}] }

    set feed($net_name) {}
    set pads($net_name) 0
    for {set x $first_x} {$x - $half < $die_x} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first_y} {$y - $half < $die_y} {set y [expr {$y + $bump_pitch}]} {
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
        error "no $net_name bump pad at origin $origin($net_name) lies over an M9 strap of its rail"
    }
    puts [format "feed points: %s at %d points under %d pads, origin %.3f %.3f" \
        $net_name [llength $feed($net_name)] $pads($net_name) $origin_x $origin_y]
}

# ----------------------------------------------------------------------------
# Sign-off sources
# ----------------------------------------------------------------------------

set output $::env(FEED_OUTPUT)
file mkdir [file dirname $output]
set toml [open $output w]
puts $toml "# [string repeat = 76]"
puts $toml [format "# %s : bump feed points, VDD at %.3f %.3f, VSS at %.3f %.3f" \
    [file tail $output] {*}$origin(VDD) {*}$origin(VSS)]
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
