# nle: decoder-aided Volterra nonlinear equalizer, top level
# (four nle_slice partitions, coefficients, LMS engine, configuration,
# overlap exchange). Targets from the specification.

kind = "block"
kit  = "asap7"
cells = 15000                     # the 15,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                 # the top's share of 2% per rail; nle_slice holds 0.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_64x28  = 0.6

[timing]
max_delay_ns = 0.9756             # crossings and asynchronous inputs: one core period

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

# Configuration clock, 250 MHz, asynchronous to clk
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

# Port budgets in functional mode
[[timing.port]]
name     = ["smp_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name     = ["sym_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name     = ["ovl_n_in_*", "ovl_s_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name      = ["ovl_n_out_*", "ovl_s_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = ["eq_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.440]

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

# Latency from soft symbol in to corrected sample out
[[goal]]
figure = "bench_latency_cycles"
max    = 14

# Outline, frozen with the RTL: the L's bounding box around four slices at
# 46%, channels of 10 um and the spine (84,756 um2)
[[goal]]
figure = "die_area_um2"
max    = 84760
