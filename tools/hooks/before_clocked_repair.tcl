# ============================================================================
# before_clocked_repair.tcl : repair settings behind the clock tree
# ============================================================================

# Ends that the repair cannot reach must not stop it short of those it can,
# so it goes on to close every end within reach.
set_opt_config -close_reachable 1
