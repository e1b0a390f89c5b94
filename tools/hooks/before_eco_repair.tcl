# ============================================================================
# before_eco_repair.tcl : repair settings of the kit-update ECO
# ============================================================================

# The ECO's repairs run on a routed top with most of its core free, and
# stopped a few picoseconds above zero, short of the setup margin, because
# the next steps cost more area than the default price allows. Here up to
# thirty percent of area is worth one percent of period.
set_opt_config -area_per_period 30
