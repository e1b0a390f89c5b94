# ============================================================================
# nle_slice.sdc : slice clock, derates and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $sdc_clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memory has a typical view only, so its delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views are written without drivers (sdc_port_drivers 0), because
# a driver would be counted into every arc of the view and the top times its
# own drivers into the slice pins.
if {![info exists sdc_port_drivers] || $sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# Window and sample
set_input_delay {*}$clk_arrival -max $sdc_input_max [get_ports {win_valid win_data[*] smp_data[*]}]
set_input_delay {*}$clk_arrival -min $sdc_input_min [get_ports {win_valid win_data[*] smp_data[*]}]

# Coefficient write bus
set_input_delay {*}$clk_arrival -max $sdc_input_max [get_ports {coef_valid coef_group[*] coef_wen[*] coef_data[*]}]
set_input_delay {*}$clk_arrival -min $sdc_input_min [get_ports {coef_valid coef_group[*] coef_wen[*] coef_data[*]}]

# Reset and static controls
set_input_delay {*}$clk_arrival -max $sdc_input_max [get_ports {rst ctl_corr_en ctl_err_scale[*] ctl_delay[*]}]
set_input_delay {*}$clk_arrival -min $sdc_input_min [get_ports {rst ctl_corr_en ctl_err_scale[*] ctl_delay[*]}]

# Corrected sample and error
set_output_delay {*}$clk_arrival -max $sdc_output_max [get_ports {eq_valid eq_data[*] err_valid err_data[*]}]
set_output_delay {*}$clk_arrival -min $sdc_output_min [get_ports {eq_valid eq_data[*] err_valid err_data[*]}]

# Scan
set_input_delay  {*}$clk_arrival -max $sdc_input_max  [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$clk_arrival -min $sdc_input_min  [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_arrival -max $sdc_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min $sdc_output_min [get_ports {scan_out[*]}]
