# ============================================================================
# pins.tcl : pin order of nle, edge by edge in data-flow order
# ============================================================================

source flow/nle/outline.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc box_of {inst_name} {
    set box [[[ord::get_db_block] findInst $inst_name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / $::dbu}
    }
}

# Track positions of a layer along an edge, between two points, that no
# supply shape comes near. The band is the strip that a pin takes in from
# the edge.
proc free_tracks {layer facing edge from to depth} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set half_width [expr {[$tech_layer getWidth] / 2}]
    set along_x [expr {$facing in {north south}}]
    if {$facing in {west south}} {
        set band [list $edge [expr {$edge + $depth}]]
    } else {
        set band [list [expr {$edge - $depth}] $edge]
    }

    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
                foreach box $boxes {
                    if {[$box getTechLayer] ne $tech_layer} continue
                    set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                        expr {$value / $::dbu}
                    }]
                    lassign $shape x0 y0 x1 y1
                    if {$along_x} {
                        set across [list $y0 $y1]; set along [list $x0 $x1]
                    } else {
                        set across [list $x0 $x1]; set along [list $y0 $y1]
                    }
                    if {[lindex $across 1] < [lindex $band 0] || [lindex $across 0] > [lindex $band 1]} continue
                    set shape_width [expr {min([$box getDX], [$box getDY])}]
                    set keep_off [expr {($half_width + [$tech_layer getSpacing $shape_width]) / $::dbu}]
                    lappend blocked [list [expr {[lindex $along 0] - $keep_off}] [expr {[lindex $along 1] + $keep_off}]]
                }
            }
        }
    }

    set grid [$block findTrackGrid $tech_layer]
    set tracks [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
    set free {}
    foreach track $tracks {
        set position [expr {$track / $::dbu}]
        if {$position < $from || $position > $to} continue
        set clear 1
        foreach span $blocked {
            if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $position
        }
    }
    return $free
}

