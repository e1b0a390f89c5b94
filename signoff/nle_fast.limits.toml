# nle_fast: decoder-aided Volterra nonlinear equalizer, top level, at the
# 1.1 GHz speed grade (four nle_slice_fast partitions, coefficients, LMS
# engine, configuration, overlap exchange). Targets from the
# specification's speed grade section: the targets of nle with the core
# period of 1.1 GHz and the core-clock port budgets at their share of it.

kind = "block"
kit  = "asap7"
cells = 15000                     # the 15,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                 # the top's share of 2% per rail; nle_slice_fast holds 0.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The memories' power at 1.025 GHz (2.5 and 0.6 mW), scaled by the clock
# ratio 1.1 / 1.025, since a memory's power is mostly that of its accesses
[power]
macro_mw.fakeram7_64x256 = 2.69
macro_mw.fakeram7_64x28  = 0.65

[timing]
max_delay_ns = 0.9091             # crossings and asynchronous inputs: one core period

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

# Configuration clock, 250 MHz, asynchronous to clk, as in the 1.025 GHz grade
[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz, every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode. The core-clock budgets keep their share
# of the period: those of 1.025 GHz times 0.9091 / 0.9756 (490, 390, 350 and
# 440 ps become 457, 363, 326 and 410 ps).
[[timing.port]]
name     = ["smp_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.457]

[[timing.port]]
name     = ["sym_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.363]

[[timing.port]]
name     = ["ovl_n_in_*", "ovl_s_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.326]

[[timing.port]]
name      = ["ovl_n_out_*", "ovl_s_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.326]

[[timing.port]]
name      = ["eq_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = ["cfg_req_*", "cfg_rsp_*"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Port budgets in scan shift: 30% of the 10 ns period each way
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: four positions, both polarizations, every cycle
[[goal]]
figure = "bench_positions_per_cycle"
min    = 4.0

# Latency from soft symbol in to corrected sample out, in cycles, as in the
# 1.025 GHz grade
[[goal]]
figure = "bench_latency_cycles"
max    = 14

# Outline of the 1.025 GHz grade, kept so that the speed grade drops into
# the same chip floorplan (84,756 um2)
[[goal]]
figure = "die_area_um2"
max    = 84760
