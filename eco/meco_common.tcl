# ============================================================================
# meco_common.tcl : spares, edits and records of a metal-only ECO
# ============================================================================

set meco_folder   $flow_results/patch
set meco_layers   $::env(MECO_ROUTE_LAYERS)
set meco_top      [lindex [split $meco_layers -] 1]
set meco_changed  [dict create]
set meco_used     {}
set meco_pins_before [dict create]
file mkdir $meco_folder

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The kind of a cell is its function without drive or Vt (NOR2xp33 gives
# NOR2).
proc meco_kind {master} {
    regexp {^([A-Z]+[0-9]*?)x} [$master getName] -> kind
    return $kind
}

# The cluster of each spare comes from the spare map where the flow wrote
# one (first column cluster, the instance name anywhere on the line), else
# from its name, spare_CLUSTER_...
proc meco_clusters {} {
    set clusters [dict create]
    set map [env_list MECO_SPARE_MAP]
    if {$map ne "" && [file exists $map]} {
        set block [ord::get_db_block]
        foreach line [split [read [open $map]] "\n"] {
            if {[string match #* [string trim $line]] || [llength $line] < 2} continue
            foreach word [lrange $line 1 end] {
                if {[string match spare_* $word] && [$block findInst $word] ne "NULL"} {
                    dict set clusters $word [lindex $line 0]
                }
            }
        }
    }
    return $clusters
}

# A spare is free while no input is driven by anything but a tie cell and
# its output drives nothing.
proc meco_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![string match TIE* [meco_kind [[$driver getInst] getMaster]]]} {
                return 0
            }
        }
    }
    return 1
}

