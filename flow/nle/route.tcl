# ============================================================================
# route.tcl : top detailed route and antenna check
# ============================================================================

source flow/nle/setup.tcl
source flow/nle/clock.tcl

open_clocked_stage global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $flow_results/global_route/$flow_level.guide
file mkdir $flow_results/route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A further call goes on from the wires of the last and can clear what it
# left, so the route is run again while faults remain.
lassign [split $signal_layers -] bottom_layer top_layer
for {set pass 1} {$pass <= $route_passes} {incr pass} {
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $flow_results/route/drc.rpt \
        -verbose 1
    if {![route_faults $flow_results/route/drc.rpt]} break
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The router mends antenna faults as it routes. The kit states no antenna
# rules, so the check must find none, and any that it finds stop the stage.
set antennas [check_antennas -report_file $flow_results/route/antenna.rpt]

set markers    [route_violations $flow_results/route/drc.rpt]
set violations [route_faults $flow_results/route/drc.rpt]
puts "route: $markers router markers, [expr {$markers - $violations}] of them at notch pins, $antennas antenna violations"
global_connect
save_stage route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so it comes
# after the database is saved.
extract_kit_parasitics
write_spef $flow_results/route/$flow_level.spef
report_wire_length -summary -detailed_route
report_clock_arrivals $flow_results/route/clock_arrivals.rpt
report_checks -path_delay max -scenes SS -group_path_count 1 -format end > $flow_results/route/groups.rpt
report_checks -path_delay min -scenes FF -group_path_count 1 -format end >> $flow_results/route/groups.rpt
report_stage route
if {$violations || $antennas} {
    error "route: $violations router violations and $antennas antenna violations left"
}
