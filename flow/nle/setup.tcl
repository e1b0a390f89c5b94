# ============================================================================
# setup.tcl : top flow settings and views of the slice
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

# The slice's abstract, and its timing view once the slice is hardened
set slice_lef $::env(FLOW_SLICE_LEF)
set slice_lib $::env(FLOW_SLICE_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set tap_distance   25
set macro_halo     2.0
set signal_layers  M2-M7
set clock_layers   M4-M7

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density  0.60
set clk_chains     {16 17 18 19 20}
set cfg_chains     {21}
set scan_column    6.0

# A chain never ends on the first stage of a synchronizer.
set scan_avoid_last {*_sync.stage1*}

# ----------------------------------------------------------------------------
# Opening a stage
# ----------------------------------------------------------------------------

proc read_top_lefs {} {
    global slice_lef
    read_kit_lefs
    read_lef $slice_lef
}

# Until the slice is hardened it has no timing view, and paths into and out
# of it are untimed.
proc read_top_liberty {} {
    global slice_lib
    read_kit_liberty
    if {$slice_lib ne ""} {
        read_liberty $slice_lib
    } else {
        puts "timing: no view of nle_slice, paths at the slice pins are untimed"
    }
}

# The kit gives M8 and M9 no resistance, which stops the drop analysis. They
# get the sheet resistance of M7 (0.4 ohm), as sign-off takes for them.
proc read_top_parasitics {} {
    read_kit_parasitics
    set_layer_rc -layer M8 -resistance 1.0e-2
    set_layer_rc -layer M9 -resistance 1.0e-2
}

proc open_top_netlist {} {
    global flow_level flow_results
    read_top_lefs
    read_top_liberty
    read_verilog $flow_results/synthesis/$flow_level.v
    link_design $flow_level
    read_sdc constraints/$flow_level.func.sdc
    read_top_parasitics
}

proc open_top_stage {previous} {
    global flow_level flow_results
    read_top_liberty
    read_db $flow_results/$previous/$flow_level.odb
    read_sdc constraints/$flow_level.func.sdc
    read_top_parasitics
}
