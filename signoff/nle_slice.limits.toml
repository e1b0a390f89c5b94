# nle_slice: one position of the Volterra nonlinear equalizer
# (the partition, four instances in nle). Targets from the specification.

kind = "block"
kit  = "asap7"
cells = 26000                     # the 26,000-cell estimate of one slice

[limits]
ir_drop_pct = 0.5                 # the slice's share of 2% per rail; nle holds 1.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.5

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Core clock, 1.025 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9756
uncertainty_ns = [0.008, 0.030]   # hold, setup

# Scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline, frozen with the RTL: the rectangle that 46% starting utilization
# gives (7,709 um2 of core, 7,902 um2 of die)
[[goal]]
figure = "die_area_um2"
max    = 7905
