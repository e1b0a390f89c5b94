# ============================================================================
# route.tcl : slice detailed route
# ============================================================================

source flow/nle_slice/setup.tcl

open_stage global_route $timing_corners $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

file mkdir $flow_results/route
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           $flow_results/route/drc.rpt

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so the database
# is saved first. A failed check below still stops the stage, and make then
# deletes what it saved.
save_stage route
extract_kit_parasitics

set violations [route_violations $flow_results/route/drc.rpt]
set antennas   [check_antennas -report_file $flow_results/route/antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"
if {$violations || $antennas} {
    error "route: $violations router violations and $antennas antenna violations left"
}
check_stage route

report_wire_length -summary -detailed_route
report_clock_tree route $timing_corners
report_stage route
