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

# Replaces every instance of a banned cell and returns the count of each
# banned cell, the cells added and the instances that changed. Swapped
# instances keep their names, and rebuilt stages are named after the banned
# instance (NAME_eco1, NAME_eco2 and nets NAME_eco1_y).
proc eco_replace_banned {banned} {
    global eco_twins eco_rebuilds
    set block [ord::get_db_block]
    set replaced [dict create]
    set added 0
    set changed {}

    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $banned $name]} continue
        if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $name -> base vt]} {
            error "eco: banned cell $name has no Vt suffix"
        }
        dict incr replaced $name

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
            continue
        }

        if {![dict exists $eco_rebuilds $base]} {
            error "eco: no replacement for $name"
        }
        set instance_name [$inst getName]
        set pins [eco_signal_nets $inst]
        set stages [dict get $eco_rebuilds $base]
        set outputs {}
        set index 0
        foreach stage $stages {
            incr index
            set cell [lindex $stage 0]
            set part [odb::dbInst_create $block [eco_master $cell $vt $banned] ${instance_name}_eco$index]
            if {$part eq "NULL"} {
                error "eco: cannot create ${instance_name}_eco$index"
            }
            eco_place_like $part $inst
            foreach {pin source} [lrange $stage 1 end] {
                if {[string index $source 0] eq "@"} {
                    set net [lindex $outputs [expr {[string range $source 1 end] - 1}]]
                } else {
                    set net [dict get $pins $source]
                }
                [$part findITerm $pin] connect $net
            }
            if {$index == [llength $stages]} {
                set output [dict get $pins Y]
            } else {
                set output [odb::dbNet_create $block ${instance_name}_eco${index}_y]
            }
            [$part findITerm Y] connect $output
            lappend outputs $output
            lappend changed $part
            incr added
        }
        odb::dbInst_destroy $inst
    }
    return [list $replaced $added $changed]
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
