# ============================================================================
# before_repair.tcl : repair settings of the router before timing repair
# ============================================================================

# Ten percent of area is worth one percent of period here, because the
# slices are sized by utilization, not by area.
set_opt_config -area_per_period 10
