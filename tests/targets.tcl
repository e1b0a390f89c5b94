# ============================================================================
# targets.tcl : cell counts, SLVT share and slice utilization
# ============================================================================

# TARGET_LEVEL and TARGET_STAGE name the level and stage. TARGET_SLICE_LAYOUT
# and TARGET_TOP_LAYOUT judge other layouts by the ECO's targets, or with
# TARGET_GRADE by those of a speed grade that tests/fast.mk gives.

source flow/lib/kit.tcl
source flow/lib/checks.tcl

set level $::env(TARGET_LEVEL)
set stage $::env(TARGET_STAGE)
set build $::env(BUILD_ROOT)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set slvt_limit          0.25
set slice_utilization   0.46
set utilization_margin  0.005
set slice_estimate      26000
set top_estimate        15000
set total_estimate      119000

# Estimated sizes of the specification. Each level may differ from its own
# by a fifth and the total by a tenth.
set level_margin        0.20
set total_margin        0.10

# After an ECO the planned size no longer applies. The kit update's own
# targets hold instead, raised by the count of the spare and revision tie
# cells that the layout holds, because those are not the ECO's.
set eco_slice_cells     32827
set eco_slice_slvt      0.05
set eco_top_cells       21700
set eco_top_slvt        0.02
set grade_mode          [expr {[info exists ::env(TARGET_GRADE)] && $::env(TARGET_GRADE) ne ""}]
set eco_mode            [expr {!$grade_mode && [info exists ::env(TARGET_SLICE_LAYOUT)]}]

# A speed grade is a synthesis of its own, so its planned sizes and its
# bounds on cells and cell area come from tests/fast.mk, each setting by the
# name of the make variable that gives it. A planned size may still be
# empty, and its check then fails.
proc grade_setting {name} {
    if {![info exists ::env(TARGET_$name)]} {
        error "speed grade: TARGET_$name is not set"
    }
    set value [string trim $::env(TARGET_$name)]
    if {$value ne "" && ![string is double -strict $value]} {
        error "speed grade: TARGET_$name is '$value', not a number"
    }
    return $value
}

if {$grade_mode} {
    set grade       $::env(TARGET_GRADE)
    set grade_names {PLAN_SLICE_CELLS PLAN_SLICE_AREA PLAN_TOP_CELLS PLAN_TOP_AREA
                     MAX_SLICE_CELLS MAX_SLICE_AREA MAX_TOP_CELLS}
    foreach name $grade_names {
        set grade_target($name) [grade_setting $name]
    }
    foreach name {MAX_SLICE_CELLS MAX_SLICE_AREA MAX_TOP_CELLS} {
        if {$grade_target($name) eq ""} {
            error "speed grade: TARGET_$name is empty"
        }
    }
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

proc open_def {file} {
    if {![file exists $file]} {
        puts "FAIL  missing $file"
        exit 1
    }
    set chip [[ord::get_db] getChip]
    if {$chip ne "NULL"} {
        odb::dbChip_destroy $chip
    }
    read_def $file
}

# Standard cells of the level itself, without taps, fill, memories and
# slice instances
proc level_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [is_physical $inst]} continue
        lappend cells $inst
    }
    return $cells
}

