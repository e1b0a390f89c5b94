# ============================================================================
# common.tcl : cell replacement and reports of the ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Replacement table
# ----------------------------------------------------------------------------

# Unit-drive twins with the same pins and function
set eco_twins {
    AOI21xp33  AOI21x1
    AOI21xp5   AOI21x1
    AOI211xp5  AOI211x1
    AOI22xp33  AOI22x1
    AOI22xp5   AOI22x1
    AOI221xp5  AOI221x1
    OAI21xp33  OAI21x1
    OAI21xp5   OAI21x1
    OAI22xp33  OAI22x1
    OAI22xp5   OAI22x1
}

# Functions that the kit keeps only below unit drive are rebuilt from
# allowed cells. Each stage names a cell and then pairs of its input pin and
# the source of that pin, which is a pin of the banned cell or the output of
# an earlier stage (@1, @2). The last stage drives the banned cell's output.
set eco_rebuilds {
    AOI222xp33    {{AO222x2  A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}          {INVx1 A @1}}
    AOI31xp33     {{AO31x2   A1 A1 A2 A2 A3 A3 B B}                        {INVx1 A @1}}
    AOI31xp67     {{AO31x2   A1 A1 A2 A2 A3 A3 B B}                        {INVx1 A @1}}
    AOI311xp33    {{AO31x2   A1 A1 A2 A2 A3 A3 B B}                        {NOR2xp33 A @1 B C}}
    AOI32xp33     {{AO32x1   A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}                {INVx1 A @1}}
    AOI321xp33    {{AO32x1   A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}                {NOR2xp33 A @1 B C}}
    AOI322xp5     {{AO322x2  A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 C1 C2 C2}    {INVx1 A @1}}
    AOI33xp33     {{AO33x2   A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}          {INVx1 A @1}}
    AOI331xp33    {{AO331x1  A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1}     {INVx1 A @1}}
    AOI332xp33    {{AO332x1  A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} {INVx1 A @1}}
    AOI333xp33    {{AO333x1  A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} {INVx1 A @1}}
    OAI211xp5     {{OA211x2  A1 A1 A2 A2 B B C C}                          {INVx1 A @1}}
    OAI221xp5     {{OA221x2  A1 A1 A2 A2 B1 B1 B2 B2 C C}                  {INVx1 A @1}}
    OAI222xp33    {{OA222x2  A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}          {INVx1 A @1}}
    OAI31xp33     {{OA31x2   A1 A1 A2 A2 A3 A3 B1 B}                       {INVx1 A @1}}
    OAI31xp67     {{OA31x2   A1 A1 A2 A2 A3 A3 B1 B}                       {INVx1 A @1}}
    OAI311xp33    {{OA31x2   A1 A1 A2 A2 A3 A3 B1 B1}                      {NAND2xp5 A @1 B C1}}
    OAI32xp33     {{OR2x2    A A1 B A2}                                    {OAI22x1 A1 @1 A2 A3 B1 B1 B2 B2}}
    OAI321xp33    {{OA31x2   A1 A1 A2 A2 A3 A3 B1 C}                       {OAI21x1 A1 B1 A2 B2 B @1}}
    OAI322xp33    {{OR2x2    A A1 B A2} {OA22x2 A1 B1 A2 B2 B1 C1 B2 C2}   {OAI21x1 A1 @1 A2 A3 B @2}}
    OAI33xp33     {{OA33x2   A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}          {INVx1 A @1}}
    OAI331xp33    {{OA331x1  A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1}    {INVx1 A @1}}
    OAI332xp33    {{OA332x1  A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} {INVx1 A @1}}
    OAI333xp33    {{OA333x1  A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} {INVx1 A @1}}
    A2O1A1Ixp33   {{AO21x1   A1 A1 A2 A2 B B}                              {NAND2xp5 A @1 B C}}
    A2O1A1O1Ixp25 {{AO21x1   A1 A1 A2 A2 B B}                              {AOI21x1 A1 @1 A2 C B D}}
    O2A1O1Ixp33   {{OA21x2   A1 A1 A2 A2 B B}                              {NOR2xp33 A @1 B C}}
    O2A1O1Ixp5    {{OA21x2   A1 A1 A2 A2 B B}                              {NOR2xp33 A @1 B C}}
    MAJIxp5       {{MAJx2    A A B B C C}                                  {INVx1 A @1}}
}

