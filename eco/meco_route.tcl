# ============================================================================
# meco_route.tcl : routing of the patch with every other net held
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/report.tcl

set folder $::env(MECO_FOLDER)
set layers $::env(MECO_ROUTE_LAYERS)
lassign [split $layers -] bottom_layer top_layer

# The router rips up and moves the wires of neighbours, the clock trunks
# too, on a routed database, whatever their wire type. This session starts
# from the patched DEF, because the router crashes on such a session read
# from the database, and holds each routed net as a special net.
read_kit_lefs
read_extra_lefs
read_def $folder/patched.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed nets held as special wires
# ----------------------------------------------------------------------------

# A net that gains pins, or whose old wire was cut into pieces, hands its
# old wires and the pins that they reach to a special net of its own for
# this session, which the router leaves alone, so that it adds branches
# and no second tree. The router cannot reach a pin that old wires cover,
# so each piece of old wire is joined at a square on one of its segments,
# given to the net as a pin of the block for this session only.
set routes [dict create]
foreach line [split [string trim [read [open $folder/route.txt]]] "\n"] {
    if {$line eq ""} continue
    dict set routes [string map {\\ ""} [lindex $line 1]] [lrange $line 2 end]
}

proc hold_wire {net holder squares} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set special [odb::dbSWire_create $holder ROUTED]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set covered 0
        foreach square $squares {
            lassign $square square_layer x0 y0 x1 y1
            if {$square_layer eq $layer && [$shape xMin] <= $x0 && $x1 <= [$shape xMax]
                && [$shape yMin] <= $y0 && $y1 <= [$shape yMax]} {
                set covered 1
            }
        }
        if {$covered} continue
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    odb::dbWire_destroy [$net getWire]
}

set held 0
set pending {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]

    # Names of buses carry escaped brackets in the database but not as
    # read back from the list, so the list is keyed by the plain name.
    set key [string map {\\ ""} $name]
    if {[dict exists $routes $key] && [lindex [dict get $routes $key] 0] in {anchor pin}} {
        set squares {}
        set staying {}
        set items [dict get $routes $key]
        for {set index 0} {$index < [llength $items]} {} {
            if {[lindex $items $index] eq "anchor"} {
                lappend squares [lrange $items [expr {$index + 1}] [expr {$index + 5}]]
                incr index 6
            } else {
                lappend staying [lrange $items [expr {$index + 1}] [expr {$index + 2}]]
                incr index 3
            }
        }
        set holder [odb::dbNet_create $block meco_hold_$name]
        $holder setSigType SIGNAL
        if {[$net getWire] ne "NULL"} {
            hold_wire $net $holder $squares
        }
        $holder setSpecial
        foreach iterm [$net getITerms] {
            if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $staying} {
                $iterm disconnect
                $iterm connect $holder
                $iterm setSpecial
            }
        }
        set count 0
        foreach square $squares {
            set bterm [odb::dbBTerm_create $net meco_anchor_${name}_[incr count]]
            $bterm setIoType INOUT
            $bterm setSigType SIGNAL
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [[ord::get_db_tech] findLayer [lindex $square 0]] {*}[lrange $square 1 end]
            $pin setPlacementStatus FIRM
        }
        lappend pending $name
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend pending $name
        }
        continue
    }
    hold_wire $net $net {}
    $net setSpecial
    incr held
}
puts "meco route: $held nets held, [llength $pending] to route"

if {[lsort [lmap name $pending { string map {\\ ""} $name }]] ne [lsort [dict keys $routes]]} {
    error "meco route: nets to route differ from the patch's list"
}

# ----------------------------------------------------------------------------
# Patch nets
# ----------------------------------------------------------------------------

set_routing_layers -signal $layers
global_route -verbose
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $folder/route_drc.rpt
# The router's markers here include pairs of a net and its own stand-in,
# which are one net in the layout, so they are only reported. The finished
# layout is checked in full after the splice.
set markers [route_violations $folder/route_drc.rpt]
puts "meco route: $markers router markers in the session, see $folder/route_drc.rpt"

foreach name $pending {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "meco route: $name has no wires after routing"
    }
}
write_def $folder/routed.def
