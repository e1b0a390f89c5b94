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

# Picks a track for each of count pins from the free ones between two points,
# spread evenly, each the free track nearest its even share and at least two
# pitches from the one before.
proc choose_tracks {layer free count from to} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set least [expr {2 * [$tech_layer getPitch] / $::dbu}]
    set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]

    set chosen_tracks {}
    set previous -1e9
    for {set index 0} {$index < $count} {incr index} {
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
            error "no free $layer track left for pin [expr {$index + 1}] of $count between $from and $to um"
        }
        lappend chosen_tracks $chosen
        set previous $chosen
    }
    return $chosen_tracks
}

# Places pins on the given tracks of an edge, named by the side that it faces
# and its coordinate.
proc place_on_tracks {pins layer facing edge tracks} {
    set depth 0.4
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / $::dbu}]
    foreach port $pins position $tracks {
        switch $facing {
            west  { set location [list [expr {$edge + $depth / 2}] $position]; set size [list $depth $width] }
            east  { set location [list [expr {$edge - $depth / 2}] $position]; set size [list $depth $width] }
            south { set location [list $position [expr {$edge + $depth / 2}]]; set size [list $width $depth] }
            north { set location [list $position [expr {$edge - $depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    }
}

# Places the ports from one point of an edge to another, in list order with
# the bits of a bus ascending. The edge is named by the side that it faces
# and its coordinate, so the notch's west edge faces east and its north edge
# faces south. A track must be free for the reach in from the edge (um),
# which is the pin's own depth unless the wire to the pin must keep to its
# track.
proc place_along {ports layer facing edge from to {reach 0.4}} {
    set pins   [concat {*}[lmap port $ports { port_bits $port }]]
    set free   [free_tracks $layer $facing $edge $from $to [expr {max(0.4, $reach)}]]
    set tracks [choose_tracks $layer $free [llength $pins] $from $to]
    place_on_tracks $pins $layer $facing $edge $tracks
}

# ----------------------------------------------------------------------------
# Landmarks
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set box_width  [expr {[$die xMax] / $dbu}]
set box_height [expr {[$die yMax] / $dbu}]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nle_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
lassign [box_of [lindex $slices 0]] - - - slice0_top
lassign [box_of [lindex $slices 1]] hub_east spine_top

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
# Overlap: north edge above the hub, south edge below S0
# ----------------------------------------------------------------------------

# The blocks of a column abut, so each north overlap pin meets the south pin
# of the block above at the same x on M7, ovl_n_out against ovl_s_in and
# ovl_n_in against ovl_s_out. Both groups therefore take the same tracks,
# close to the west edge, where the fold links between the two columns of
# the chip are shortest. Own positions 1 to 3 go out north, west of the
# neighbor's positions 4 to 6 that come in. On the south edge the pins are
# reached over S0 on M7 alone, so each track must be free of supply shapes
# up to the arm above S0.
set overlap_north [concat {*}[lmap port {ovl_n_out_valid ovl_n_out_data ovl_n_in_valid ovl_n_in_data} { port_bits $port }]]
set overlap_south [concat {*}[lmap port {ovl_s_in_valid ovl_s_in_data ovl_s_out_valid ovl_s_out_data} { port_bits $port }]]
set overlap_from  1.0
set overlap_to    41.0

set north_free [free_tracks M7 north $box_height $overlap_from $overlap_to 0.4]
set south_free [free_tracks M7 south 0 $overlap_from $overlap_to [expr {$slice0_top + $margin}]]
# A pin on the border of two of the global router's 0.57 um cells was
# reached from the wrong cell, through a step on M6 along the south edge
# that broke the spacing rules there, so tracks near a border are left out.
set gcell       0.57
set gcell_clear 0.08
set shared_free {}
foreach position $north_free {
    set offset [expr {fmod($position, $gcell)}]
    if {$position in $south_free && $offset > $gcell_clear && $offset < $gcell - $gcell_clear} {
        lappend shared_free $position
    }
}
set overlap_tracks [choose_tracks M7 $shared_free [llength $overlap_north] $overlap_from $overlap_to]
place_on_tracks $overlap_north M7 north $box_height $overlap_tracks
place_on_tracks $overlap_south M7 south 0 $overlap_tracks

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
