# ============================================================================
# floorplan.tcl : slice outline, SRAM, pins and power grid
# ============================================================================

source flow/nle_slice/setup.tcl

open_netlist
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is sized from the synthesized cell area, memory included, at the
# starting utilization, and snapped to whole rows and sites. A speed grade
# that must drop into the same place gives the core's size instead.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {$cell_area / $utilization}]
    set core_height [expr {$kit_row * ceil(sqrt($core_area / $aspect_ratio) / $kit_row)}]
    set core_width  [expr {$kit_column * ceil($core_area / $core_height / $kit_column)}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_kit_tracks

puts [format "outline: cells %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Memory
# ----------------------------------------------------------------------------

# The memory stands at the east end of the pin edge. Its pins are on its west
# side in R0, so they face the logic. place_macro moves it by less than a
# track so that its pins lie on the M4 tracks, which the router needs.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}
if {[llength $memories] != 1} {
    error "floorplan: expected one memory, found [llength $memories]"
}
set sram [lindex $memories 0]
set core [$block getCoreArea]
set sram_width [[$sram getMaster] getWidth]
set column [expr {$unit * $kit_column}]
set sram_x [expr {[$core xMin] + $column * floor(([$core xMax] - $sram_width - [$core xMin]) / $column)}]
place_macro -macro_name [$sram getName] -orientation R0 \
    -location [list [expr {$sram_x / $unit}] [expr {double([$core yMin]) / $unit}]]

# ----------------------------------------------------------------------------
# Taps and keep-out
# ----------------------------------------------------------------------------

# Rows are cut around the memory by its halo, which is the keep-out.
tapcell -distance $tap_distance \
    -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 on their track grids, supply pins
# on the M6 straps for the top's M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memory's supply pins run on M4 under the core's M5 straps.
define_pdn_grid -name memory -macro -instances [$sram getName] -halo $sram_halo
add_pdn_connect -grid memory -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins take the south edge from the west corner to the memory's halo.
set pin_west [expr {$core_margin + 1.0}]
set pin_east [expr {$sram_x / $unit - $sram_halo - 1.0}]
set pin_count [place_pin_row south $pin_layer $pin_order $pin_west $pin_east]
puts "pins: $pin_count on the south edge from $pin_west to $pin_east um"

check_stage floorplan
save_stage floorplan
