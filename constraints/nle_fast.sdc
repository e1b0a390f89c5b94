# ============================================================================
# nle_fast.sdc : top clocks, crossings, derates and budgets at 1.1 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $sdc_clk_period     [get_ports clk]
create_clock -name cfg_clk -period $sdc_cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------

# One core period of the speed grade in every mode (ps)
set sdc_crossing 909.1

# The clocks are asynchronous and every path between them ends in a
# synchronizer or a handshake register, so each is bounded to one core period
# without the clock trees, and its hold check is void.
set_max_delay $sdc_crossing -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $sdc_crossing -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and cfg_rst_n are asserted at any time and released through reset
# synchronizers, so their paths are bounded to one core period and their
# hold checks are void.
set_max_delay $sdc_crossing -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so their delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeram7_64x28}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival     [at_mean_arrival clk]
set cfg_clk_arrival [at_mean_arrival cfg_clk]

# Samples and soft symbols
set_input_delay {*}$clk_arrival -max $sdc_sample_in [get_ports {smp_in_valid smp_in_data[*]}]
set_input_delay {*}$clk_arrival -min 0              [get_ports {smp_in_valid smp_in_data[*]}]
set_input_delay {*}$clk_arrival -max $sdc_symbol_in [get_ports {sym_in_valid sym_in_data[*]}]
set_input_delay {*}$clk_arrival -min 0              [get_ports {sym_in_valid sym_in_data[*]}]

# Overlap with the neighbor blocks
set_input_delay  {*}$clk_arrival -max $sdc_overlap_in      [get_ports {ovl_n_in_* ovl_s_in_*}]
set_input_delay  {*}$clk_arrival -min 0                    [get_ports {ovl_n_in_* ovl_s_in_*}]
set_output_delay {*}$clk_arrival -max $sdc_overlap_out     [get_ports {ovl_n_out_* ovl_s_out_*}]
set_output_delay {*}$clk_arrival -min $sdc_overlap_out_min [get_ports {ovl_n_out_* ovl_s_out_*}]

# Corrected samples
set_output_delay {*}$clk_arrival -max $sdc_sample_out [get_ports {eq_out_valid eq_out_data[*]}]
set_output_delay {*}$clk_arrival -min 0               [get_ports {eq_out_valid eq_out_data[*]}]

# Scan chains 0 to 20 of the slices and the top's clk domain
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain <= 20} {incr chain} {
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$clk_arrival -max $sdc_scan_in  $clk_scan_in
set_input_delay  {*}$clk_arrival -min 0             $clk_scan_in
set_output_delay {*}$clk_arrival -max $sdc_scan_out $clk_scan_out
set_output_delay {*}$clk_arrival -min 0             $clk_scan_out

# The scan enable is timed on clk. Its paths to cfg_clk registers count as
# crossings and keep the bound above.
set_input_delay {*}$clk_arrival -max $sdc_scan_in [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0            [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets on cfg_clk
# ----------------------------------------------------------------------------

# Configuration requests and responses
set_input_delay  {*}$cfg_clk_arrival -max $sdc_config [get_ports {cfg_req_valid cfg_req_data[*] cfg_rsp_ready}]
set_input_delay  {*}$cfg_clk_arrival -min 0           [get_ports {cfg_req_valid cfg_req_data[*] cfg_rsp_ready}]
set_output_delay {*}$cfg_clk_arrival -max $sdc_config [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*]}]
set_output_delay {*}$cfg_clk_arrival -min 0           [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*]}]

# Scan chain 21 of the top's cfg_clk domain
set_input_delay  {*}$cfg_clk_arrival -max $sdc_config [get_ports {scan_in[21]}]
set_input_delay  {*}$cfg_clk_arrival -min 0           [get_ports {scan_in[21]}]
set_output_delay {*}$cfg_clk_arrival -max $sdc_config [get_ports {scan_out[21]}]
set_output_delay {*}$cfg_clk_arrival -min 0           [get_ports {scan_out[21]}]
