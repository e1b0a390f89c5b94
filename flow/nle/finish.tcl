# ============================================================================
# finish.tcl : top fill, final database and timing
# ============================================================================

source flow/nle/setup.tcl
source flow/nle/clock.tcl

open_clocked_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $flow_results/final

# ----------------------------------------------------------------------------
# Clock balance on the routed wires
# ----------------------------------------------------------------------------

# The tree stage balances the slice pins against the registers on estimated
# wires, and the routed wires move the balance by up to 5 ps. A buffer of
# the delay chain keeps its footprint and wires in the other threshold
# voltage, so the balance is trimmed here on the route stage's parasitics.
# The ECO keeps the chain as routed.
read_spef $flow_results/route/$flow_level.spef
if {[info exists ::env(ECO_START)]} {
    puts "finish: delay chain kept as routed"
} else {
    set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == nle_slice"] -filter "name == clk"]
    set errors [trim_delay_chain $slice_pins]
    puts "finish: delay chain [lmap cell [get_cells clock_delay*] { get_property $cell ref_name }]"
    puts "finish: lead errors [join [dict values [dict map {corner error} $errors { format "%s %+.1f" $corner $error }]] ", "] ps"
}

# ----------------------------------------------------------------------------
# Setup on the routed wires
# ----------------------------------------------------------------------------

# The repairs ahead of detailed routing aim at the setup margin on global
# routes, and detailed routing took the ECO's worst path 5 to 10 ps lower,
# below zero in some builds (runs/top_flat_overlap_hold.rst). A cell keeps
# its footprint and wires in another threshold voltage, so the paths still
# under the target are swapped to a faster flavour here, on the route
# stage's extracted wires, with the overlap outputs held to the tightened
# budgets. SLVT is allowed where the stage before allowed it (the ECO).
overlap_output_budgets 1
set swaps [swap_late_paths [info exists ::env(ECO_START)]]
overlap_output_budgets 0
puts [format "finish: %d cells swapped to a faster threshold voltage, setup %.1f ps at SS, hold %.1f ps at FF" \
    $swaps [worst_slack -corner SS -max] [worst_slack -corner FF -min]]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The kit's deck wants every row filled. It has no metal density rules, so
# no metal fill is added.
filler_placement $kit_fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $flow_results/final/antenna.rpt]
drt::check_drc -output_file $flow_results/final/drc.rpt
set markers    [route_violations $flow_results/final/drc.rpt]
set violations [route_faults $flow_results/final/drc.rpt]
puts "finish: $markers router markers, [expr {$markers - $violations}] of them at notch pins, $antennas antenna violations"

save_stage final
write_spare_map $flow_results/final/$flow_level.spares.txt
write_verilog -remove_cells [list $kit_tap {*}$kit_fillers] $flow_results/final/$flow_level.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_kit_parasitics
report_clock_arrivals $flow_results/final/clock_arrivals.rpt
report_checks -path_delay max -scenes SS -group_path_count 1 -format end > $flow_results/final/groups.rpt
report_checks -path_delay min -scenes FF -group_path_count 1 -format end >> $flow_results/final/groups.rpt
report_stage final
if {$violations || $antennas} {
    error "finish: $violations router violations and $antennas antenna violations"
}
