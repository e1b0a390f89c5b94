# ============================================================================
# synthesis.tcl : synthesis of one level at the slow corner
# ============================================================================

lassign $argv top file_list sdc result_dir boxes
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source flow/lib/kit.tcl
read_kit_liberty
read_kit_lefs

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come from the scan swap
# after the floorplan, and clock gates only where the RTL instantiates them.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN*
    SDF*
    DHL* DLL*
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# The window register copies of the slice are equal by design, and sign-off
# pairs registers with the RTL by name, so every register is kept as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# SLVT may take at most a quarter of the cells. A leakier twin counted 10%
# larger (0.04 by default) brings the synthesized share from 23% to 12% for
# 0.4% of area, and leaves the repairs in layout room to spend.
set_layout_estimate -figures {leak_price 0.1}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# The file list holds one source a line, relative to the project's root, with
# +incdir+ lines for include folders.
set sources {}
set includes {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim [regsub {//.*} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*?)\+?$} $line -> folder]} {
        lappend includes -include $folder
    } else {
        lappend sources $line
    }
}
# A hardened level below is read as a black box, and its instances are kept.
set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}

read_rtl -top $top {*}$includes {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Revision tie cells
# ----------------------------------------------------------------------------

# The eight tie cells of the ID register's revision byte and their nets stay
# as written, unbuffered and unshared, so that a metal change can set any
# revision. The top must hold all eight.
if {$top eq "nle"} {
    set revision_cells [get_cells u_config.u_revision.g_bit*]
    set revision_nets  [get_nets u_config.revision*]
    if {[llength $revision_cells] != 8 || [llength $revision_nets] != 8} {
        error "revision byte: [llength $revision_cells] tie cells and [llength $revision_nets] nets, 8 expected"
    }
    set_dont_touch $revision_cells
    set_dont_touch $revision_nets
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $result_dir
synthesize -stages $result_dir/stages

report_results                > $result_dir/results.rpt
report_cell_usage             > $result_dir/cells.rpt
report_checks -path_count 20  > $result_dir/paths.rpt
write_netlist $result_dir/$top.v
