# ============================================================================
# check.tcl : top outline, channel, pin, layer and scan targets
# ============================================================================

source flow/nle/setup.tcl
source flow/nle/outline.tcl
source flow/lib/checks.tcl

set stage $::env(CHECK_STAGE)

# CHECK_ONLY=channels runs the channel check and its self-test alone, on a
# finished top whose other checks run on its floorplan and placement
# (tests/fast.mk).
set check_only [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : ""}]
if {$check_only ni {"" channels}} {
    error "CHECK_ONLY=$check_only: only channels can run alone"
}

read_top_lefs
read_def $flow_results/$stage/$flow_level.def
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set channel_limit      12.0
set notch_share_plan   24.5
set notch_share_margin  2.0
set corner_reach       20.0
set signal_top         M7
set supply_top         M9
set target_chains      {16 17 18 19 20 21}

# The reset synchronizers keep their flops with asynchronous reset, off the
# chains. Spare flops stay off them too, with clock and data tied, until a
# metal change uses one.
set scan_exempt {u_resets.* spare_*}

proc um_rect {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $::unit}
    }
}

proc um_box {object} {
    um_rect [$object getBBox]
}

# Instances of a master, sorted by name, which is their position order
proc instances_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found [list [$inst getName] $inst] }
    }
    lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

# ----------------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------------

proc check_outline {} {
    global notch_share_plan notch_share_margin
    set corners [die_corners]
    lassign [um_rect [[ord::get_db_block] getDieArea]] - - width height

    set area 0.0
    foreach point $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
        set area [expr {$area + [lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]}]
    }
    set share [expr {100.0 * (1.0 - abs($area) / 2 / ($width * $height))}]
    set south_east 0
    foreach point $corners {
        if {[lindex $point 0] == $width && [lindex $point 1] == 0} { set south_east 1 }
    }

    check "outline" [expr {[llength $corners] == 6 && !$south_east}] \
        [format "%d corners, box %.3f x %.3f um, south-east corner %s" \
            [llength $corners] $width $height [expr {$south_east ? "present" : "notched"}]]
    check "notch share" [expr {abs($share - $notch_share_plan) <= $notch_share_margin}] \
        [format "%.1f%% of the box against %.1f%% +- %.1f" $share $notch_share_plan $notch_share_margin]
}

# ----------------------------------------------------------------------------
# Slices and channels
# ----------------------------------------------------------------------------

proc check_slices {} {
    set slices [instances_of nle_slice]
    if {![check "slice count" [expr {[llength $slices] == 4}] "[llength $slices] placed"]} return
    lassign [inner_corner] corner_x corner_y
    lassign $slices s0 s1 s2 s3
    lassign [um_box $s0] - - s0_east s0_north

    check "slice [plain_name $s0]" [expr {[$s0 getOrient] eq "MX" && $s0_north <= $corner_y}] \
        "[$s0 getOrient] with its north edge at [format %.3f $s0_north] um, wanted MX in the short arm"
    set previous_east 0.0
    foreach slice [list $s1 $s2 $s3] {
        lassign [um_box $slice] west south east
        check "slice [plain_name $slice]" \
            [expr {[$slice getOrient] eq "R0" && $south > $corner_y && $west >= $s0_east && $west >= $previous_east}] \
            [format "%s at (%.3f, %.3f), wanted R0 north of the spine, east of the hub and of the slice before" \
                [$slice getOrient] $west $south]
        set previous_east $east
    }
}

# Two slices face each other where their extents overlap along one axis and
# no third slice stands between them. The gap across the other axis is a
# channel.
proc check_channels {} {
    global channel_limit
    set slices [instances_of nle_slice]
    foreach first $slices {
        foreach second $slices {
            if {[string compare [$first getName] [$second getName]] >= 0} continue
            lassign [um_box $first] ax0 ay0 ax1 ay1
            lassign [um_box $second] bx0 by0 bx1 by1
            set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$overlap_y > 0} {
                set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            } elseif {$overlap_x > 0} {
                set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
            } else {
                continue
            }

            set gx0 [expr {min(max($ax0, $bx0), min($ax1, $bx1))}]
            set gx1 [expr {max(max($ax0, $bx0), min($ax1, $bx1))}]
            set gy0 [expr {min(max($ay0, $by0), min($ay1, $by1))}]
            set gy1 [expr {max(max($ay0, $by0), min($ay1, $by1))}]
            set between 0
            foreach other $slices {
                if {$other eq $first || $other eq $second} continue
                lassign [um_box $other] cx0 cy0 cx1 cy1
                if {$cx1 > $gx0 && $cx0 < $gx1 && $cy1 > $gy0 && $cy0 < $gy1} { set between 1 }
            }
            if {$between} continue

            check "channel [plain_name $first] [plain_name $second]" [expr {$gap <= $channel_limit}] \
                [format "%.3f um against %.1f um at most" $gap $channel_limit]
        }
    }
}