# Where the banned gate has setup slack to spare, a form with fewer cells
# and less area serves. The OAI322 takes one OA332 with B3 tied to B2 and an
# inverter, a stage more than its fast form of three cells.
set eco_small_slack 45

# A unit-drive twin has input pins of two and a half times the capacitance,
# which slows the drivers of its inputs and all their other loads. Where the
# start has less setup slack than this at the gate or at those drivers, the
# gate takes its non-inverting form and an inverter, whose input pins are as
# small as the banned gate's.
set eco_twin_slack 45

# The rules of release 1.1 (unit-drive twins, fast rebuilds and no
# absorbed inverters) stay for the record of that release's cost.
set eco_plain_inverters 1
if {[info exists ::env(ECO_RULES)] && $::env(ECO_RULES) eq "release_1_1"} {
    set eco_twin_slack      -1e9
    set eco_small_slack     1e9
    set eco_plain_inverters 0
}
set eco_small_rebuilds {
    OAI322xp33    {{OA332x1  A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C1 C2 C2} {INVx1 A @1}}
}

# Non-inverting forms. A banned gate whose only load is an inverter takes
# its non-inverting form in place of both cells.
set eco_plain_forms {
    AOI21xp33     {AO21x1   A1 A1 A2 A2 B B}
    AOI21xp5      {AO21x1   A1 A1 A2 A2 B B}
    AOI211xp5     {AO211x2  A1 A1 A2 A2 B B C C}
    AOI22xp33     {AO22x1   A1 A1 A2 A2 B1 B1 B2 B2}
    AOI22xp5      {AO22x1   A1 A1 A2 A2 B1 B1 B2 B2}
    AOI221xp5     {AO221x1  A1 A1 A2 A2 B1 B1 B2 B2 C C}
    OAI21xp33     {OA21x2   A1 A1 A2 A2 B B}
    OAI21xp5      {OA21x2   A1 A1 A2 A2 B B}
    OAI22xp33     {OA22x2   A1 A1 A2 A2 B1 B1 B2 B2}
    OAI22xp5      {OA22x2   A1 A1 A2 A2 B1 B1 B2 B2}
}
foreach {base stages} $eco_rebuilds {
    if {[llength $stages] == 2 && [lindex $stages 1] eq {INVx1 A @1}} {
        dict set eco_plain_forms $base [lindex $stages 0]
    }
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc eco_read_banned {file} {
    set channel [open $file]
    set banned [dict create]
    foreach name [split [string trim [read $channel]] "\n"] {
        dict set banned $name 1
    }
    close $channel
    return $banned
}

# A cell of the given base name in the given Vt. The SLVT inverters and
# buffers that the update bans are taken in LVT, which has the same layout.
proc eco_master {base vt banned} {
    set name ${base}_ASAP7_75t_$vt
    if {[dict exists $banned $name]} {
        set name ${base}_ASAP7_75t_L
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [dict exists $banned $name]} {
        error "eco: no allowed cell $name"
    }
    return $master
}

proc eco_signal_nets {inst} {
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    return $nets
}

proc eco_place_like {inst model} {
    lassign [$model getLocation] x y
    $inst setOrient [$model getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# The only load of a net, where that is a synthesized inverter
proc eco_lone_inverter {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match INV* [[$load getMaster] getName]] && [string index [$load getName] 0] eq "_"
            && ![$load isDoNotTouch]} {
            return $load
        }
    }
    return ""
}

# The loads of a net where every one is an XOR2 or XNOR2 with one input on
# the net, so that the net's complement can drive their twins of the other
# polarity. Empty otherwise.
proc eco_parity_loads {net} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^X(N?)OR2} [[$load getMaster] getName]] || $load in $loads} {
            return ""
        }
        set inputs 0
        foreach other [$load getITerms] {
            if {[$other isInputSignal] && [$other getNet] eq $net} { incr inputs }
        }
        if {$inputs != 1} {
            return ""
        }
        lappend loads $load
    }
    return $loads
}

