// ============================================================================
// nle_config.sv : configuration handler, clock crossing and registers
// ============================================================================

module nle_config (
  input  logic        cfg_clk,
  input  logic        cfg_ready_clear,
  input  logic        cfg_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        config_rst,

  input  logic        cfg_req_valid,
  input  logic [31:0] cfg_req_data,
  output logic        cfg_req_ready,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,
  input  logic        cfg_rsp_ready,

  output logic        ctl_corr_en,
  output logic        ctl_lms_en,
  output logic [1:0]  ctl_align_n,
  output logic [1:0]  ctl_align_s,
  output logic [7:0]  ctl_delay,
  output logic [3:0]  ctl_err_scale,
  output logic [4:0]  ctl_step,
  output logic [7:0]  ctl_decimation,

  input  logic        event_ovl_n_lost,
  input  logic        event_ovl_s_lost,
  input  logic        event_valid_mismatch,
  input  logic        lms_busy,
  input  logic        snapshot_accepted,

  output logic        coef_request,
  output logic [2:0]  coef_index,
  output logic [31:0] coef_write_data,
  input  logic        coef_grant,
  input  logic [31:0] coef_read_data
);

  logic        access_request;
  logic [7:0]  access_address;
  logic        access_write;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic [7:0]  revision;

  nle_cfg_handler u_handler (
    .cfg_clk            (cfg_clk),
    .cfg_ready_clear    (cfg_ready_clear),
    .cfg_rst            (cfg_rst),
    .core_rst           (core_rst),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_data       (cfg_req_data),
    .cfg_req_ready      (cfg_req_ready),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_data       (cfg_rsp_data),
    .cfg_rsp_ready      (cfg_rsp_ready),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  nle_revision u_revision (
    .revision (revision)
  );

  nle_regfile u_regfile (
    .clk                  (clk),
    .core_rst             (core_rst),
    .config_rst           (config_rst),
    .revision             (revision),
    .access_request       (access_request),
    .access_address       (access_address),
    .access_write         (access_write),
    .access_write_data    (access_write_data),
    .access_acknowledge   (access_acknowledge),
    .access_read_data     (access_read_data),
    .ctl_corr_en          (ctl_corr_en),
    .ctl_lms_en           (ctl_lms_en),
    .ctl_align_n          (ctl_align_n),
    .ctl_align_s          (ctl_align_s),
    .ctl_delay            (ctl_delay),
    .ctl_err_scale        (ctl_err_scale),
    .ctl_step             (ctl_step),
    .ctl_decimation       (ctl_decimation),
    .event_ovl_n_lost     (event_ovl_n_lost),
    .event_ovl_s_lost     (event_ovl_s_lost),
    .event_valid_mismatch (event_valid_mismatch),
    .lms_busy             (lms_busy),
    .snapshot_accepted    (snapshot_accepted),
    .coef_request         (coef_request),
    .coef_index           (coef_index),
    .coef_write_data      (coef_write_data),
    .coef_grant           (coef_grant),
    .coef_read_data       (coef_read_data)
  );

endmodule