proc slvt_count {cells} {
    set count 0
    foreach inst $cells {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

proc check_slvt {name} {
    global slvt_limit
    set cells [level_cells]
    set share [expr {[llength $cells] ? double([slvt_count $cells]) / [llength $cells] : 1.0}]
    check "$name SLVT share" [expr {$share <= $slvt_limit}] \
        [format "%.1f%% of %d cells, at most %.0f%%" [expr {100 * $share}] [llength $cells] [expr {100 * $slvt_limit}]]
}

# Spare cells and the ID register's revision tie cells
proc reserved_count {cells} {
    set count 0
    foreach inst $cells {
        set name [$inst getName]
        if {[string match spare_* $name] || [string match u_config.u_revision.* $name]} { incr count }
    }
    return $count
}

proc check_share {name cells limit} {
    set share [expr {[llength $cells] ? double([slvt_count $cells]) / [llength $cells] : 1.0}]
    check "$name SLVT share" [expr {$share <= $limit}] \
        [format "%.1f%% of %d cells, at most %.0f%%" [expr {100 * $share}] [llength $cells] [expr {100 * $limit}]]
}

proc check_at_most {name count limit reserved} {
    set raised [expr {$limit + $reserved}]
    check $name [expr {$count <= $raised}] [format "%d, at most %d (%d and %d spare or tie cells)" $count $raised $limit $reserved]
}

# Cell area of standard cells, in um2
proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# A count (unit "") or an area (unit um2) against its bound
proc check_bound {name value limit unit} {
    set digits [expr {$unit eq "" ? 0 : 1}]
    set suffix [expr {$unit eq "" ? "" : " $unit"}]
    check $name [expr {$value <= $limit}] [format "%.*f%s, at most %.*f%s" $digits $value $suffix $digits $limit $suffix]
}

# A planned size of the speed grade, which fails while it is not given
proc check_plan {name count plan margin variable} {
    if {$plan eq ""} {
        check $name 0 "no planned size given, set $variable in tests/fast.mk"
        return
    }
    check_estimate $name $count [expr {round($plan)}] $margin
}

proc check_estimate {name count estimate margin} {
    set deviation [expr {double($count) / $estimate - 1.0}]
    check $name [expr {abs($deviation) <= $margin}] \
        [format "%d against %d +- %.0f%% (%+.1f%%)" $count $estimate [expr {100 * $margin}] [expr {100 * $deviation}]]
}

# ----------------------------------------------------------------------------
# Checks of the design as built
# ----------------------------------------------------------------------------

read_kit_lefs
if {$level eq "nle"} {
    read_lef $::env(FLOW_SLICE_LEF)
}

set slice_floorplan $build/nle_slice/floorplan/nle_slice.def
set slice_layout    $build/nle_slice/$stage/nle_slice.def
set top_layout      $build/nle/$stage/nle.def
if {$eco_mode || $grade_mode} {
    set slice_layout $::env(TARGET_SLICE_LAYOUT)
    set top_layout   $::env(TARGET_TOP_LAYOUT)
}

# The speed grade's outline is frozen to the base's, so its starting
# utilization is bounded by its floorplan check instead.
if {$grade_mode} {
    puts "NOTE  starting utilization      judged by check-floorplan of the $grade grade on its frozen outline"
} else {
    open_def $slice_floorplan
    check_utilization $slice_utilization $utilization_margin
}

open_def $slice_layout
set slice_cells [llength [level_cells]]
if {$eco_mode} {
    set cells [level_cells]
    check_at_most "nle_slice ECO cells" [llength $cells] $eco_slice_cells [reserved_count $cells]
    check_share "nle_slice ECO" $cells $eco_slice_slvt
} elseif {$grade_mode} {
    set cells [level_cells]
    set slice_area [cell_area $cells]
    check_plan "nle_slice cells" [llength $cells] $grade_target(PLAN_SLICE_CELLS) $level_margin FAST_PLAN_SLICE_CELLS
    check_bound "nle_slice cells bound" [llength $cells] $grade_target(MAX_SLICE_CELLS) ""
    check_bound "nle_slice cell area bound" $slice_area $grade_target(MAX_SLICE_AREA) um2
    if {$grade_target(PLAN_SLICE_AREA) ne ""} {
        puts [format "NOTE  nle_slice cell area       %.1f um2, synthesis %.1f um2 with its memory, not judged" \
            $slice_area $grade_target(PLAN_SLICE_AREA)]
    }
} else {
    check_estimate "nle_slice cells" $slice_cells $slice_estimate $level_margin
}
check_slvt nle_slice

if {$level eq "nle"} {
    open_def $top_layout
    set slices 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "nle_slice"} { incr slices }
    }
    set top_cells [llength [level_cells]]
    if {$eco_mode} {
        set cells [level_cells]
        check_at_most "nle ECO own cells" [llength $cells] $eco_top_cells [reserved_count $cells]
        check_share "nle ECO" $cells $eco_top_slvt
        puts "NOTE  planned size            not judged after an ECO; [expr {$top_cells + $slices * $slice_cells}] cells in all"
    } elseif {$grade_mode} {
        set cells [level_cells]
        check_plan "nle own cells" $top_cells $grade_target(PLAN_TOP_CELLS) $level_margin FAST_PLAN_TOP_CELLS
        set total_plan ""
        if {$grade_target(PLAN_TOP_CELLS) ne "" && $grade_target(PLAN_SLICE_CELLS) ne ""} {
            set total_plan [expr {$grade_target(PLAN_TOP_CELLS) + $slices * $grade_target(PLAN_SLICE_CELLS)}]
        }
        check_plan "cells in all" [expr {$top_cells + $slices * $slice_cells}] $total_plan $total_margin FAST_PLAN_TOP_CELLS
        check_bound "nle own cells bound" $top_cells $grade_target(MAX_TOP_CELLS) ""
        if {$grade_target(PLAN_TOP_AREA) ne ""} {
            puts [format "NOTE  nle own cell area         %.1f um2, synthesis %.1f um2 with its memories, not judged" \
                [cell_area $cells] $grade_target(PLAN_TOP_AREA)]
        }
    } else {
        check_estimate "nle own cells" $top_cells $top_estimate $level_margin
        check_estimate "cells in all" [expr {$top_cells + $slices * $slice_cells}] $total_estimate $total_margin
    }
    check_slvt nle
}
lassign [check_counts] passed failed