# ----------------------------------------------------------------------------
# Snapshot SRAMs
# ----------------------------------------------------------------------------

# Both pairs stand in the short arm east of S0, the ping SRAMs mirrored in
# the west and the pong SRAMs unmirrored in the east, so that all pins face
# the LMS channel between them.
proc check_srams {} {
    lassign [inner_corner] corner_x corner_y
    lassign [um_box [lindex [instances_of nle_slice] 0]] - - s0_east
    foreach master {fakeram7_64x256 fakeram7_64x28} {
        set rams [instances_of $master]
        if {![check "count $master" [expr {[llength $rams] == 2}] "[llength $rams] placed"]} continue
        set by_x [lsort -real -index 1 [lmap ram $rams { list $ram [lindex [um_box $ram] 0] }]]
        foreach item $by_x wanted {MY R0} {
            set ram [lindex $item 0]
            lassign [um_box $ram] x0 y0 x1 y1
            check "sram [plain_name $ram]" \
                [expr {[$ram getOrient] eq $wanted && $x0 >= $s0_east && $x1 <= $corner_x && $y1 <= $corner_y}] \
                [format "%s at (%.3f, %.3f), wanted %s in the short arm" [$ram getOrient] $x0 $y0 $wanted]
        }
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Each group of ports has a stretch of edge, as a box in die coordinates.
# Soft symbols, clock and reset take the notch's inner edges within reach of
# the inner corner.
proc pin_stretches {} {
    global corner_reach
    lassign [um_rect [[ord::get_db_block] getDieArea]] - - width height
    lassign [inner_corner] corner_x corner_y
    lassign [instances_of nle_slice] s0 s1
    lassign [um_box $s0] - - s0_east
    lassign [um_box $s1] s1_west
    list \
        {smp_in_*}           [list 0 0 0 $height] \
        {eq_out_*}           [list $width 0 $width $height] \
        {sym_in_* clk rst_n} [list [expr {$corner_x - $corner_reach}] [expr {$corner_y - $corner_reach}] \
                                   [expr {$corner_x + $corner_reach}] [expr {$corner_y + $corner_reach}]] \
        {ovl_n_*}            [list 0 $height $s1_west $height] \
        {ovl_s_*}            [list 0 0 $s0_east 0] \
        {cfg_* scan_*}       [list 0 $height $s1_west $height]
}

proc check_pin_groups {} {
    lassign [inner_corner] corner_x corner_y
    set stretches [pin_stretches]
    set wrong {}
    set unplanned {}
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [plain_name $bterm]
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq ""} {
            lappend wrong $name
            continue
        }
        lassign [um_rect [lindex [$bpin getBoxes] 0]] x0 y0 x1 y1

        set planned 0
        foreach {patterns stretch} $stretches {
            foreach pattern $patterns {
                if {![string match $pattern $name]} continue
                set planned 1
                lassign $stretch sx0 sy0 sx1 sy1
                set inside [expr {$x1 >= $sx0 && $x0 <= $sx1 && $y1 >= $sy0 && $y0 <= $sy1}]
                if {$pattern in {sym_in_* clk rst_n}} {
                    set inside [expr {$inside && (abs($x1 - $corner_x) < 0.001 || abs($y0 - $corner_y) < 0.001)}]
                }
                if {!$inside} { lappend wrong $name }
            }
        }
        if {!$planned} { lappend unplanned $name }
        incr count
    }
    check "pin sides" [expr {![llength $wrong]}] "[llength $wrong] of $count off their stretch [lrange $wrong 0 2]"
    check "pin plan" [expr {![llength $unplanned]}] "[llength $unplanned] ports in no group [lrange $unplanned 0 2]"
}

