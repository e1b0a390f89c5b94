# ============================================================================
# nle_meco.tcl : revision byte of ID set by its tie cells
# ============================================================================

source flow/nle/setup.tcl
source eco/meco_common.tcl

read_kit_lefs
read_lef $slice_lef
read_db $::env(MECO_START)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set meco_spares [meco_spares]
set meco_old_layers [dict create]
set revision 0x02

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# Each bit of the revision byte is a net of its own (u_config.revision[N])
# driven by a TIEHI or TIELO cell. The nets and the registers that they
# reach keep their names through both ECOs, so the net is found by name and
# its level by the master of its driver.
proc tie_level {inst} {
    switch -glob [[$inst getMaster] getName] {
        TIEHI* { return 1 }
        TIELO* { return 0 }
    }
    error "meco: [$inst getName] is not a tie cell"
}

set wrong {}
for {set bit 0} {$bit < 8} {incr bit} {
    set net [$block findNet "u_config.revision\[$bit\]"]
    if {$net eq "NULL"} {
        error "meco: revision net u_config.revision\[$bit\] not found"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "meco: u_config.revision\[$bit\] has no driver"
    }
    set wanted [expr {($revision >> $bit) & 1}]
    set level [tie_level [$driver getInst]]
    puts [format "meco: revision bit %d is %d, wanted %d, driven by %s" $bit $level $wanted [[$driver getInst] getName]]
    if {$level != $wanted} {
        lappend wrong [list $bit $net $driver $wanted]
    }
}

# ----------------------------------------------------------------------------
# Swaps and spare ties
# ----------------------------------------------------------------------------

# Two bits that each want the other's level swap their tie cells, so that
# no new cell is used. A bit left over takes the nearest free tie cell of
# a spare cluster, and its own tie cell is left without a net.
while {[llength $wrong]} {
    set first [lindex $wrong 0]
    set wrong [lrange $wrong 1 end]
    lassign $first bit net driver wanted
    set partner [lsearch -index 3 $wrong [expr {1 - $wanted}]]
    if {$partner >= 0} {
        lassign [lindex $wrong $partner] other_bit other_net other_driver
        set wrong [lreplace $wrong $partner $partner]
        set reason "revision bits $bit and $other_bit swap tie cells"
        meco_connect [$driver getInst] [[$driver getMTerm] getName] $other_net $reason
        meco_connect [$other_driver getInst] [[$other_driver getMTerm] getName] $net $reason
        continue
    }
    lassign [$driver getAvgXY] - x y
    set kind [expr {$wanted ? "TIEHI" : "TIELO"}]
    set tie [meco_take_tie $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] "revision bit $bit"]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    meco_connect [$driver getInst] [[$driver getMTerm] getName] [meco_net meco_revision_unused_$bit] "revision bit $bit"
    meco_connect $tie [[$output getMTerm] getName] $net "revision bit $bit"
}

# ----------------------------------------------------------------------------
# Patched DEF for the routing session
# ----------------------------------------------------------------------------

meco_describe_changed
meco_write_records
write_def $meco_folder/patched_raw.def
puts "meco: [dict size $meco_changed] nets changed, [llength $meco_used] spares used"
