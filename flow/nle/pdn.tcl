# ============================================================================
# pdn.tcl : top power grid, M1 rails to M9 straps
# ============================================================================

source flow/nle/bumps.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Offset of the centre line of a VDD strap on a VDD bump column or row. The
# offsets count from the core's corner, which is the same in x and y.
set core_corner [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_offset [expr {fmod($bump_origin(VDD) - $core_corner, $strap_pitch)}]

# M8 and M9 keep 1.1 um between rails, above the 1 um that wide metal needs.
set m7_width 0.544
set m8_width 1.4
set m9_width 1.4

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $m7_width}] -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $m8_width}] -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $m9_width}] -offset $strap_offset

# The default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so these two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The M7 straps of the core grid run over the slices and drop onto their M6
# supply pins.
define_pdn_grid -name slices -macro -cells nle_slice -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Snapshot SRAMs
# ----------------------------------------------------------------------------

# The core's M5 straps cross a 64x28 memory only two or three times, and its
# current then crowded through those few vias: the memory's pins sat 15 mV
# below the cells around it. Over the memories the M5 straps run five times
# as dense and drop onto the M6 straps too.
define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeram7_64x28} -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
