# ============================================================================
# link_check_resistive.tcl : link wire RC far too resistive to close
# ============================================================================

set_layer_rc -layer M5 -resistance 100 -capacitance 0.2
set_layer_rc -layer M6 -resistance 100 -capacitance 0.2
set_layer_rc -layer M7 -resistance 100 -capacitance 0.2
