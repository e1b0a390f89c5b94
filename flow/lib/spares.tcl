# ============================================================================
# spares.tcl : spare-cell clusters, their ties and map
# ============================================================================

# ----------------------------------------------------------------------------
# Contents of a cluster
# ----------------------------------------------------------------------------

# Kind, cell without its Vt suffix, and count. The kit has no MUX2, so a
# two-input multiplexer is made of AO22x1 with an inverter on its select.
# AOI22 and OAI22 are of unit drive, because the kit update bans the
# smaller ones.
set spare_kinds {
    inv    INVx2      2
    buf    BUFx2      1
    nand2  NAND2x1    2
    nor2   NOR2x1     2
    and2   AND2x2     1
    or2    OR2x2      1
    aoi22  AOI22x1    1
    oai22  OAI22x1    1
    xor2   XOR2xp5    1
    xnor2  XNOR2xp5   1
    ao22   AO22x1     1
    dff    DFFHQNx1   1
}

# Every input is tied low. A tie cell drives at most this many inputs, so
# that its net stays short inside the cluster. Its net takes another name
# than the cell, because a netlist reader refuses a cell and a wire of one
# name.
set spare_tie_fanout 8

# Free tie cells of each value in every cluster, for later changes
set spare_free_ties 1

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

proc spare_is_spare {inst} {
    string match spare_* [$inst getName]
}

# The Vt suffix (R, L or SL) that most standard cells of the level carry
proc spare_majority_vt {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [spare_is_spare $inst]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            dict incr counts $vt
        }
    }
    set best R
    dict for {vt count} $counts {
        if {$count > [dict get $counts $best]} { set best $vt }
    }
    return [list $best $counts]
}

proc spare_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [spare_is_spare $inst]} continue
        if {[$master isSequential]} { lappend registers $inst }
    }
    return $registers
}

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance in um from each register to the nearest centre. Returns
# the worst, its register and the mean.
proc spare_reach {registers centres} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0
    set worst_name ""
    set total 0.0
    foreach inst $registers {
        lassign [spare_center $inst] x y
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        set total [expr {$total + $nearest}]
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
    }
    set count [expr {max(1, [llength $registers])}]
    list [expr {double($worst) / $unit}] $worst_name [expr {$total / $count / $unit}]
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

# A centroid can fall on a macro or its halo, where the cluster would be
# legalized into the nearest row, on top of another. Each centre therefore
# moves to the register nearest to it.
proc spare_nearest_register {registers x y} {
    set best inf
    set found {}
    foreach inst $registers {
        lassign [spare_center $inst] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best $distance
            set found [list $rx $ry]
        }
    }
    return $found
}

