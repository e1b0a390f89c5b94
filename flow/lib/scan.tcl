# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# Replaces every DFFHQNx1..x3 by the SDFH of the same drive and threshold,
# under the same name, with SE on the scan enable port. SI stays open until
# the chains are stitched.
proc scan_swap {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]

    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue

        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    return $count
}

# The port that clocks a pin, traced back through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc scan_flops {clock} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_port [$inst findITerm CLK]] eq $clock} {
            lappend flops $inst
        }
    }
    return $flops
}

# Orders the flops of one chain: columns about column_width um wide, up the
# first column and down the next, so that a chain starts and ends at the
# south edge. A flop that matches avoid_last is never last.
proc scan_order {flops column_width avoid_last} {
    set placed [lmap flop $flops { list $flop {*}[$flop getLocation] }]
    set xs [lmap item $placed { lindex $item 1 }]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set columns [expr {max(2, 2 * int(($east - $west) / ($unit * $column_width * 2.0) + 0.5))}]
    set pitch [expr {double($east - $west + 1) / $columns}]

    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach item $placed {
            lassign $item flop x y
            if {int(($x - $west) / $pitch) == $column} {
                lappend members [list $flop $y]
            }
        }
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lmap member [lsort -integer $direction -index 1 $members] { lindex $member 0 }]
    }

    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [scan_matches [[lindex $order $last] getName] $avoid_last]} {
        incr last -1
    }
    return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

proc scan_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# A chain's last flop drives its scan output port through the buffer that
# synthesis left on the port's constant, or through a new one.
proc scan_drive_output {port net} {
    set block  [ord::get_db_block]
    set output [[$block findBTerm $port] getNet]
    set driver ""
    foreach pin [$output getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin }
    }

    set buffer [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$buffer ne "" && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        set input [$buffer findITerm A]
        set constant [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set constant ""
        if {$driver ne ""} {
            set constant $output
            $driver disconnect
        }
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        set buffer [odb::dbInst_create $block $master ${port}_buffer]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
    }

    # Tie cells left without a load go.
    if {$constant ne "" && $constant ne "NULL" && [llength [$constant getITerms]] == 1} {
        set tie [[lindex [$constant getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $constant
        }
    }
}

# Stitches the scan flops of one clock into the chains listed, in bands of
# equal count from west to east, chain k from scan_in[k] to scan_out[k].
# Returns the length of each chain.
proc scan_stitch {clock chains column_width {avoid_last {}}} {
    set block [ord::get_db_block]
    set flops [scan_flops $clock]
    if {![llength $flops]} {
        error "scan_stitch: no scan flop on $clock"
    }

    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 0] }]]
    set total [llength $by_x]
    set count [llength $chains]
    set lengths {}

    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last  [expr {($band + 1) * $total / $count - 1}]
        set members [lmap item [lrange $by_x $first $last] { lindex $item 0 }]
        set chain [lindex $chains $band]

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop [scan_order $members $column_width $avoid_last] {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $net
            }
        }
        scan_drive_output "scan_out\[$chain\]" $net
        lappend lengths [llength $members]
    }
    return $lengths
}
