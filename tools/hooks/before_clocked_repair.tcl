# ============================================================================
# before_clocked_repair.tcl : repair settings behind the clock tree
# ============================================================================

# Ends that the repair cannot reach must not stop it short of those it can,
# so it goes on to close every end within reach.
set_opt_config -close_reachable 1

# The top's hold repair pads only the ends that miss its margin. laypnr
# otherwise keeps slack in hand at ends that already meet it, which gave
# the top's global-route repair three delay cells on each of 97 paths from
# the slices into the lanes' output registers that kept +13.4 ps without
# them against a margin of 10 ps (runs/top_tree_skew.rst, section 6). The
# top's repair_clocked_timing and its ECO's hold repairs read this list;
# the slice's flow and ECO do not.
set ::hold_repair_options {-hold_missed_only}
