# ============================================================================
# outline.tcl : corners of the die outline and of its notch
# ============================================================================

# Corners of the die polygon in um, as {x y} pairs. Some OpenROAD builds hand
# the point vector back as a list, others as an object with size and get.
proc die_corners {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set points [[$block getDieAreaPolygon] getPoints]
    if {[llength [lindex $points 0]] != 2} {
        set vector $points
        set points {}
        for {set index 0} {$index < [$vector size]} {incr index} {
            set point [$vector get $index]
            lappend points [list [$point getX] [$point getY]]
        }
    }
    if {[lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    lmap point $points {
        lmap value $point { expr {$value / $dbu} }
    }
}

# The inner corner of the notch is the die corner off the bounding box.
proc inner_corner {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set width [expr {[[$block getDieArea] xMax] / $dbu}]
    set height [expr {[[$block getDieArea] yMax] / $dbu}]
    foreach point [die_corners] {
        lassign $point x y
        if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
            return $point
        }
    }
    error "the die outline has no notch"
}