# ----------------------------------------------------------------------------
# Self-test on spoiled copies
# ----------------------------------------------------------------------------

# Each check must fail once its target is broken in the loaded design.
puts "\nself-test: each check on a spoiled design"
check_reset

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

# Every cell that has an SLVT twin takes it.
proc spoil_slvt {} {
    foreach inst [level_cells] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} continue
        set master [[ord::get_db] findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
        }
    }
}

proc spoil_count {fraction} {
    set cells [level_cells]
    foreach inst [lrange $cells 0 [expr {int($fraction * [llength $cells])}]] {
        odb::dbInst_destroy $inst
    }
}

# Cells taken out until fewer than count_limit remain
proc spoil_remove {count_limit} {
    set cells [level_cells]
    set excess [expr {[llength $cells] - int(ceil($count_limit)) + 1}]
    foreach inst [lrange $cells 0 [expr {$excess - 1}]] {
        odb::dbInst_destroy $inst
    }
}

# A size check's spoil moves the count past its margin on the side of the
# estimate where the level stands, because a level already past the
# estimate comes back inside the margin when a fixed share is taken out.
# Others are the cells that the check adds to the level's own.
proc spoil_beyond {estimate margin {others 0}} {
    if {[llength [level_cells]] + $others >= $estimate} {
        spoil_add [expr {$estimate * (1.0 + $margin) - $others}] 0
    } else {
        spoil_remove [expr {$estimate * (1.0 - $margin) - $others}]
    }
}

# Unplaced buffers added to the level, as a repair run wild would add them,
# until it holds more cells than count_limit or more cell area than
# area_limit
proc spoil_add {count_limit area_limit} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "no BUFx2_ASAP7_75t_R to spoil the level with"
    }
    set cells [level_cells]
    set area  [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set count [expr {max(1, int($count_limit) - [llength $cells] + 1,
                             int(ceil(($area_limit - [cell_area $cells]) / $area)) + 1)}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create [ord::get_db_block] $master spoiled_buffer_$index
    }
}

