# nle_slice_fast: one position of the Volterra nonlinear equalizer at the
# 1.1 GHz speed grade (the partition, four instances in nle_fast).
# Targets from the specification's speed grade section: the targets of
# nle_slice with the core period of 1.1 GHz.

kind = "block"
kit  = "asap7"
cells = 26000                     # the 26,000-cell estimate of one slice

[limits]
ir_drop_pct = 0.5                 # the slice's share of 2% per rail; nle_fast holds 1.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# The memory's power at 1.025 GHz (1.5 mW), scaled by the clock ratio
# 1.1 / 1.025, since a memory's power is mostly that of its accesses
[power]
macro_mw.fakeram7_128x64 = 1.61

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Core clock, 1.1 GHz (140.8 GBd over 128 positions)
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9091
uncertainty_ns = [0.008, 0.030]   # hold, setup

# Scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of the 1.025 GHz grade, kept so that the speed grade drops into
# the same chip floorplan (7,902 um2 of die)
[[goal]]
figure = "die_area_um2"
max    = 7905
