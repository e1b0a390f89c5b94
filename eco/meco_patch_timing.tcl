# ============================================================================
# meco_patch_timing.tcl : what-if timing of the eq_data clip patch
# ============================================================================

source flow/nle_slice/setup.tcl

set database $::env(PATCH_DATABASE)
set folder   $::env(PATCH_FOLDER)
set distance [expr {[env_list PATCH_DISTANCE] eq "" ? 25.0 : $::env(PATCH_DISTANCE)}]
set vt       [expr {[env_list PATCH_VT] eq "" ? "R" : $::env(PATCH_VT)}]
file mkdir $folder

# ----------------------------------------------------------------------------
# Routed slice at SS under the updated views
# ----------------------------------------------------------------------------

read_kit_liberty SS
read_db $database
read_kit_parasitics
set_wire_rc -clock -layer $clock_wire_layer
read_sdc constraints/$flow_level.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set field_count [expr {[llength [get_ports eq_data*]] / 8}]

proc sta_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc register_inst {bit} {
    [ord::get_db_block] findInst "u_output.eq_data\[$bit\]\$_DFF_P_"
}

proc d_net {bit} {
    [[register_inst $bit] findITerm D] getNet
}

# The D nets of the start, by bit, which the patch leaves in place
proc start_net {bit} {
    global start_nets
    if {![info exists start_nets($bit)]} {
        set start_nets($bit) [[d_net $bit] getName]
    }
    [ord::get_db_block] findNet $start_nets($bit)
}

proc d_pin_slack {bit} {
    set pin [get_pins [sta_name "[[register_inst $bit] getName]/D"]]
    expr {[get_property $pin slack_max]}
}

# The worst setup slack through a net is the slack at its driver's output.
proc net_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [sta_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            return [expr {[get_property $pin slack_max]}]
        }
    }
    error "net [$net getName] has no driver"
}

proc net_loads {net} {
    expr {[llength [$net getITerms]] - 1}
}

