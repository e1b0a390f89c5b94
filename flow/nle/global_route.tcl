# ============================================================================
# global_route.tcl : top global route and repair on its wires
# ============================================================================

source flow/nle/setup.tcl
source flow/nle/clock.tcl

open_clocked_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_slvt
file mkdir $flow_results/global_route

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the route with an error, so a stage that ends has none.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $flow_results/global_route/congestion.rpt
report_wire_length -summary -global_route

estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 1 -format end > $flow_results/global_route/groups.before.rpt
report_checks -path_delay min -scenes FF -group_path_count 1 -format end >> $flow_results/global_route/groups.before.rpt

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

# The slew and load limits were met on the placement, and a design repair
# on the routes would buffer thousands of nets into and over the slices
# that break no limit. Only timing is repaired here, and electrical.rpt
# shows any limit that the routes break.
global_route -start_incremental
run_hook before_repair
run_hook before_clocked_repair
repair_clocked_timing

detailed_placement
check_placement
global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_arrivals $flow_results/global_route/clock_arrivals.rpt
report_checks -path_delay max -scenes SS -group_path_count 1 -format end > $flow_results/global_route/groups.rpt
report_checks -path_delay min -scenes FF -group_path_count 1 -format end >> $flow_results/global_route/groups.rpt
report_stage global_route
save_stage global_route
write_guides $flow_results/global_route/$flow_level.guide
write_global_route_segments $flow_results/global_route/$flow_level.segments
