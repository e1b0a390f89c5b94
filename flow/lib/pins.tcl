# ============================================================================
# pins.tcl : signal pins placed in a written order
# ============================================================================

# Bits of a port in ascending order, or the port itself if it has one bit.
proc port_bits {port} {
    set block [ord::get_db_block]
    if {[$block findBTerm $port] ne "NULL"} {
        return [list $port]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> name index] && $name eq $port} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "port_bits: no port $port"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Places the ports in order, evenly from one end of the stretch to the other,
# along the south or north edge (from and to are x) or the west or east edge
# (from and to are y), in um.
proc place_pin_row {edge layer ports from to} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set unit  [$block getDbUnitsPerMicron]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $unit}]

    # Locations are snapped to the layer's tracks, which run across the edge.
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
    set origin [expr {double([lindex $tracks 0]) / $unit}]
    set pitch  [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $unit}]

    set pins [concat {*}[lmap port $ports { port_bits $port }]]
    set count [llength $pins]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]

    # A pin's location is its centre, half its length inside the edge.
    set length [expr {10 * $width}]
    set inset  [expr {$length / 2}]
    switch $edge {
        south { set fixed [expr {double([$die yMin]) / $unit + $inset}] }
        north { set fixed [expr {double([$die yMax]) / $unit - $inset}] }
        west  { set fixed [expr {double([$die xMin]) / $unit + $inset}] }
        east  { set fixed [expr {double([$die xMax]) / $unit - $inset}] }
        default { error "place_pin_row: unknown edge $edge" }
    }

    set place $from
    foreach pin $pins {
        set track [expr {$origin + $pitch * round(($place - $origin) / $pitch)}]
        if {$edge in {south north}} {
            set location [list $track $fixed]
            set size     [list $width $length]
        } else {
            set location [list $fixed $track]
            set size     [list $length $width]
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set place [expr {$place + $step}]
    }
    return $count
}