# The core is cut into a grid of about pitch um, and every grid cell that
# holds registers gets a cluster at their centroid. The rule sees only the
# placed registers, so it knows nothing of any later change. Where a strip
# of registers crosses a grid line, two centres can stand close together,
# so the closest pair under the merge distance (um) becomes one at their
# weighted centroid, pair by pair. Centres are taken to their nearest
# register before they are compared, because two centroids far apart can
# share one. The anchor patterns name register groups that must have a
# cluster of their own: the centre nearest to each group moves to the
# group's register nearest its centroid.
proc spare_centres {registers pitch {merge 0} {anchors {}}} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set columns [expr {max(1, int(ceil(double([$core dx]) / $unit / $pitch)))}]
    set rows    [expr {max(1, int(ceil(double([$core dy]) / $unit / $pitch)))}]
    set width   [expr {double([$core dx]) / $columns}]
    set height  [expr {double([$core dy]) / $rows}]

    set sums [dict create]
    foreach inst $registers {
        lassign [spare_center $inst] x y
        set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $width)))}]
        set row    [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $height)))}]
        set key [list $row $column]
        if {![dict exists $sums $key]} { dict set sums $key {0 0 0} }
        lassign [dict get $sums $key] sum_x sum_y count
        dict set sums $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }

    set weighted {}
    foreach key [lsort -dictionary [dict keys $sums]] {
        lassign [dict get $sums $key] sum_x sum_y count
        lassign [spare_nearest_register $registers [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]] x y
        lappend weighted [list $x $y $count]
    }

    set limit [expr {$merge * $unit}]
    while {1} {
        set best inf
        for {set first 0} {$first < [llength $weighted]} {incr first} {
            lassign [lindex $weighted $first] x0 y0
            for {set second [expr {$first + 1}]} {$second < [llength $weighted]} {incr second} {
                lassign [lindex $weighted $second] x1 y1
                set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {$distance < $best} {
                    set best $distance
                    set pair [list $first $second]
                }
            }
        }
        if {$best >= $limit} break
        lassign $pair first second
        lassign [lindex $weighted $first] x0 y0 n0
        lassign [lindex $weighted $second] x1 y1 n1
        set total [expr {$n0 + $n1}]
        set merged [list [expr {($x0 * $n0 + $x1 * $n1) / $total}] [expr {($y0 * $n0 + $y1 * $n1) / $total}] $total]
        set weighted [lreplace [lreplace $weighted $second $second] $first $first $merged]
    }

    set centres [lmap item $weighted {
        spare_nearest_register $registers [lindex $item 0] [lindex $item 1]
    }]

    set anchored {}
    foreach pattern $anchors {
        set members {}
        foreach inst $registers {
            if {[string match $pattern [$inst getName]]} { lappend members $inst }
        }
        if {![llength $members]} {
            error "spares: no register matches the anchor $pattern"
        }
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [spare_center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        lassign [spare_nearest_register $members [expr {double($sum_x) / [llength $members]}] \
                     [expr {double($sum_y) / [llength $members]}]] ax ay
        set nearest 0
        set best inf
        for {set index 0} {$index < [llength $centres]} {incr index} {
            lassign [lindex $centres $index] cx cy
            set distance [expr {abs($cx - $ax) + abs($cy - $ay)}]
            if {$distance < $best && $index ni $anchored} {
                set best $distance
                set nearest $index
            }
        }
        lset centres $nearest [list $ax $ay]
        lappend anchored $nearest
    }
    return [list $centres $anchored]
}

# ----------------------------------------------------------------------------
# Cluster cells
# ----------------------------------------------------------------------------

proc spare_master {base vt} {
    set name ${base}_ASAP7_75t_$vt
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    return $master
}

# Cells go side by side in rows around the centre, and detailed placement
# takes them to the nearest free sites.
proc spare_arrange {cells centre} {
    global kit_row
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set row_height [expr {round($kit_row * $unit)}]
    set row_width  [expr {round(4.0 * $unit)}]
    set rows {}
    set current {}
    set width 0
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$width + $cell_width > $row_width && [llength $current]} {
            lappend rows [list $width $current]
            set current {}
            set width 0
        }
        lappend current $inst
        incr width $cell_width
    }
    lappend rows [list $width $current]

    lassign $centre cx cy
    set y [expr {$cy - [llength $rows] * $row_height / 2}]
    foreach row $rows {
        lassign $row width members
        set x [expr {$cx - $width / 2}]
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr y $row_height
    }
}

