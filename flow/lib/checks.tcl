# ============================================================================
# checks.tcl : floorplan, pin, layer and scan checks of a level
# ============================================================================

set check_passed 0
set check_failed 0

proc check {name pass detail} {
    global check_passed check_failed
    if {$pass} {
        incr check_passed
        puts [format "PASS  %-26s %s" $name $detail]
    } else {
        incr check_failed
        puts [format "FAIL  %-26s %s" $name $detail]
    }
    return $pass
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc is_physical {inst} {
    regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cells and macros over the core, taps left out.
proc check_utilization {target tolerance} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[is_physical $inst]} continue
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
    check utilization [expr {abs($utilization - $target) <= $tolerance}] \
        [format "%.2f%% against %.0f%% +- %.1f" [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]
}

# Cells and macros over the core, taps left out, as check_utilization
# measures it
proc utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[is_physical $inst]} continue
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    expr {$area / ([microns [$core dx]] * [microns [$core dy]])}
}

# The same measure against an upper bound alone
proc check_utilization_at_most {limit} {
    set utilization [utilization]
    check "utilization bound" [expr {$utilization <= $limit}] \
        [format "%.2f%%, at most %.1f%%" [expr {100 * $utilization}] [expr {100 * $limit}]]
}

# Die and core sizes in um, each within a database unit of those given
proc check_outline_size {die_width die_height core_width core_height} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    foreach {name box width height} [list die [$block getDieArea] $die_width $die_height \
                                          core [$block getCoreArea] $core_width $core_height] {
        set equal [expr {abs([$box dx] - $width * $unit) <= 1 && abs([$box dy] - $height * $unit) <= 1}]
        check "$name size" $equal [format "%.3f x %.3f um, wanted %.3f x %.3f" \
            [microns [$box dx]] [microns [$box dy]] $width $height]
    }
}

# Each macro in its orientation, against the core edges named (east, south
# and so on) within one row.
proc check_macro {master orientation edges} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [expr {[$block getDbUnitsPerMicron] * 0.27}]
    set found 0
    foreach inst [macros] {
        if {[[$inst getMaster] getName] ne $master} continue
        incr found
        set box [$inst getBBox]
        set touching 1
        foreach edge $edges {
            switch $edge {
                east  { set gap [expr {[$core xMax] - [$box xMax]}] }
                west  { set gap [expr {[$box xMin] - [$core xMin]}] }
                north { set gap [expr {[$core yMax] - [$box yMax]}] }
                south { set gap [expr {[$box yMin] - [$core yMin]}] }
            }
            if {$gap < 0 || $gap > $row} { set touching 0 }
        }
        check "macro [plain_name $inst]" [expr {[$inst getOrient] eq $orientation && $touching}] \
            "[$inst getOrient] at ([format %.2f [microns [$box xMin]]], [format %.2f [microns [$box yMin]]]), wanted $orientation against $edges"
    }
    check "macro count $master" [expr {$found == 1}] "$found placed"
}

# No cell other than a tap within the keep-out of a macro.
proc check_keepout {keepout} {
    set block [ord::get_db_block]
    set margin [expr {int($keepout * [$block getDbUnitsPerMicron])}]
    foreach macro [macros] {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        set inside {}
        foreach inst [$block getInsts] {
            if {$inst eq $macro || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                lappend inside [plain_name $inst]
            }
        }
        check "keep-out [plain_name $macro]" [expr {![llength $inside]}] \
            "[llength $inside] cells within $keepout um [lrange $inside 0 2]"
    }
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

# Signal pins on the given die edge, supply pins on the given layer only.
proc check_pin_sides {edge supply_layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set misplaced {}
    set supply_wrong {}
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {$supply} {
                    if {[[$box getTechLayer] getName] ne $supply_layer} { lappend supply_wrong [plain_name $bterm] }
                    continue
                }
                switch $edge {
                    south { set on [expr {[$box yMin] == [$die yMin]}] }
                    north { set on [expr {[$box yMax] == [$die yMax]}] }
                    west  { set on [expr {[$box xMin] == [$die xMin]}] }
                    east  { set on [expr {[$box xMax] == [$die xMax]}] }
                }
                if {!$on} { lappend misplaced [plain_name $bterm] }
            }
        }
    }
    check "signal pins $edge" [expr {![llength $misplaced]}] "[llength $misplaced] off the edge [lrange $misplaced 0 2]"
    check "supply pins $supply_layer" [expr {![llength $supply_wrong]}] "[llength $supply_wrong] on other layers"
}

