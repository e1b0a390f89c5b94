// ============================================================================
// nle_config.f : sources of the configuration block and resets
// ============================================================================

rtl/nle_sync.sv
rtl/nle_reset_sync.sv
rtl/nle_resets.sv
rtl/nle_cfg_handler.sv
rtl/nle_revision.sv
rtl/nle_regfile.sv
rtl/nle_config.sv
