rtl/nle_pkg.sv
rtl/nle_clock_gate.sv
rtl/nle_sram_128x64.sv
rtl/nle_sample_delay.sv
rtl/nle_slice_column.sv
rtl/nle_slice_multiply.sv
rtl/nle_slice_coefficient.sv
rtl/nle_slice_output.sv
rtl/nle_slice.sv