# The flow's routing layers, written as M2-M6, within lowest..highest; pins
# and supply wires no higher than highest.
proc check_layers {settings lowest highest} {
    set low  [string range $lowest 1 end]
    set high [string range $highest 1 end]
    foreach {name range} $settings {
        set ok [regexp {^M(\d+)-M(\d+)$} $range -> bottom top]
        check "layers $name" [expr {$ok && $bottom >= $low && $top == $high}] "$range within $lowest-$highest up to $highest"
    }

    set block [ord::get_db_block]
    set above {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] > $high} { lappend above [plain_name $bterm] }
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $high} { lappend above [plain_name $net] }
            }
        }
    }
    check "nothing above $highest" [expr {![llength $above]}] "[llength $above] pins or supply wires above [lrange [lsort -unique $above] 0 2]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# From a net, the next scan input of a chain or its scan output port,
# passing through buffers and inverters.
proc chain_next {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[plain_name $bterm] eq $port} { return [list port $bterm] }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} { return [list flop $inst] }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return {}
}

# Traces every chain from scan_in[k] to scan_out[k]; every flop but those
# matching exempt must lie on exactly one chain.
proc check_scan_chains {chains exempt} {
    set block [ord::get_db_block]
    set seen [dict create]
    set lengths {}
    foreach chain $chains {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set complete 0
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
            while {1} {
                lassign [chain_next $net "scan_out\[$chain\]"] kind object
                if {$kind eq "port"} { set complete 1; break }
                if {$kind ne "flop" || [dict exists $seen $object]} break
                dict set seen $object $chain
                incr length
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} break
            }
        }
        lappend lengths $length
        check "scan chain $chain" [expr {$complete && $length > 0}] "$length flops, [expr {$complete ? "reaches" : "does not reach"}] scan_out\[$chain\]"
    }

    set off {}
    set plain {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set name [plain_name $inst]
        set skip 0
        foreach pattern $exempt {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue
        if {![string match SDF* [[$inst getMaster] getName]]} { lappend plain $name }
        if {![dict exists $seen $inst]} { lappend off $name }
    }
    check "scan chain count" [expr {[llength $chains] == [llength [lsearch -all -exact -not $lengths 0]]}] "[llength $chains] chains of $lengths"
    check "flops on chains" [expr {![llength $off]}] "[llength $off] off every chain [lrange $off 0 2]"
    check "flops are scan flops" [expr {![llength $plain]}] "[llength $plain] without scan [lrange $plain 0 2]"
}

# Flops whose names match the pattern.
proc check_flop_count {name pattern expected} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop $inst] && [string match $pattern [plain_name $inst]]} { incr count }
    }
    check $name [expr {$count == $expected}] "$count flops match $pattern, $expected expected"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc check_counts {} {
    global check_passed check_failed
    list $check_passed $check_failed
}

proc check_reset {} {
    global check_passed check_failed
    set check_passed 0
    set check_failed 0
}

# ----------------------------------------------------------------------------
# Objects for spoiling a design in self-tests
# ----------------------------------------------------------------------------

# A spare flop under a name that no exemption covers, as a tied flop left in
# by mistake would be
proc spoil_spare_flop {} {
    set flops [cells_where { expr {[string match spare_* [$inst getName]] && [is_flop $inst]} }]
    if {![llength $flops]} {
        error "no spare flop to spoil"
    }
    set flop [lindex $flops 0]
    set name [$flop getName]
    $flop rename stray_tied_flop
    return [list $flop $name]
}

proc cells_where {condition} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[uplevel 1 [list apply [list inst $condition] $inst]]} { lappend found $inst }
    }
    return $found
}