# One cluster: the spare cells of every kind with their inputs on tie-low
# cells, and the free tie cells. Returns the cells made.
proc spare_cluster {index centre vt free_ties {kinds {}}} {
    global spare_kinds spare_tie_fanout
    if {![llength $kinds]} { set kinds $spare_kinds }
    set block  [ord::get_db_block]
    set prefix [format spare_c%02d $index]

    set cells {}
    set inputs {}
    foreach {kind base count} $kinds {
        for {set number 1} {$number <= $count} {incr number} {
            set inst [odb::dbInst_create $block [spare_master $base $vt] ${prefix}_${kind}_$number]
            lappend cells $inst
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$inst findITerm [$mterm getName]] }
            }
        }
    }

    set tie_count [expr {int(ceil(double([llength $inputs]) / $spare_tie_fanout))}]
    for {set number 1} {$number <= $tie_count} {incr number} {
        set tie [odb::dbInst_create $block [spare_master TIELOx1 $vt] ${prefix}_tie_$number]
        set net [odb::dbNet_create $block ${prefix}_tie_${number}_low]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs [expr {($number - 1) * $spare_tie_fanout}] [expr {$number * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
    }

    for {set number 1} {$number <= $free_ties} {incr number} {
        lappend cells [odb::dbInst_create $block [spare_master TIEHIx1 $vt] ${prefix}_tiehi_$number]
        lappend cells [odb::dbInst_create $block [spare_master TIELOx1 $vt] ${prefix}_tielo_$number]
    }

    spare_arrange $cells $centre
    return $cells
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Makes the clusters on the globally placed level and returns a summary.
# Logic cells and tie nets get dont_touch so that the repairs leave them.
# The flops do not, because the tree builder stops on a dont_touch
# register (ODB-0370).
proc insert_spares {pitch {merge 0} {anchors {}} {anchor_ties 8}} {
    global spare_free_ties
    set block [ord::get_db_block]
    lassign [spare_majority_vt] vt vt_counts
    set registers [spare_registers]
    lassign [spare_centres $registers $pitch $merge $anchors] centres anchored

    set index 0
    foreach centre $centres {
        set free [expr {$index in $anchored ? $anchor_ties : $spare_free_ties}]
        foreach inst [spare_cluster [expr {$index + 1}] $centre $vt $free] {
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        incr index
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
    }

    lassign [spare_reach $registers $centres] worst worst_name mean
    set cells [llength [spare_instances]]
    puts [format "spares: %d clusters, %d cells in Vt %s (cells by Vt %s), pitch %.1f um, merged under %.1f um" \
        [llength $centres] $cells $vt $vt_counts $pitch $merge]
    puts [format "spares: register to nearest cluster %.1f um at worst (%s), %.1f um mean" $worst $worst_name $mean]
    return [list clusters [llength $centres] cells $cells vt $vt worst_um $worst mean_um $mean]
}

# Registers whose outputs leave the level. A late change at the outputs
# taps the nets before these registers, whose drivers metal cannot resize,
# so such a change holds timing only with its gates close by.
proc spare_output_registers {} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]

        # Back through the port buffers to the register
        for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[spare_is_spare $inst]} break
            if {[[$inst getMaster] isSequential]} {
                lappend registers $inst
                break
            }
            set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    lsort -unique $registers
}

# Clusters of the output kinds over the output registers, at a pitch that
# puts each within reach of one. They are numbered after the clusters that
# are already there.
proc insert_output_spares {pitch kinds} {
    global spare_free_ties
    set block [ord::get_db_block]
    lassign [spare_majority_vt] vt vt_counts
    set registers [spare_output_registers]
    if {![llength $registers]} {
        error "spares: no register drives an output port"
    }
    lassign [spare_centres $registers $pitch] centres

    set index [llength [lsort -unique [lmap inst [spare_instances] {
        regexp -inline {^spare_c\d+} [$inst getName]
    }]]]
    set first [expr {$index + 1}]
    foreach centre $centres {
        incr index
        foreach inst [spare_cluster $index $centre $vt $spare_free_ties $kinds] {
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
    }

    lassign [spare_reach $registers $centres] worst worst_name mean
    puts [format "spares: %d output clusters (c%02d to c%02d) over %d output registers, pitch %.1f um" \
        [llength $centres] $first $index [llength $registers] $pitch]
    puts [format "spares: output register to nearest output cluster %.1f um at worst (%s), %.1f um mean" \
        $worst $worst_name $mean]
}

# Spare cells stay where detailed placement legalized them: the later
# stages and the ECO move only placed cells, never firm ones.
proc fix_spares {} {
    foreach inst [spare_instances] {
        $inst setPlacementStatus FIRM
    }
}

proc spare_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_is_spare $inst]} { lappend found $inst }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

