# ============================================================================
# kit.tcl : ASAP7 views read by every stage
# ============================================================================

set kit_dir     $::env(PLATFORM_DIR)
set kit_macros  {fakeram7_128x64 fakeram7_64x256 fakeram7_64x28}
set kit_site    asap7sc7p5t
set kit_row     0.270
set kit_column  0.054
set kit_tap     TAPCELL_ASAP7_75t_R
set kit_fillers {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
set kit_slvt    {*_ASAP7_75t_SL}

proc read_kit_lefs {} {
    global kit_dir kit_macros
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $kit_macros {
        read_lef $kit_dir/lef/$macro.lef
    }
}

# One corner (SS at 0.63 V and 100 C by default, TT or FF) of the three
# threshold voltages, memories last. The memories have a typical view only,
# which serves every corner.
proc kit_liberty_files {{corner SS}} {
    global kit_dir kit_macros
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $kit_macros {
        lappend files $kit_dir/lib/NLDM/$macro.lib
    }
    return $files
}

# With more than one corner, each gets its own libraries and the session
# times all of them.
proc read_kit_liberty {{corners SS}} {
    if {[llength $corners] == 1} {
        foreach file [kit_liberty_files $corners] {
            read_liberty $file
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_kit_parasitics {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

proc extract_kit_parasitics {} {
    global kit_dir
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
}

proc make_kit_tracks {} {
    global kit_dir
    source $kit_dir/openRoad/make_tracks.tcl
}
