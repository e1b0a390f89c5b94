rtl/nle_pkg.sv
rtl/nle_clock_gate.sv
rtl/nle_sram_128x64.sv
rtl/nle_sample_delay.sv
rtl/nle_slice_column.sv
rtl/nle_slice_multiply.sv
rtl/nle_slice_coefficient.sv
rtl/nle_slice_output.sv
rtl/nle_slice.sv
rtl/nle_sync.sv
rtl/nle_reset_sync.sv
rtl/nle_resets.sv
rtl/nle_cfg_handler.sv
rtl/nle_revision.sv
rtl/nle_regfile.sv
rtl/nle_config.sv
rtl/nle_sram_64x256.sv
rtl/nle_sram_64x28.sv
rtl/nle_neighbor.sv
rtl/nle_window.sv
rtl/nle_sample_pipeline.sv
rtl/nle_lane.sv
rtl/nle_output.sv
rtl/nle_coef_store.sv
rtl/nle_snapshot.sv
rtl/nle_lms_regressor.sv
rtl/nle_lms.sv
rtl/nle.sv