# The worst setup slack at the loads that the net had at the start, which
# holds the paths that the patch slows without ending in it
proc start_load_slack {bit} {
    global start_loads
    set net [start_net $bit]
    if {![info exists start_loads($bit)]} {
        set start_loads($bit) {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend start_loads($bit) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set slack 1e6
    foreach name $start_loads($bit) {
        set slack [expr {min($slack, [get_property [get_pins [sta_name $name]] slack_max])}]
    }
    return $slack
}

# One line a bit: D pin slack, slack through the D net and its load count
proc field_slacks {field} {
    set slacks {}
    for {set index 0} {$index < 8} {incr index} {
        set bit [expr {$field * 8 + $index}]
        set net [start_net $bit]
        lappend slacks [list $bit [d_pin_slack $bit] [net_slack $net] [net_loads $net] [$net getName] \
            [start_load_slack $bit]]
    }
    return $slacks
}

proc all_slacks {} {
    global field_count
    set result {}
    for {set field 0} {$field < $field_count} {incr field} {
        lappend result $field [field_slacks $field]
    }
    return $result
}

# ----------------------------------------------------------------------------
# Start, extracted and estimated
# ----------------------------------------------------------------------------

extract_kit_parasitics
write_spef $folder/start.spef
read_spef $folder/start.spef
set extracted [all_slacks]
set wns_extracted [worst_slack -max]
report_checks -path_delay max -through [get_nets [sta_name [[d_net 0] getName]]] \
    -format full_clock_expanded -fields {slew cap fanout} > $folder/start_bit0.rpt

# The patch's wires can only be estimated before it is routed, so the
# start is estimated the same way and the difference is what is reported.
estimate_parasitics -placement
set estimated [all_slacks]
set wns_estimated [worst_slack -max]

# ----------------------------------------------------------------------------
# Detect and OR of every field, one cluster distance from its registers
# ----------------------------------------------------------------------------

# bit 0 D = b0 | (b7 & ~(b6 | b5 | b4 | b3 | b2 | b1)), from two-input
# gates of the kinds that a spare cluster holds
set drives [expr {[env_list PATCH_DRIVES] eq "" ? {x1 x1 x2} : $::env(PATCH_DRIVES)}]
lassign $drives nor2_drive nand2_drive or2_drive
set nor2  NOR2${nor2_drive}_ASAP7_75t_$vt
set nand2 NAND2${nand2_drive}_ASAP7_75t_$vt
set or2   OR2${or2_drive}_ASAP7_75t_$vt

set core   [$block getCoreArea]
set places {}
for {set field 0} {$field < $field_count} {incr field} {
    set prefix meco_what_if_$field
    set x 0
    set y 0
    for {set index 0} {$index < 8} {incr index} {
        set inst [register_inst [expr {$field * 8 + $index}]]
        incr x [lindex [$inst getLocation] 0]
        incr y [lindex [$inst getLocation] 1]
        set bits($index) [[d_net [expr {$field * 8 + $index}]] getName]
    }
    set x [expr {$x / 8}]
    set y [expr {$y / 8}]
    set offset [expr {round($distance * $dbu)}]
    set cluster_x [expr {$x + $offset <= [$core xMax] - 2000 ? $x + $offset : $x - $offset}]
    lappend places $field [format "%.1f %.1f %.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($cluster_x) / $dbu}] [expr {double($y) / $dbu}]]

    set gates [list \
        nor65  $nor2  [list $bits(6) $bits(5)]          ${prefix}_n65 \
        nor43  $nor2  [list $bits(4) $bits(3)]          ${prefix}_n43 \
        nor21  $nor2  [list $bits(2) $bits(1)]          ${prefix}_n21 \
        nand_h $nand2 [list ${prefix}_n65 ${prefix}_n43] ${prefix}_nh \
        nand_l $nand2 [list ${prefix}_n21 $bits(7)]     ${prefix}_nl \
        detect $nor2  [list ${prefix}_nh ${prefix}_nl]  ${prefix}_detect \
        clip   $or2   [list $bits(0) ${prefix}_detect]  ${prefix}_d0]
    foreach {gate master inputs output} $gates {
        make_net $output
    }
    set step 0
    foreach {gate master inputs output} $gates {
        set name ${prefix}_$gate
        make_instance $name $master
        connect_pin [get_nets [sta_name [lindex $inputs 0]]] [get_pins $name/A]
        connect_pin [get_nets [sta_name [lindex $inputs 1]]] [get_pins $name/B]
        connect_pin [get_nets $output] [get_pins $name/Y]
        set inst [$block findInst $name]
        $inst setLocation [expr {$cluster_x + $step}] $y
        $inst setPlacementStatus PLACED
        incr step 216
    }
    set register [[register_inst [expr {$field * 8}]] getName]
    disconnect_pin [get_nets [sta_name $bits(0)]] [get_pins [sta_name $register/D]]
    connect_pin [get_nets ${prefix}_d0] [get_pins [sta_name $register/D]]
}

estimate_parasitics -placement
set patched [all_slacks]
report_checks -path_delay max -to [get_pins [sta_name "[[register_inst 0] getName]/D"]] \
    -format full_clock_expanded -fields {slew cap fanout} > $folder/patched_bit0.rpt

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Patched figures are the extracted start moved by the estimated change.
set lines [list "# generated by eco/meco_patch_timing.tcl on $database" \
    "# gates $nor2 $nand2 $or2, distance $distance um, placement estimate of the changed nets" \
    "# slacks in ps: at the bit's D pin, through its D net, and at the net's start loads" \
    [format "%-5s %-4s %-10s %5s %5s | %7s %7s %7s | %7s %7s %7s | %7s %7s %7s | %7s %7s %7s" \
        field bit net loads added d_ext net_ext old_ext d_est net_est old_est \
        d_pat net_pat old_pat d_new net_new old_new]]
foreach {field rows} $extracted {
    foreach row $rows estimate_row [dict get $estimated $field] patched_row [dict get $patched $field] {
        lassign $row bit d_ext net_ext loads name old_ext
        lassign $estimate_row - d_est net_est - - old_est
        lassign $patched_row - d_pat net_pat patched_loads - old_pat
        set values [list $d_ext $net_ext $old_ext $d_est $net_est $old_est $d_pat $net_pat $old_pat \
            [expr {$d_ext + $d_pat - $d_est}] [expr {$net_ext + $net_pat - $net_est}] [expr {$old_ext + $old_pat - $old_est}]]
        lappend lines [format "%-5d %-4d %-10s %5d %5d | %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f" \
            $field $bit $name $loads [expr {$patched_loads - $loads}] {*}$values]
    }
}
foreach {field place} $places {
    lappend lines "cluster $field registers_at [lrange $place 0 1] gates_at [lrange $place 2 3]"
}
lappend lines [format "%-34s %.1f" setup_wns_SS_ps_start_extracted $wns_extracted]
lappend lines [format "%-34s %.1f" setup_wns_SS_ps_start_estimated $wns_estimated]
lappend lines [format "%-34s %.1f" setup_wns_SS_ps_patched_estimated [worst_slack -max]]
set channel [open $folder/patch_timing.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