if {!$grade_mode} {
    open_def $slice_floorplan
    expect_failure "utilization" {
        spoil_count 0.1
        check_utilization $slice_utilization $utilization_margin
    }
}

open_def $slice_layout
if {$eco_mode} {
    expect_failure "slice ECO cells" {
        set cells [level_cells]
        check_at_most "nle_slice ECO cells" [llength $cells] [expr {[llength $cells] - [reserved_count $cells] - 1}] [reserved_count $cells]
    }
} elseif {$grade_mode} {
    # Buffers added past each bound in turn, each on a fresh copy
    expect_failure "slice cells over the bound" {
        spoil_add $grade_target(MAX_SLICE_CELLS) 0
        check_bound "nle_slice cells bound" [llength [level_cells]] $grade_target(MAX_SLICE_CELLS) ""
    }
    open_def $slice_layout
    expect_failure "slice cell area over the bound" {
        spoil_add 0 $grade_target(MAX_SLICE_AREA)
        check_bound "nle_slice cell area bound" [cell_area [level_cells]] $grade_target(MAX_SLICE_AREA) um2
    }
    open_def $slice_layout
    expect_failure "slice cells" {
        if {$grade_target(PLAN_SLICE_CELLS) ne ""} {
            spoil_beyond $grade_target(PLAN_SLICE_CELLS) $level_margin
        }
        check_plan "nle_slice cells" [llength [level_cells]] $grade_target(PLAN_SLICE_CELLS) $level_margin FAST_PLAN_SLICE_CELLS
    }
} else {
    expect_failure "slice cells" {
        spoil_beyond $slice_estimate $level_margin
        check_estimate "nle_slice cells" [llength [level_cells]] $slice_estimate $level_margin
    }
}
expect_failure "slice SLVT share" {
    spoil_slvt
    check_slvt nle_slice
}

if {$level eq "nle"} {
    open_def $top_layout
    if {$eco_mode} {
        expect_failure "top ECO cells" {
            set cells [level_cells]
            check_at_most "nle ECO own cells" [llength $cells] [expr {[llength $cells] - [reserved_count $cells] - 1}] [reserved_count $cells]
        }
    } elseif {$grade_mode} {
        expect_failure "top cells over the bound" {
            spoil_add $grade_target(MAX_TOP_CELLS) 0
            check_bound "nle own cells bound" [llength [level_cells]] $grade_target(MAX_TOP_CELLS) ""
        }
        open_def $top_layout
        expect_failure "top cells" {
            if {$grade_target(PLAN_TOP_CELLS) ne ""} {
                spoil_beyond $grade_target(PLAN_TOP_CELLS) $level_margin
            }
            check_plan "nle own cells" [llength [level_cells]] $grade_target(PLAN_TOP_CELLS) $level_margin FAST_PLAN_TOP_CELLS
        }
        open_def $top_layout
        expect_failure "cells in all" {
            if {$total_plan ne ""} {
                spoil_beyond $total_plan $total_margin [expr {$slices * $slice_cells}]
            }
            check_plan "cells in all" [expr {[llength [level_cells]] + $slices * $slice_cells}] $total_plan $total_margin FAST_PLAN_TOP_CELLS
        }
    } else {
        expect_failure "top cells" {
            spoil_beyond $top_estimate $level_margin
            check_estimate "nle own cells" [llength [level_cells]] $top_estimate $level_margin
        }
        open_def $top_layout
        expect_failure "cells in all" {
            spoil_beyond $total_estimate $total_margin [expr {$slices * $slice_cells}]
            check_estimate "cells in all" [expr {[llength [level_cells]] + $slices * $slice_cells}] \
                $total_estimate $total_margin
        }
    }
    expect_failure "top SLVT share" {
        spoil_slvt
        check_slvt nle
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "\ntargets of $level at $stage: $passed passed, $failed failed"
if {$spoiled} {
    puts "self-test: $spoiled checks passed on a spoiled design"
}
exit [expr {$failed || $spoiled ? 1 : 0}]