# Builds the stages of a replacement beside the model cell and returns the
# new cells. The last stage drives the given net.
proc eco_build_stages {name stages vt banned pins output model} {
    set block [ord::get_db_block]
    set outputs {}
    set parts {}
    set index 0
    foreach stage $stages {
        incr index
        set part [odb::dbInst_create $block [eco_master [lindex $stage 0] $vt $banned] ${name}_eco$index]
        if {$part eq "NULL"} {
            error "eco: cannot create ${name}_eco$index"
        }
        eco_place_like $part $model
        foreach {pin source} [lrange $stage 1 end] {
            if {[string index $source 0] eq "@"} {
                set net [lindex $outputs [expr {[string range $source 1 end] - 1}]]
            } else {
                set net [dict get $pins $source]
            }
            [$part findITerm $pin] connect $net
        }
        if {$index < [llength $stages]} {
            set net [odb::dbNet_create $block ${name}_eco${index}_y]
        } else {
            set net $output
        }
        [$part findITerm Y] connect $net
        lappend outputs $net
        lappend parts $part
    }
    return $parts
}

# Replaces every instance of a banned cell. Slacks gives the start's setup
# slack at each banned cell's output, which picks the small form of a
# rebuild. Returns the count of each banned cell, the cells added and
# removed, the instances that changed and the count of each form used.
# Swapped instances keep their names, and new cells are named after the
# banned instance (NAME_eco1, NAME_eco2 and nets NAME_eco1_y).
proc eco_replace_banned {banned {slacks {}}} {
    global eco_twins eco_rebuilds eco_small_rebuilds eco_small_slack eco_plain_forms eco_twin_slack
    global eco_plain_inverters
    set block [ord::get_db_block]
    set replaced [dict create]
    set forms [dict create]
    set added 0
    set removed 0
    set changed {}

    # Names first, because an absorbed inverter may be banned too
    set names {}
    foreach inst [$block getInsts] {
        if {[dict exists $banned [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }

    foreach instance_name $names {
        set inst [$block findInst $instance_name]
        if {$inst eq "NULL"} continue
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $name -> base vt]} {
            error "eco: banned cell $name has no Vt suffix"
        }
        dict incr replaced $name
        set pins [eco_signal_nets $inst]

        # Banned gate and its lone inverter become one non-inverting cell
        set inverter ""
        if {$eco_plain_inverters && [dict exists $eco_plain_forms $base]} {
            set inverter [eco_lone_inverter [dict get $pins Y]]
        }
        if {$inverter ne ""} {
            set inverter_cell [[$inverter getMaster] getName]
            if {[dict exists $banned $inverter_cell]} {
                dict incr replaced $inverter_cell
            }
            set output [[$inverter findITerm Y] getNet]
            set middle [dict get $pins Y]
            set parts [eco_build_stages $instance_name [list [dict get $eco_plain_forms $base]] $vt $banned $pins $output $inst]
            odb::dbInst_destroy $inverter
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $middle
            lappend changed {*}$parts
            incr added [llength $parts]
            incr removed 2
            dict incr forms plain
            continue
        }

        set output_slack 1e6
        set input_slack  1e6
        if {[dict exists $slacks $instance_name]} {
            lassign [dict get $slacks $instance_name] output_slack input_slack
        }

        # A gate that would take two cells or more, and whose loads are all
        # XOR2 or XNOR2, takes its non-inverting form alone, and the loads
        # take their twins of the other polarity.
        set single [expr {[dict exists $eco_twins $base] && min($output_slack, $input_slack) >= $eco_twin_slack
                          || $vt eq "SL" && ![dict exists $eco_rebuilds $base]}]
        set parity ""
        if {$eco_plain_inverters && !$single && [dict exists $eco_plain_forms $base]} {
            set parity [eco_parity_loads [dict get $pins Y]]
        }
        if {$parity ne ""} {
            set parts [eco_build_stages $instance_name [list [dict get $eco_plain_forms $base]] $vt $banned $pins [dict get $pins Y] $inst]
            odb::dbInst_destroy $inst
            foreach load $parity {
                set load_cell [[$load getMaster] getName]
                set other [expr {[string match XNOR2* $load_cell] ? [string map {XNOR2 XOR2} $load_cell] : [string map {XOR2 XNOR2} $load_cell]}]
                set master [[ord::get_db] findMaster $other]
                if {$master eq "NULL" || [dict exists $banned $other] || ![$load swapMaster $master]} {
                    error "eco: [$load getName] cannot take $other"
                }
                $load setPlacementStatus PLACED
                lappend changed $load
            }
            lappend changed {*}$parts
            incr added [llength $parts]
            incr removed
            dict incr forms parity
            continue
        }

        if {[dict exists $eco_twins $base] && [dict exists $eco_plain_forms $base]
            && min($output_slack, $input_slack) < $eco_twin_slack} {
            set stages [list [dict get $eco_plain_forms $base] {INVx1 A @1}]
            set parts [eco_build_stages $instance_name $stages $vt $banned $pins [dict get $pins Y] $inst]
            odb::dbInst_destroy $inst
            lappend changed {*}$parts
            incr added [llength $parts]
            incr removed
            dict incr forms split
            continue
        }

        if {[dict exists $eco_twins $base] || $vt eq "SL" && ![dict exists $eco_rebuilds $base]} {
            set twin [expr {[dict exists $eco_twins $base] ? [dict get $eco_twins $base] : $base}]
            set width [[$inst getMaster] getWidth]
            if {![$inst swapMaster [eco_master $twin $vt $banned]]} {
                error "eco: [$inst getName] cannot take $twin"
            }
            if {[[$inst getMaster] getWidth] != $width} {
                $inst setPlacementStatus PLACED
            }
            lappend changed $inst
            dict incr forms twin
            continue
        }

        if {![dict exists $eco_rebuilds $base]} {
            error "eco: no replacement for $name"
        }
        set stages [dict get $eco_rebuilds $base]
        set form rebuilt
        if {[dict exists $eco_small_rebuilds $base] && $output_slack >= $eco_small_slack} {
            set stages [dict get $eco_small_rebuilds $base]
            set form small
        }
        set parts [eco_build_stages $instance_name $stages $vt $banned $pins [dict get $pins Y] $inst]
        odb::dbInst_destroy $inst
        lappend changed {*}$parts
        incr added [llength $parts]
        incr removed
        dict incr forms $form
    }
    return [list $replaced $added $removed $changed $forms]
}

# Setup slack of each banned cell at the start, at its output and at the
# drivers of its inputs, as eco-start-timing writes them
proc eco_read_slacks {file} {
    set slacks [dict create]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
            error "eco: line not understood in $file: $line"
        }
        dict set slacks [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    return $slacks
}

# Cells without taps and fillers, tie cells included, their area (um2)
# and SLVT share (%)
proc eco_cell_figures {} {
    global kit_tap kit_fillers kit_slvt
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]]} continue
        set cell [$master getName]
        set filler 0
        foreach pattern [list $kit_tap {*}$kit_fillers] {
            if {[string match $pattern $cell]} { set filler 1 }
        }
        if {$filler} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match $kit_slvt $cell]} { incr slvt }
    }
    return [list \
        [format "%-34s %d" cells $cells] \
        [format "%-34s %.1f" cell_area_um2 $area] \
        [format "%-34s %.2f" slvt_percent [expr {100.0 * $slvt / $cells}]]]
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------