# One line a spare: cluster, centre of the cluster, instance, master,
# location and orientation (um), and whether a tie cell is free. The centre
# is the mean of the cluster's cell centres, so the map reads alike from
# any stage's database.
proc write_spare_map {file} {
    set block [ord::get_db_block]
    set unit  [expr {double([$block getDbUnitsPerMicron])}]
    set clusters [dict create]
    foreach inst [spare_instances] {
        regexp {^spare_(c\d+)_} [$inst getName] -> cluster
        dict lappend clusters $cluster $inst
    }

    set registers [spare_registers]
    set centres {}
    set lines {}
    foreach cluster [lsort [dict keys $clusters]] {
        set members [dict get $clusters $cluster]
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [spare_center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set cx [expr {round(double($sum_x) / [llength $members])}]
        set cy [expr {round(double($sum_y) / [llength $members])}]
        lappend centres [list $cx $cy]
        set named [lsort -dictionary -index 0 [lmap inst $members { list [$inst getName] $inst }]]
        foreach inst [lmap item $named { lindex $item 1 }] {
            lassign [$inst getLocation] x y
            set free [expr {[regexp {_tie(hi|lo)_\d+$} [$inst getName]] ? "free" : "-"}]
            lappend lines [format "%-5s %9.3f %9.3f  %-22s %-22s %9.3f %9.3f %-4s %s" \
                $cluster [expr {$cx / $unit}] [expr {$cy / $unit}] [$inst getName] [[$inst getMaster] getName] \
                [expr {$x / $unit}] [expr {$y / $unit}] [$inst getOrient] $free]
        }
    }
    lassign [spare_reach $registers $centres] worst worst_name mean

    file mkdir [file dirname $file]
    set channel [open $file w]
    puts $channel "# generated by flow/lib/spares.tcl (write_spare_map)"
    puts $channel [format "# clusters %d, spare cells %d, worst register distance %.1f um (%s), mean %.1f um" \
        [dict size $clusters] [llength $lines] $worst $worst_name $mean]
    puts $channel "# cluster centre_x centre_y instance master x y orient tie"
    puts $channel [join $lines "\n"]
    close $channel
    puts [format "spares: map of %d cells in %d clusters, worst register distance %.1f um" \
        [llength $lines] [dict size $clusters] $worst]
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Spare cells of the loaded level in one highlight group of the viewer.
# Returns how many were marked.
proc mark_spares {group} {
    set count 0
    foreach inst [spare_instances] {
        gui::highlight_inst [$inst getName] $group
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Exemption from the timing setup checks
# ----------------------------------------------------------------------------

# Spare flops have clock and data tied low until a metal change uses them,
# so they are unclocked registers by design and exempt by name.
set setup_exempt {spare_*}

# Findings of a check_setup report, less the pins of exempt instances
# (matched on the leaf name, so that a flat hierarchy is read alike). Each
# finding is a warning line followed by the pins it names, indented. A
# warning whose pins are all exempt goes, and any other line stays.
proc setup_findings {report exempt} {
    set channel [open $report]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel

    set sections {}
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s+(\S+)$} $line -> pin] && [llength $sections]} {
            lset sections end 1 [concat [lindex $sections end 1] [list $pin]]
        } else {
            lappend sections [list $line {}]
        }
    }

    set findings {}
    foreach section $sections {
        lassign $section header pins
        if {![llength $pins]} {
            lappend findings $header
            continue
        }
        foreach pin $pins {
            set instance [lindex [split $pin /] end-1]
            set skip 0
            foreach pattern $exempt {
                if {[string match $pattern $instance]} { set skip 1 }
            }
            if {!$skip} { lappend findings "$header $pin" }
        }
    }
    return $findings
}
