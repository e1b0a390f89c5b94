# ============================================================================
# release_picture.tcl : one routed picture of a release build
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] spares.tcl]

set picture $::env(PICTURE_NAME)
set build   $::env(PICTURE_BUILD)
set folder  $::env(PICTURE_FOLDER)

# Database and extra abstract of each picture. Every picture is drawn at
# one scale, so that the slices of the ECO's pair stand side by side.
set resolution 0.25
set pictures {
    nle_slice_routed     {nle_slice/final/nle_slice.def     {}}
    nle_routed           {nle/final/nle.def                 nle_slice/views/nle_slice.lef}
    nle_slice_before_eco {nle_slice/final/nle_slice.def     {}}
    nle_slice_eco        {nle_slice_eco/final/nle_slice.def {}}
    nle_slice_fast       {nle_slice_fast/final/nle_slice.def {}}
    nle_fast             {nle_fast/final/nle.def            nle_slice_fast/views/nle_slice.lef}
}
if {![dict exists $pictures $picture]} {
    error "unknown picture $picture"
}
lassign [dict get $pictures $picture] def abstract

read_kit_lefs
if {$abstract ne ""} {
    read_lef $build/$abstract
}
read_def $build/$def

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set area  [list -1 -1 [expr {[$die xMax] / $dbu + 1}] [expr {[$die yMax] / $dbu + 1}]]

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------

# The top and the ECO's pair leave out every metal and via layer, which
# would hide the cells, and the pair also the fill cells, so that the
# marked cells stand on a dark ground.
set options {}
if {$picture ni {nle_slice_routed nle_slice_fast}} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list Layers/$layer false]
    }
}
if {[string match nle_slice_*eco $picture]} {
    lappend options -display_option [list {Instances/Physical/Fill cell} false]
}

# ----------------------------------------------------------------------------
# Cells of the slice before the ECO
# ----------------------------------------------------------------------------

# Logic cells only, since the ECO fills the rows again under new names
proc logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isFiller]} continue
        lappend cells [$inst getName] [$master getName]
    }
    return $cells
}

if {$picture eq "nle_slice_before_eco"} {
    set channel [open $folder/nle_slice_before_eco.cells w]
    foreach {name master} [logic_cells $block] {
        puts $channel "$name $master"
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Cells that the ECO added or changed
# ----------------------------------------------------------------------------

# Added cells take the first highlight colour (green), and cells that kept
# their name on another master, resized or of another threshold voltage,
# the second (yellow).
if {$picture eq "nle_slice_eco"} {
    set list $folder/nle_slice_before_eco.cells
    if {![file readable $list]} {
        error "missing $list, drawn with the slice before the ECO"
    }
    set channel [open $list]
    foreach line [split [read -nonewline $channel] \n] {
        lassign $line name master
        set before($name) $master
    }
    close $channel

    set added 0
    set changed 0
    foreach {name master} [logic_cells $block] {
        if {![info exists before($name)]} {
            gui::highlight_inst $name 0
            incr added
        } elseif {$before($name) ne $master} {
            gui::highlight_inst $name 1
            incr changed
        }
    }
    puts [format "marked: %d cells added, %d on another master, of %d logic cells before the ECO" \
        $added $changed [array size before]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The routed pictures mark the level's own spare cells in magenta. The
# ECO's pair keeps its two colours for the cells that the ECO changed.
if {$picture in {nle_slice_routed nle_routed nle_slice_fast nle_fast}} {
    puts "marked: [mark_spares 3] spare cells"
}

save_image -area $area -resolution $resolution {*}$options $folder/$picture.png
puts "picture: $folder/$picture.png"