# Takes SLVT data cells back to their LVT twin, the cells with the most
# setup slack first, in rounds of 200. A swap whose cell then lies on a path
# under the setup margin, or on one under the hold margin that the swap
# made worse, is taken back. Returns the count of swaps kept.
proc eco_recover_slvt {setup_margin hold_margin} {
    set candidates {}
    foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
        set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {[llength $output] != 1 || [sta::is_clock $output]} continue
        set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} [get_property $cell ref_name]]
        if {[[ord::get_db] findMaster $twin] eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} continue
        set slack [get_property $output slack_max]
        if {$slack < $setup_margin} continue
        lappend candidates [list $cell $twin $slack]
    }
    set candidates [lsort -real -decreasing -index 2 $candidates]

    set kept 0
    for {set first 0} {$first < [llength $candidates]} {incr first 200} {
        set round {}
        foreach candidate [lrange $candidates $first [expr {$first + 199}]] {
            lassign $candidate cell twin
            set master [get_property $cell ref_name]
            replace_cell $cell $twin
            lappend round [list $cell $master [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_min]]
        }
        set retry 1
        while {$retry} {
            set retry 0
            set left {}
            foreach swap $round {
                lassign $swap cell master hold
                set output [get_pins -of_objects $cell -filter "direction==output"]
                set hold_now [get_property $output slack_min]
                if {[get_property $output slack_max] < $setup_margin || ($hold_now < $hold_margin && $hold_now < $hold)} {
                    replace_cell $cell $master
                    set retry 1
                } else {
                    lappend left $swap
                }
            }
            set round $left
        }
        incr kept [llength $round]
    }
    return $kept
}

