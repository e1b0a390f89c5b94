# ============================================================================
# kit.tcl : ASAP7 views read by every stage
# ============================================================================

set kit_dir     $::env(PLATFORM_DIR)
set kit_macros  {fakeram7_128x64 fakeram7_64x256 fakeram7_64x28}
set kit_site    asap7sc7p5t
set kit_row     0.270
set kit_column  0.054
set kit_tap     TAPCELL_ASAP7_75t_R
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

# Slow corner (SS, 0.63 V, 100 C) of the three threshold voltages, memories
# last. The memories have a typical view only.
proc kit_liberty_files {} {
    global kit_dir kit_macros
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib.gz
        }
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro $kit_macros {
        lappend files $kit_dir/lib/NLDM/$macro.lib
    }
    return $files
}

proc read_kit_liberty {} {
    foreach file [kit_liberty_files] {
        read_liberty $file
    }
}

proc read_kit_parasitics {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

proc make_kit_tracks {} {
    global kit_dir
    source $kit_dir/openRoad/make_tracks.tcl
}