# Places the ports from one point of an edge to another, in list order with
# the bits of a bus ascending, spread evenly, each on the free track nearest
# its even share. The edge is named by the side that it faces and its
# coordinate, so the notch's west edge faces east and its north edge faces
# south. A track must be free for the reach in from the edge (um), which is
# the pin's own depth unless the wire to the pin must keep to its track.
proc place_along {ports layer facing edge from to {reach 0.4}} {
    set ports [concat {*}[lmap port $ports { port_bits $port }]]
    set depth 0.4
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [expr {[$tech_layer getWidth] / $::dbu}]
    set least [expr {2 * [$tech_layer getPitch] / $::dbu}]
    set free  [free_tracks $layer $facing $edge $from $to [expr {max($depth, $reach)}]]
    set count [llength $ports]
    set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]

    set previous -1e9
    set index 0
    foreach port $ports {
        set ideal [expr {$from + $index * $step}]
        set chosen ""
        foreach position $free {
            if {$position < $previous + $least} continue
            if {$chosen eq "" || abs($position - $ideal) < abs($chosen - $ideal)} {
                set chosen $position
            } elseif {$position > $ideal} {
                break
            }
        }
        if {$chosen eq ""} {
            error "no free $layer track left for $port between $from and $to um"
        }

        switch $facing {
            west  { set location [list [expr {$edge + $depth / 2}] $chosen]; set size [list $depth $width] }
            east  { set location [list [expr {$edge - $depth / 2}] $chosen]; set size [list $depth $width] }
            south { set location [list $chosen [expr {$edge + $depth / 2}]]; set size [list $width $depth] }
            north { set location [list $chosen [expr {$edge - $depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        set previous $chosen
        incr index
    }
}

# ----------------------------------------------------------------------------
# Landmarks
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set box_width  [expr {[$die xMax] / $dbu}]
set box_height [expr {[$die yMax] / $dbu}]

set slices {}
set window_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        nle_slice       { lappend slices [$inst getName] }
        fakeram7_64x256 { lappend window_rams [$inst getName] }
    }
}
set slices [lsort -dictionary $slices]
lassign [box_of [lindex $slices 0]] - - - slice0_top
lassign [box_of [lindex $slices 1]] hub_east spine_top
lassign [box_of [lindex $slices 2]] slice2_west - slice2_east
set window_rams [lsort -real -index 1 [lmap ram $window_rams { list $ram [lindex [box_of $ram] 0] }]]
lassign [box_of [lindex $window_rams 0 0]] ping_west - ping_east
lassign [box_of [lindex $window_rams 1 0]] pong_west - pong_east

lassign [inner_corner] corner_x corner_y

set margin      1.0
set corner_span 16.0

# ----------------------------------------------------------------------------
# West edge: samples, beside the spine
# ----------------------------------------------------------------------------

# Position 0 feeds S0 below the spine and positions 1 to 3 the row above, so
# the bits rise from south to north.
place_along {smp_in_valid smp_in_data} M4 west 0 \
    [expr {$slice0_top + $margin}] [expr {$spine_top - $margin}]

# ----------------------------------------------------------------------------
# Notch inner edges: soft symbols and clock at the inner corner
# ----------------------------------------------------------------------------

# Positions 0 and 1 go west to S0 and S1, positions 2 and 3 east to S2 and
# S3. The bus is split at the corner, low half on the notch's west edge
# rising towards the corner, high half on its north edge running east.
set symbols [port_bits sym_in_data]
set half    [expr {[llength $symbols] / 2}]

place_along [lrange $symbols 0 [expr {$half - 1}]] M4 east $corner_x \
    [expr {$corner_y - $margin - $corner_span}] [expr {$corner_y - $margin}]

place_along [concat clk rst_n sym_in_valid [lrange $symbols $half end]] M5 south $corner_y \
    [expr {$corner_x + $margin}] [expr {$corner_x + $margin + $corner_span}]

# ----------------------------------------------------------------------------
# East edge: corrected samples
# ----------------------------------------------------------------------------

place_along {eq_out_valid eq_out_data} M4 east $box_width \
    [expr {$corner_y + $margin}] [expr {$box_height - $margin}]

# ----------------------------------------------------------------------------
# North edge above the hub: configuration, then scan towards S1
# ----------------------------------------------------------------------------

set configuration {
    cfg_clk cfg_rst_n
    cfg_req_valid cfg_req_data cfg_req_ready
    cfg_rsp_ready cfg_rsp_valid cfg_rsp_data
}

# Each chain's input and output stand side by side.
set scan scan_en
foreach chain_in [port_bits scan_in] chain_out [port_bits scan_out] {
    lappend scan $chain_in $chain_out
}

place_along [concat $configuration $scan] M5 north $box_height \
    $margin [expr {$hub_east - $margin}]

# ----------------------------------------------------------------------------
# North edge above S2: overlap with the north neighbor
# ----------------------------------------------------------------------------

# The top reaches these pins over S2 on M7 alone. Own positions 1 to 3 go
# out, the neighbor's positions (4 to 6 of the window) come in east of them.
# The M7 straps end a row short of the edge, so each pin's track must be
# free all the way down to the spine, or its wire would have to step aside
# in the narrow strip above S2.
place_along {ovl_n_out_valid ovl_n_out_data ovl_n_in_valid ovl_n_in_data} M7 north $box_height \
    [expr {$slice2_west + $margin}] [expr {$slice2_east - $margin}] [expr {$box_height - $spine_top}]

# ----------------------------------------------------------------------------
# South edge below the LMS area: overlap with the south neighbor
# ----------------------------------------------------------------------------

# The neighbor's positions (-3 to -1 of the window) come in west of the own
# positions 0 to 2 that go out. The pins reach over the inner halves of the
# snapshot SRAMs, which leave M5 free.
place_along {ovl_s_in_valid ovl_s_in_data ovl_s_out_valid ovl_s_out_data} M5 south 0 \
    [expr {($ping_west + $ping_east) / 2}] [expr {($pong_west + $pong_east) / 2}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place in the pin order: $unplaced"
}