# Takes each cell that the ECO may change down to the next smaller cell of
# the same function and Vt, the cells with most setup slack first, where
# the cell's paths keep the setup margin. A smaller cell keeps its origin,
# so no other cell moves. Swaps whose cell then lies on a path under the
# margin are taken back until none is left. Returns the count kept.
proc eco_recover_size {setup_margin changeable} {
    set db [ord::get_db]
    set candidates {}
    foreach name $changeable {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} continue
        set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {[llength $output] != 1 || [sta::is_clock $output]} continue
        set slack [get_property $output slack_max]
        if {$slack < $setup_margin} continue
        lappend candidates [list $name $slack]
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]

    set swaps {}
    foreach candidate $candidates {
        set cell [get_cells [lindex $candidate 0]]
        set master [get_property $cell ref_name]
        if {![regexp {_ASAP7_75t_(\w+)$} $master -> vt]} continue
        set width [[$db findMaster $master] getWidth]
        set smaller ""
        set smaller_width 0
        foreach equivalent [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
            set other [get_name $equivalent]
            set other_master [$db findMaster $other]
            if {![string match *_ASAP7_75t_$vt $other] || $other_master eq "NULL"} continue
            set other_width [$other_master getWidth]
            if {$other_width < $width && $other_width > $smaller_width} {
                set smaller $other
                set smaller_width $other_width
            }
        }
        if {$smaller eq ""} continue
        replace_cell $cell $smaller
        if {[get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max] < $setup_margin} {
            replace_cell $cell $master
        } else {
            lappend swaps [list $cell $master]
        }
    }

    set retry 1
    while {$retry} {
        set retry 0
        set left {}
        foreach swap $swaps {
            lassign $swap cell master
            if {[get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max] < $setup_margin} {
                replace_cell $cell $master
                set retry 1
            } else {
                lappend left $swap
            }
        }
        set swaps $left
    }
    return [llength $swaps]
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# Each routed net is described by the cells, places and pins that it
# connects. A net whose description changed loses its wires. The Vt is left
# out of the cell's name because the kit's Vt twins share one layout.
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $cell \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc eco_routed_pins {} {
    set routed [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set routed [$net getName] [eco_net_pins $net]
    }
    return $routed
}

proc eco_unrouted_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr count }
    }
    return $count
}

proc eco_unroute_changed {routed} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $routed $name] && [dict get $routed $name] eq [eco_net_pins $net]} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Slew of long routed nets
# ----------------------------------------------------------------------------

# The raised capacitance of the updated kit slows the edges of long nets that
# the start's repair left just inside the limit. Timing repair does not mend
# slew, and a repair of the whole design's electrical rules on the routed
# level rebuilt thousands of nets, so only nets whose slowest input pin,
# with the routed wires extracted, is above the given share of the kit's
# slew limit are taken. Each gets one buffer halfway between its driver and
# its farthest load, which then drives every load. Returns the nets.
proc eco_slew_nets {limit share} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                error "eco slew: pin $name is not found in the timing graph"
            }
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set worst [expr {max($worst, $slew)}]
        }
        if {$worst > $share * $limit} {
            lappend nets [list [$net getName] $worst]
        }
    }
    return $nets
}

proc eco_buffer_net {name cell} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set net   [$block findNet $name]
    set driver {}
    set loads  {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $x $y]
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
        error "eco slew: net $name has no driving cell or reaches a port"
    }
    lassign $driver dx dy
    set far  [lindex $loads 0]
    set best -1
    foreach load $loads {
        lassign $load lx ly
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$distance > $best} { set best $distance; set far $load }
    }
    lassign $far fx fy
    set x [expr {($dx + $fx) / 2.0 / $dbu}]
    set y [expr {($dy + $fy) / 2.0 / $dbu}]
    return [insert_buffer -buffer_cell $cell -net [get_nets $name] -location [list $x $y] \
        -buffer_name eco_slew -net_name eco_slew]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc eco_banned_count {banned} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $banned [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# Worst setup and hold slack of each corner (ps)
proc eco_corner_slacks {corners} {
    set lines {}
    foreach corner $corners {
        lappend lines [format "%-34s %.1f" setup_wns_${corner}_ps [worst_slack -corner $corner -max]]
        lappend lines [format "%-34s %.1f" hold_wns_${corner}_ps  [worst_slack -corner $corner -min]]
    }
    return $lines
}

proc eco_write_lines {file lines} {
    file mkdir [file dirname $file]
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}