# Every spare gate or flop of the level, ties left out: name, kind, master,
# cluster, centre (um) and whether it is free
proc meco_spares {} {
    set clusters [meco_clusters]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set master [$inst getMaster]
        if {[$master isFiller] || [string match TIE* [meco_kind $master]]} continue
        if {[dict exists $clusters $name]} {
            set cluster [dict get $clusters $name]
        } elseif {![regexp {^spare_([^_]+)_} $name -> cluster]} {
            set cluster $name
        }
        set box [$inst getBBox]
        lappend spares [dict create name $name kind [meco_kind $master] master [$master getName] \
            cluster $cluster free [meco_is_free $inst] \
            x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $spares
}

# Nearest free spare of a kind to a point (um), marked as used with its role
proc meco_take_spare {kind x y role} {
    global meco_spares meco_used
    set best -1
    set best_distance 1e9
    for {set index 0} {$index < [llength $meco_spares]} {incr index} {
        set spare [lindex $meco_spares $index]
        if {[dict get $spare kind] ne $kind || ![dict get $spare free]} continue
        set distance [expr {abs([dict get $spare x] - $x) + abs([dict get $spare y] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "meco: no free $kind spare left for $role"
    }
    set spare [lindex $meco_spares $best]
    dict set spare free 0
    lset meco_spares $best $spare
    lappend meco_used [dict merge $spare [dict create role $role distance $best_distance]]
    [ord::get_db_block] findInst [dict get $spare name]
}

# Nearest spare tie cell of a kind (TIEHI or TIELO) whose output drives
# nothing, marked as used with its role
proc meco_take_tie {kind x y role} {
    global meco_used
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clusters [meco_clusters]
    set best ""
    set best_distance 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [meco_kind [$inst getMaster]] ne $kind} continue
        if {[lsearch -index 1 $meco_used $name] >= 0} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set busy 1
            }
        }
        if {$busy} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "meco: no free $kind spare tie left for $role"
    }
    set name [$best getName]
    if {[dict exists $clusters $name]} {
        set cluster [dict get $clusters $name]
    } elseif {![regexp {^spare_([^_]+)_} $name -> cluster]} {
        set cluster $name
    }
    lappend meco_used [dict create name $name kind $kind master [[$best getMaster] getName] cluster $cluster \
        free 0 x 0 y 0 role $role distance $best_distance]
    return $best
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# The first mark of a net keeps its pins before the patch, from which the
# routing session learns the pins that it lost and gained.
proc meco_mark {net reason} {
    global meco_changed meco_pins_before
    if {$net eq "NULL"} return
    set name [$net getName]
    if {![dict exists $meco_changed $name]} {
        dict set meco_changed $name $reason
        dict set meco_pins_before $name [meco_pin_names $net]
    }
}

proc meco_pin_names {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc meco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# Moves one pin onto a net. Both the net that it leaves and the one that it
# joins lose their wires and are routed again.
proc meco_connect {inst pin net reason} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "meco: [$inst getName] has no pin $pin"
    }
    meco_mark [$iterm getNet] $reason
    meco_mark $net $reason

    # The spares and their tie nets carry dont_touch against the repairs,
    # which also bars this edit, so it is lifted around it and put back.
    set held {}
    foreach object [list $inst [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# A gate from a spare: inputs on the nets given, in pin order, and the
# output on a new net, which is returned
proc meco_gate {kind x y role inputs output} {
    set inst [meco_take_spare $kind $x $y $role]
    set pins {}
    set output_pin ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output_pin [$mterm getName]
        } else {
            lappend pins [$mterm getName]
        }
    }
    if {[llength $pins] != [llength $inputs]} {
        error "meco: [$inst getName] has [llength $pins] inputs, $role needs [llength $inputs]"
    }
    foreach pin [lsort $pins] net $inputs {
        meco_connect $inst $pin $net $role
    }
    set net [meco_net $output]
    meco_connect $inst $output_pin $net $role
    return $net
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Layers that a net's wires use
proc meco_wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend layers [$layer getName]
            }
            lappend layers [[[$via getBottomLayer] getUpperLayer] getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

# Old wires are never routed again, because the router would move them,
# and those above the patch's layers must stay. A net keeps its wires, less
# the branches that served the pins that it lost, and the router joins its
# new pins to them. Each changed net is described for the trim and the
# routing session: the shapes of each pin that it lost or kept, and its new
# pins.
# Boxes of a pin's shapes on routing layers, in the design
proc meco_pin_box {iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set rect [$geometry getBox]
            $transform apply $rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    if {![llength $boxes]} {
        error "meco: pin [$inst getName]/[[$iterm getMTerm] getName] has no shape on a routing layer"
    }
    return $boxes
}

proc meco_describe_changed {} {
    global meco_changed meco_pins_before meco_old_layers meco_folder
    set block [ord::get_db_block]
    set channel [open $meco_folder/changed.txt w]
    puts $channel "# generated by eco/meco_common.tcl"
    foreach name [lsort [dict keys $meco_changed]] {
        set net [$block findNet $name]
        dict set meco_old_layers $name [meco_wire_layers $net]
        set before [dict get $meco_pins_before $name]
        set after  [meco_pin_names $net]
        puts $channel "net $name [expr {[$net getWire] eq {NULL} ? {unrouted} : {routed}}] [llength $after]"
        foreach pin $before {
            if {$pin ni $after} {
                set inst [$block findInst [lindex $pin 0]]
                puts $channel "lost [join [meco_pin_box [$inst findITerm [lindex $pin 1]]]]"
            }
        }
        foreach iterm [$net getITerms] {
            set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            if {$pin in $before} {
                puts $channel "kept $pin [join [meco_pin_box $iterm]]"
            } else {
                lassign [$iterm getAvgXY] - x y
                puts $channel "new $pin $x $y"
            }
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

proc meco_write_records {} {
    global meco_folder meco_changed meco_used meco_spares meco_old_layers
    set block [ord::get_db_block]

    set listing [open $meco_folder/nets.txt w]
    puts $listing "# generated by eco/meco_common.tcl"
    puts $listing [format "%-40s %5s %-24s %s" net pins old_layers reason]
    foreach name [lsort [dict keys $meco_changed]] {
        set net [$block findNet $name]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set layers [dict get $meco_old_layers $name]
        puts $listing [format "%-40s %5d %-24s %s" $name $pins [expr {$layers eq "" ? "-" : [join $layers ,]}] \
            [dict get $meco_changed $name]]
    }
    close $listing

    set channel [open $meco_folder/spares_used.txt w]
    puts $channel "# generated by eco/meco_common.tcl"
    puts $channel [format "%-36s %-10s %-22s %-10s %9s %s" spare cluster master kind distance role]
    foreach spare $meco_used {
        puts $channel [format "%-36s %-10s %-22s %-10s %9.1f %s" [dict get $spare name] [dict get $spare cluster] \
            [dict get $spare master] [dict get $spare kind] [dict get $spare distance] [dict get $spare role]]
    }
    close $channel

    # Used and left by cluster and kind
    set counts [dict create]
    foreach spare $meco_spares {
        set key [list [dict get $spare cluster] [dict get $spare kind]]
        if {![dict exists $counts $key]} { dict set counts $key {0 0} }
        lassign [dict get $counts $key] used left
        if {[dict get $spare free]} { incr left } else { incr used }
        dict set counts $key [list $used $left]
    }
    set channel [open $meco_folder/spares.txt w]
    puts $channel "# generated by eco/meco_common.tcl"
    puts $channel [format "%-12s %-8s %5s %5s" cluster kind used left]
    foreach key [lsort [dict keys $counts]] {
        puts $channel [format "%-12s %-8s %5d %5d" {*}$key {*}[dict get $counts $key]]
    }
    close $channel
}
