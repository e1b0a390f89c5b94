# ============================================================================
# views.tcl : abstract, netlist, parasitics and SDC of a level
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

set folder $flow_results/views
file mkdir $folder

read_kit_liberty
read_db $flow_results/final/$flow_level.odb
set ::clock_tree_built 1
read_sdc $flow_constraints.func.sdc
set_propagated_clock [all_clocks]
write_sdc $folder/$flow_level.sdc

# The level above routes over the level only on layers that it leaves free.
write_abstract_lef -bloat_occupied_layers $folder/$flow_level.lef
write_verilog -remove_cells [list $kit_tap {*}$kit_fillers] $folder/$flow_level.v

# ----------------------------------------------------------------------------
# Outline of a die that is not a rectangle
# ----------------------------------------------------------------------------

# The abstract blocks the whole bounding box on every layer. Where the die
# is an L, the blockages are cut back to the die and an OVERLAP layer gives
# the outline, so that the chip can place and route in the notch. The
# OVERLAP layer comes last, because a reader whose technology LEF lacks it
# drops the blockages from there on.
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set corners [die_points]
if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
}

if {[llength $corners] > 4} {
    # Rectangles of the die, band by band between the corners' y values
    set levels [lsort -unique -integer [lmap point $corners { lindex $point 1 }]]
    set pieces {}
    foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings {}
        foreach first $corners second [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
            lassign $first x0 y0
            lassign $second x1 y1
            if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
                lappend crossings $x0
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend pieces [list $left $bottom $right $top]
        }
    }

    set file [open $folder/$flow_level.lef]
    set lines [split [read -nonewline $file] \n]
    close $file

    set polygon [join [lmap point $corners {
        format "%.10g %.10g" [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]
    }]]
    set edited {}
    set in_obstruction 0
    set obstructions 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
            incr obstructions
            lappend edited $line
            continue
        }
        if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            lappend edited "    LAYER OVERLAP ;" "     POLYGON  $polygon ;"
        }
        if {!$in_obstruction || [regexp {^\s*LAYER\s} $line]} {
            lappend edited $line
            continue
        }
        if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
            error "views: blockage not understood in $flow_level.lef: $line"
        }
        set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        foreach piece $pieces {
            set left   [expr {max([lindex $rect 0], [lindex $piece 0])}]
            set bottom [expr {max([lindex $rect 1], [lindex $piece 1])}]
            set right  [expr {min([lindex $rect 2], [lindex $piece 2])}]
            set top    [expr {min([lindex $rect 3], [lindex $piece 3])}]
            if {$left < $right && $bottom < $top} {
                lappend edited [format "%sRECT  %.10g %.10g %.10g %.10g ;" $indent \
                    [expr {$left / $dbu}] [expr {$bottom / $dbu}] [expr {$right / $dbu}] [expr {$top / $dbu}]]
            }
        }
    }

    if {$obstructions != 1} {
        error "views: $obstructions blockage sections in $flow_level.lef, expected one"
    }

    set file [open $folder/$flow_level.lef w]
    puts $file [join $edited \n]
    close $file
    puts "views: abstract cut back to a die of [llength $corners] corners in [llength $pieces] rectangles"
}

# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $folder/$flow_level.spef
