# ============================================================================
# global_route.tcl : slice global route and repair on its wires
# ============================================================================

source flow/nle_slice/setup.tcl

open_stage cts $timing_corners $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The route stops the stage with an error if overflow is left.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file mkdir $flow_results/global_route
global_route -verbose -congestion_report_file $flow_results/global_route/congestion.rpt
report_wire_length -summary -global_route

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# As at placement, SLVT is allowed only for the paths that are still late
# after a repair without it.
run_hook before_repair
set_dont_use $kit_slvt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $kit_slvt
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement
global_route -end_incremental
global_connect
check_stage global_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_tree global_route $timing_corners
report_stage global_route
save_stage global_route