# Blocks of a column abut, so each north overlap pin must meet the south pin
# of the block above: the same x, the same layer, ovl_n_out against ovl_s_in
# and ovl_n_in against ovl_s_out, bit by bit.
proc overlap_partners {} {
    set pairs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp {^ovl_n_(out|in)_(.*)$} $name -> direction rest]} {
            set partner_direction [expr {$direction eq "out" ? "in" : "out"}]
            lappend pairs $name "ovl_s_${partner_direction}_$rest"
        }
    }
    return $pairs
}

proc check_overlap_facing {} {
    set block [ord::get_db_block]
    set pairs [overlap_partners]
    set wrong {}
    foreach {north south} $pairs {
        set places {}
        foreach name [list $north $south] {
            set bterm [$block findBTerm $name]
            set bpin [expr {$bterm eq "NULL" ? "" : [lindex [$bterm getBPins] 0]}]
            if {$bpin eq ""} {
                lappend places {}
                continue
            }
            set box [lindex [$bpin getBoxes] 0]
            lassign [um_rect $box] x0 - x1
            lappend places [list [format %.3f [expr {($x0 + $x1) / 2}]] [[$box getTechLayer] getName]]
        }
        lassign $places north_place south_place
        if {$north_place eq "" || $north_place ne $south_place} {
            lappend wrong "$north $north_place / $south $south_place"
        }
    }
    check "overlap facing" [expr {[llength $pairs] == 196 && ![llength $wrong]}] \
        "[llength $wrong] of [expr {[llength $pairs] / 2}] pairs apart [lrange $wrong 0 1]"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals, pins included, end at M7 and the supplies at M9.
proc check_top_layers {settings} {
    global signal_top supply_top
    set tech [ord::get_db_tech]
    set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
    set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
    foreach {name range} $settings {
        set ok [regexp {^M(\d+)-M(\d+)$} $range -> bottom top]
        check "layers $name" [expr {$ok && $top == $signal_level}] "$range, wanted up to $signal_top"
    }

    set above {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set level [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $level} { lappend above [plain_name $bterm] }
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} { lappend above [plain_name $net] }
            }
        }
    }
    check "pins and supplies" [expr {![llength $above]}] \
        "[llength $above] signal pins above $signal_top or supply shapes above $supply_top [lrange [lsort -unique $above] 0 2]"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc report_figures {} {
    set cells 0
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [um_box $inst] x0 y0 x1 y1
        set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
        if {![is_physical $inst]} { incr cells }
    }
    set row_area 0.0
    foreach row [[ord::get_db_block] getRows] {
        lassign [um_box $row] x0 y0 x1 y1
        set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    lassign [um_rect [[ord::get_db_block] getDieArea]] - - width height
    lassign [inner_corner] corner_x corner_y
    lassign [um_box [lindex [instances_of nle_slice] 1]] - spine_top
    puts [format "figure  notch_um                   %.3f x %.3f" [expr {$width - $corner_x}] $corner_y]
    puts [format "figure  spine_um                   %.3f" [expr {$spine_top - $corner_y}]]
    puts [format "figure  top_cells                  %d" $cells]
    puts [format "figure  top_row_utilization_pct    %.1f" [expr {100.0 * $cell_area / $row_area}]]
}

# Eight tie cells of the ID register's revision byte, each on a net of its
# own, so that metal alone can set any revision
proc check_revision_ties {} {
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_config.u_revision.* [plain_name $inst]]} { lappend ties $inst }
    }
    set nets {}
    foreach inst $ties {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1} { lappend nets [$net getName] }
            }
        }
    }
    set nets [lsort -unique $nets]
    check "revision ties" [expr {[llength $ties] == 8 && [llength $nets] == 8}] \
        "[llength $ties] tie cells driving [llength $nets] loaded nets of their own, 8 expected"
}

# ----------------------------------------------------------------------------
# Checks of the design as built
# ----------------------------------------------------------------------------

