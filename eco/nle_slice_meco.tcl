# ============================================================================
# nle_slice_meco.tcl : revision 2 clip of eq_data on spare cells
# ============================================================================

source flow/nle_slice/setup.tcl
source eco/meco_common.tcl

read_kit_lefs
read_db $::env(MECO_START)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set meco_spares [meco_spares]
set meco_old_layers [dict create]
set free 0
foreach spare $meco_spares {
    incr free [dict get $spare free]
}
puts "meco: [llength $meco_spares] spare cells, $free free"

# ----------------------------------------------------------------------------
# Clip of each eq_data field
# ----------------------------------------------------------------------------

# Each 8-bit field leaves as -127 where it would be -128, so bit 0 of the
# register takes b0 | (b7 & ~(b6 | b5 | b4 | b3 | b2 | b1)) of the D nets.
# The last stage is a NAND2 of ~b0 and the OR of the two NAND2 halves, so
# that a field takes three NOR2, which the output clusters nearest to it
# hold, where a NOR2 for the detect had drawn one 9 um further.
# The registers and their D nets keep their names through both ECOs.
set field_count [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {eq_data\[*}]] / 8}]
for {set field 0} {$field < $field_count} {incr field} {
    set x 0.0
    set y 0.0
    for {set index 0} {$index < 8} {incr index} {
        set bit [expr {$field * 8 + $index}]
        set register($index) [$block findInst "u_output.eq_data\[$bit\]\$_DFF_P_"]
        if {$register($index) eq "NULL"} {
            error "meco: register u_output.eq_data\[$bit\] not found"
        }
        set d($index) [[$register($index) findITerm D] getNet]
        set box [$register($index) getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 16.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 16.0 / $dbu}]
    }

    set prefix meco_clip_$field
    set n65    [meco_gate NOR2  $x $y "field $field nor b6 b5"      [list $d(6) $d(5)] ${prefix}_n65]
    set n43    [meco_gate NOR2  $x $y "field $field nor b4 b3"      [list $d(4) $d(3)] ${prefix}_n43]
    set n21    [meco_gate NOR2  $x $y "field $field nor b2 b1"      [list $d(2) $d(1)] ${prefix}_n21]
    set high   [meco_gate NAND2 $x $y "field $field nand high"      [list $n65 $n43]   ${prefix}_high]
    set low    [meco_gate NAND2 $x $y "field $field nand low b7"    [list $n21 $d(7)]  ${prefix}_low]
    set other  [meco_gate OR2   $x $y "field $field not -128"       [list $high $low]  ${prefix}_other]
    set not_b0 [meco_gate INV   $x $y "field $field not b0"         [list $d(0)]       ${prefix}_not_b0]
    set clip   [meco_gate NAND2 $x $y "field $field bit 0"          [list $not_b0 $other] ${prefix}_d0]
    meco_connect $register(0) D $clip "field $field bit 0"
}
if {$field_count == 0} {
    error "meco: no eq_data field in this netlist"
}

# ----------------------------------------------------------------------------
# Patched DEF for the routing session
# ----------------------------------------------------------------------------

meco_describe_changed
meco_write_records
write_def $meco_folder/patched_raw.def
puts "meco: [dict size $meco_changed] nets changed, [llength $meco_used] spares used"
