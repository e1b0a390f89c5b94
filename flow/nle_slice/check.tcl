# ============================================================================
# check.tcl : slice floorplan, pin, layer and scan targets
# ============================================================================

source flow/nle_slice/setup.tcl
source flow/lib/checks.tcl

set stage $::env(CHECK_STAGE)
read_kit_lefs
read_def $flow_results/$stage/$flow_level.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 0.46
set target_chains      {0 1 2 3}
set target_layers      {M1 M6}
set target_keepout     2.0

# A speed grade whose outline is frozen to the base's gives the die and core
# sizes in um (CHECK_OUTLINE: die width and height, core width and height)
# and a bound on the starting utilization (CHECK_UTILIZATION_LIMIT), which
# replace the target utilization (tests/fast.mk).
set frozen_outline {}
if {[info exists ::env(CHECK_OUTLINE)] && [string trim $::env(CHECK_OUTLINE)] ne ""} {
    set frozen_outline $::env(CHECK_OUTLINE)
    set utilization_limit $::env(CHECK_UTILIZATION_LIMIT)
    if {[llength $frozen_outline] != 4 || ![string is double -strict $utilization_limit]} {
        error "CHECK_OUTLINE needs four sizes and CHECK_UTILIZATION_LIMIT a number"
    }
}

# Spare flops stay off the chains, with clock and data tied, until a metal
# change uses one.
set scan_exempt        {spare_*}

# Each kernel column copies the window symbols that its own terms use, 16
# flops a symbol, so the count follows the term table of nle_pkg.
proc window_copy_target {} {
    set text [read [open rtl/nle_pkg.sv]]
    regexp {NLE_TERMS\s*=\s*(\d+)} $text -> terms
    foreach name {TERM_M TERM_N TERM_GROUP} {
        regexp [format {%s \[MAX_TERMS\] = '\{([^\}]*)\}} $name] $text -> values
        set table($name) [regexp -all -inline -- {-?\d+} $values]
    }
    set used [dict create]
    for {set term 0} {$term < $terms} {incr term} {
        set m [lindex $table(TERM_M) $term]
        set n [lindex $table(TERM_N) $term]
        set group [lindex $table(TERM_GROUP) $term]
        foreach offset [list $m [expr {$m + $n}] $n] {
            dict set used $group $offset 1
        }
    }
    set count 0
    dict for {group offsets} $used {
        incr count [expr {16 * [dict size $offsets]}]
    }
    return $count
}

set copy_pattern "g_column*.u_column.window_copy\\\[*"
set copy_target  [window_copy_target]

# ----------------------------------------------------------------------------
# Checks of the design as built
# ----------------------------------------------------------------------------

if {[llength $frozen_outline]} {
    check_outline_size {*}$frozen_outline
    if {$stage eq "floorplan"} {
        check_utilization_at_most $utilization_limit
    }
} elseif {$stage eq "floorplan"} {
    check_utilization $target_utilization 0.005
}
check_macro fakeram7_128x64 R0 {east south}
check_keepout $target_keepout
check_pin_sides south M6
check_layers [list signal $signal_layers clock $clock_layers] {*}$target_layers
if {$stage eq "place"} {
    check_scan_chains $target_chains $scan_exempt
    check_flop_count "window copies" $copy_pattern $copy_target
}
lassign [check_counts] passed failed

# ----------------------------------------------------------------------------
# Self-test on a spoiled copy
# ----------------------------------------------------------------------------

# Each check must fail once its target is broken in the loaded design.
puts "\nself-test: each check on a spoiled design"
check_reset
set unit  [$block getDbUnitsPerMicron]
set sram  [lindex [macros] 0]
set cells [cells_where { $inst isPlaced }]
set flops [cells_where { string match SDF* [[$inst getMaster] getName] }]
set logic [cells_where { expr {![is_physical $inst]} }]

set spoiled 0
proc expect_failure {name script} {
    global spoiled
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

if {[llength $frozen_outline]} {
    # A die a micron narrower, and buffers added past the bound, as a
    # synthesis of more area in the same outline would add them
    expect_failure outline {
        set die [$block getDieArea]
        set box [odb::Rect]
        $box init [$die xMin] [$die yMin] [expr {[$die xMax] - $unit}] [$die yMax]
        $block setDieArea $box
        check_outline_size {*}$frozen_outline
    }
    if {$stage eq "floorplan"} {
        expect_failure "utilization bound" {
            set core   [$block getCoreArea]
            set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
            set extra  [expr {($utilization_limit - [utilization]) * [microns [$core dx]] * [microns [$core dy]]}]
            set count  [expr {max(1, int(ceil($extra / ([microns [$buffer getWidth]] * [microns [$buffer getHeight]]))) + 1)}]
            for {set index 0} {$index < $count} {incr index} {
                odb::dbInst_create $block $buffer spoiled_buffer_$index
            }
            check_utilization_at_most $utilization_limit
        }
    }
} elseif {$stage eq "floorplan"} {
    expect_failure utilization {
        foreach inst [lrange $logic 0 999] {
            odb::dbInst_destroy $inst
        }
        check_utilization $target_utilization 0.005
    }
}
expect_failure "macro orientation" {
    $sram setPlacementStatus PLACED
    $sram setOrient MY
    check_macro fakeram7_128x64 R0 {east south}
    $sram setOrient R0
}
expect_failure keep-out {
    set box  [$sram getBBox]
    set cell [lindex $cells 0]
    $cell setPlacementStatus PLACED
    $cell setLocation [expr {[$box xMin] - $unit}] [expr {[$box yMin] + $unit}]
    check_keepout $target_keepout
}
expect_failure "pin side" {
    set bterm [$block findBTerm win_valid]
    set bpin  [lindex [$bterm getBPins] 0]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set top  [[$block getDieArea] yMax]
    odb::dbBox_create $bpin $layer [expr {10 * $unit}] [expr {$top - $unit}] [expr {10 * $unit + 18}] $top
    $bpin setPlacementStatus PLACED
    check_pin_sides south M6
}
expect_failure "routing layers" {
    check_layers {signal M2-M7} {*}$target_layers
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
    expect_failure "window copies" {
        foreach inst $flops {
            if {[string match $copy_pattern [plain_name $inst]]} {
                $inst rename spoiled_register
                break
            }
        }
        check_flop_count "window copies" $copy_pattern $copy_target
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