proc run_checks {stage layers} {
    global macro_halo target_chains scan_exempt
    check_outline
    check_slices
    check_channels
    check_srams
    check_keepout $macro_halo
    check_pin_groups
    check_overlap_facing
    check_top_layers $layers
    check_revision_ties
    if {$stage eq "place"} {
        check_scan_chains $target_chains $scan_exempt
    }
}

set layers [list signal $signal_layers clock $clock_layers]
if {$check_only eq "channels"} {
    check_channels
} else {
    run_checks $stage $layers
    report_figures
}
lassign [check_counts] passed failed

# ----------------------------------------------------------------------------
# Self-test on a spoiled copy
# ----------------------------------------------------------------------------

# Each check must fail once its target is broken in the loaded design.
puts "\nself-test: each check on a spoiled design"
check_reset
set slices [instances_of nle_slice]
set cells  [cells_where { $inst isPlaced }]
set flops  [cells_where { string match SDF* [[$inst getMaster] getName] }]

set spoiled 0
proc expect_failure {name script} {
    global spoiled check_only
    if {$check_only eq "channels" && $name ne "channel"} return
    lassign [check_counts] passed_before failed_before
    uplevel #0 $script
    lassign [check_counts] passed_after failed_after
    if {$failed_after > $failed_before} {
        puts "      spoiled $name: failed as it must"
    } else {
        puts "      spoiled $name: passed on a bad input"
        incr spoiled
    }
}

expect_failure "slice orientation" {
    set slice [lindex $slices 0]
    $slice setPlacementStatus PLACED
    $slice setOrient R0
    check_slices
}
expect_failure "channel" {
    set slice [lindex $slices 3]
    lassign [$slice getLocation] x y
    $slice setPlacementStatus PLACED
    $slice setLocation [expr {$x + 3 * $unit}] $y
    check_channels
}
expect_failure "sram orientation" {
    set ram [lindex [instances_of fakeram7_64x256] 0]
    $ram setPlacementStatus PLACED
    $ram setOrient R0
    check_srams
}
expect_failure keep-out {
    set ram [lindex [instances_of fakeram7_64x28] 0]
    set box [$ram getBBox]
    set cell [lindex $cells 0]
    $cell setPlacementStatus PLACED
    $cell setLocation [expr {[$box xMax] + $unit / 2}] [$box yMin]
    check_keepout $macro_halo
}
expect_failure "pin side" {
    set bterm [$block findBTerm eq_out_valid]
    set bpin  [lindex [$bterm getBPins] 0]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer 0 [expr {100 * $unit}] [expr {$unit / 2}] [expr {100 * $unit + 24}]
    $bpin setPlacementStatus PLACED
    check_pin_groups
}
expect_failure "overlap facing" {
    set bterm [$block findBTerm {ovl_s_out_data[7]}]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set shape [list [expr {[$box xMin] + $unit}] [$box yMin] [expr {[$box xMax] + $unit}] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$shape
    $bpin setPlacementStatus PLACED
    check_overlap_facing
}
expect_failure "routing layers" {
    check_top_layers {signal M2-M8}
}
expect_failure "outline" {
    set die [$block getDieArea]
    set box [odb::Rect]
    $box init [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    $block setDieArea $box
    check_outline
}
# The load of one bit moves onto another bit's net, as a repair that
# shares tie cells would do.
expect_failure "revision ties" {
    set outputs {}
    foreach inst [$block getInsts] {
        if {![string match u_config.u_revision.* [plain_name $inst]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend outputs $iterm }
        }
    }
    set kept  [[lindex $outputs 0] getNet]
    set moved [[lindex $outputs end] getNet]
    foreach iterm [$moved getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $kept
        }
    }
    check_revision_ties
}
if {$stage eq "place"} {
    expect_failure "spare flop renamed" {
        lassign [spoil_spare_flop] flop name
        check_scan_chains $target_chains $scan_exempt
        $flop rename $name
    }
    expect_failure "scan chains" {
        [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI] disconnect
        check_scan_chains $target_chains $scan_exempt
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "\n$stage: $passed passed, $failed failed"
if {$spoiled} {
    puts "self-test: $spoiled checks passed on a spoiled design"
}
exit [expr {$failed || $spoiled ? 1 : 0}]
