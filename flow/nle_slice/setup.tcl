# ============================================================================
# setup.tcl : slice flow settings and pin order
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization    0.46
set aspect_ratio   1.33
set core_margin    0.54
set sram_halo      2.0
set tap_distance   25
set pin_layer      M3

# The slice routes on M1 to M6. M1 holds the cell pins and rails, so signal
# wires start on M2, and clock wires on M4 for their lower resistance.
set signal_layers  M2-M6
set clock_layers   M4-M6

# Signal pins on the south edge, west to east. The window feeds the kernel
# array in the middle, the coefficients its multipliers, and the sample goes
# to the memory at the east end, beside the outputs of the output unit.
set pin_order {
    scan_in scan_en
    win_valid win_data
    clk rst
    coef_valid coef_group coef_wen coef_data
    ctl_corr_en ctl_err_scale
    err_valid err_data eq_valid eq_data
    scan_out
    ctl_delay smp_data
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pitch    5.4

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density  0.60
set scan_chains    {0 1 2 3}
set scan_column    6.0

# A grid of this pitch (um) gives 20 spare clusters, and every register
# lies within 25 um of one along the wires.
set spare_pitch    25.0

# The output registers get small clusters of their own within about 10 um.
# Revision 2's clip, timed on release 1.2's kit-updated slice, missed setup
# by 68 ps with its gates 25 um away and held it at 10 um with the smallest
# two-input gates, whose pins load the tapped nets least.
set spare_output_pitch 6.0
set spare_output_kinds {
    inv    INVx1      1
    nand2  NAND2xp33  2
    nor2   NOR2xp33   2
    and2   AND2x2     1
    or2    OR2x2      1
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, with the
# typical corner timed beside them.
set timing_corners    {SS TT FF}

# Clock buffers are low threshold voltage. The skew bound is the tree's own,
# routing included.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew    25
set clock_wire_layer  M5

# The flat timing of the top reads hold inside the slice a few picoseconds
# worse than the slice alone does, so hold gets a margin here (ps).
set setup_margin      10
set hold_margin       15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that the global router keeps back for the
# detailed router
set routing_adjustment 0.25

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade's own settings, named by the Makefile, replace those above.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
