// ============================================================================
// nle.sv : nonlinear equalizer block, top level
// ============================================================================

module nle
  import nle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         smp_in_valid,
  input  logic [127:0] smp_in_data,
  input  logic         sym_in_valid,
  input  logic [63:0]  sym_in_data,

  input  logic         ovl_n_in_valid,
  input  logic [47:0]  ovl_n_in_data,
  output logic         ovl_n_out_valid,
  output logic [47:0]  ovl_n_out_data,
  input  logic         ovl_s_in_valid,
  input  logic [47:0]  ovl_s_in_data,
  output logic         ovl_s_out_valid,
  output logic [47:0]  ovl_s_out_data,

  output logic         eq_out_valid,
  output logic [127:0] eq_out_data,

  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic [31:0]  cfg_req_data,
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,
  output logic [31:0]  cfg_rsp_data,

  input  logic         scan_en,
  // Chains 16 to 21 are the top's own and are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0]  scan_out
);

  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS   = 6;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst;
  logic config_rst;
  logic cfg_ready_clear;
  logic cfg_rst;

  nle_resets u_resets (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .core_rst        (core_rst),
    .config_rst      (config_rst),
    .cfg_ready_clear (cfg_ready_clear),
    .cfg_rst         (cfg_rst)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic        ctl_corr_en;
  logic        ctl_lms_en;
  logic [1:0]  ctl_align_n;
  logic [1:0]  ctl_align_s;
  logic [7:0]  ctl_delay;
  logic [3:0]  ctl_err_scale;
  logic [4:0]  ctl_step;
  logic [7:0]  ctl_decimation;
  logic        event_ovl_n_lost;
  logic        event_ovl_s_lost;
  logic        event_valid_mismatch;
  logic        lms_busy;
  logic        snapshot_accepted;
  logic        coef_request;
  logic [2:0]  coef_index;
  logic [31:0] coef_write_data;
  logic        coef_grant;
  logic [31:0] coef_read_data;

  nle_config u_config (
    .cfg_clk              (cfg_clk),
    .cfg_ready_clear      (cfg_ready_clear),
    .cfg_rst              (cfg_rst),
    .clk                  (clk),
    .core_rst             (core_rst),
    .config_rst           (config_rst),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_data         (cfg_req_data),
    .cfg_req_ready        (cfg_req_ready),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_data         (cfg_rsp_data),
    .cfg_rsp_ready        (cfg_rsp_ready),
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

  // --------------------------------------------------------------------------
  // Soft symbols and block window, stages 1 to 3
  // --------------------------------------------------------------------------

  logic                               window_valid;
  logic                               window_north_valid;
  logic                               window_south_valid;
  logic [BLOCK_WINDOW*SYMBOL_BITS-1:0] window_data;

  nle_window u_window (
    .clk                (clk),
    .core_rst           (core_rst),
    .sym_in_valid       (sym_in_valid),
    .sym_in_data        (sym_in_data),
    .ovl_n_in_valid     (ovl_n_in_valid),
    .ovl_n_in_data      (ovl_n_in_data),
    .ovl_s_in_valid     (ovl_s_in_valid),
    .ovl_s_in_data      (ovl_s_in_data),
    .ovl_n_out_valid    (ovl_n_out_valid),
    .ovl_n_out_data     (ovl_n_out_data),
    .ovl_s_out_valid    (ovl_s_out_valid),
    .ovl_s_out_data     (ovl_s_out_data),
    .ctl_align_n        (ctl_align_n),
    .ctl_align_s        (ctl_align_s),
    .window_valid       (window_valid),
    .window_north_valid (window_north_valid),
    .window_south_valid (window_south_valid),
    .window_data        (window_data),
    .event_ovl_n_lost   (event_ovl_n_lost),
    .event_ovl_s_lost   (event_ovl_s_lost)
  );

  // --------------------------------------------------------------------------
  // Samples and sample valid delay
  // --------------------------------------------------------------------------

  logic [POSITIONS*SAMPLE_BITS-1:0] sample_data;
  logic                             sample_valid_tap;
  logic                             sample_valid_out;

  nle_sample_pipeline u_sample (
    .clk          (clk),
    .core_rst     (core_rst),
    .smp_in_valid (smp_in_valid),
    .smp_in_data  (smp_in_data),
    .ctl_delay    (ctl_delay),
    .sample_data  (sample_data),
    .valid_tap    (sample_valid_tap),
    .valid_out    (sample_valid_out)
  );

  // --------------------------------------------------------------------------
  // Coefficient store and write bus
  // --------------------------------------------------------------------------

  logic                   update_valid;
  logic [1:0]             update_group;
  logic [2*COEF_BITS-1:0] update_data;
  logic [2*COEF_BITS-1:0] group_data;
  logic                   bus_valid;
  logic [1:0]             bus_group;
  logic [1:0]             bus_wen;
  logic [2*COEF_BITS-1:0] bus_data;

  nle_coef_store u_coef_store (
    .clk             (clk),
    .core_rst        (core_rst),
    .update_valid    (update_valid),
    .update_group    (update_group),
    .update_data     (update_data),
    .group_data      (group_data),
    .coef_request    (coef_request),
    .coef_index      (coef_index),
    .coef_write_data (coef_write_data),
    .coef_grant      (coef_grant),
    .coef_read_data  (coef_read_data),
    .bus_valid       (bus_valid),
    .bus_group       (bus_group),
    .bus_wen         (bus_wen),
    .bus_data        (bus_data)
  );

  // --------------------------------------------------------------------------
  // Slices and the registers beside them
  // --------------------------------------------------------------------------

  logic [POSITIONS-1:0]             error_select;
  logic [POSITIONS-1:0]             lane_valid;
  logic [POSITIONS*SAMPLE_BITS-1:0] lane_data;
  logic [POSITIONS-1:0]             lane_error_valid;
  logic [POSITIONS*ERROR_BITS-1:0]  lane_error_data;

  logic                   slice_rst       [POSITIONS];
  logic [SAMPLE_BITS-1:0] smp_data        [POSITIONS];
  logic                   coef_valid      [POSITIONS];
  logic [1:0]             coef_group      [POSITIONS];
  logic [1:0]             coef_wen        [POSITIONS];
  logic [2*COEF_BITS-1:0] coef_data       [POSITIONS];
  logic                   slice_corr_en   [POSITIONS];
  logic [3:0]             slice_err_scale [POSITIONS];
  logic [7:0]             slice_delay     [POSITIONS];
  logic                   eq_valid        [POSITIONS];
  logic [SAMPLE_BITS-1:0] eq_data         [POSITIONS];
  logic                   err_valid       [POSITIONS];
  logic [ERROR_BITS-1:0]  err_data        [POSITIONS];

  for (genvar position = 0; position < POSITIONS; position++) begin : g_lane
    nle_lane u_lane (
      .clk             (clk),
      .core_rst        (core_rst),
      .sample_in       (sample_data[position*SAMPLE_BITS +: SAMPLE_BITS]),
      .bus_valid       (bus_valid),
      .bus_group       (bus_group),
      .bus_wen         (bus_wen),
      .bus_data        (bus_data),
      .ctl_corr_en     (ctl_corr_en),
      .ctl_err_scale   (ctl_err_scale),
      .ctl_delay       (ctl_delay),
      .slice_rst       (slice_rst[position]),
      .smp_data        (smp_data[position]),
      .coef_valid      (coef_valid[position]),
      .coef_group      (coef_group[position]),
      .coef_wen        (coef_wen[position]),
      .coef_data       (coef_data[position]),
      .slice_corr_en   (slice_corr_en[position]),
      .slice_err_scale (slice_err_scale[position]),
      .slice_delay     (slice_delay[position]),
      .eq_valid        (eq_valid[position]),
      .eq_data         (eq_data[position]),
      .err_valid       (err_valid[position]),
      .err_data        (err_data[position]),
      .error_select    (error_select[position]),
      .sample_valid    (sample_valid_tap),
      .out_valid       (lane_valid[position]),
      .out_data        (lane_data[position*SAMPLE_BITS +: SAMPLE_BITS]),
      .error_valid     (lane_error_valid[position]),
      .error_data      (lane_error_data[position*ERROR_BITS +: ERROR_BITS])
    );
  end

  nle_slice u_slice0 (
    .clk           (clk),
    .rst           (slice_rst[0]),
    .win_valid     (window_valid),
    .win_data      (window_data[0*SYMBOL_BITS +: WINDOW*SYMBOL_BITS]),
    .smp_data      (smp_data[0]),
    .coef_valid    (coef_valid[0]),
    .coef_group    (coef_group[0]),
    .coef_wen      (coef_wen[0]),
    .coef_data     (coef_data[0]),
    .ctl_corr_en   (slice_corr_en[0]),
    .ctl_err_scale (slice_err_scale[0]),
    .ctl_delay     (slice_delay[0]),
    .eq_valid      (eq_valid[0]),
    .eq_data       (eq_data[0]),
    .err_valid     (err_valid[0]),
    .err_data      (err_data[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  nle_slice u_slice1 (
    .clk           (clk),
    .rst           (slice_rst[1]),
    .win_valid     (window_valid),
    .win_data      (window_data[1*SYMBOL_BITS +: WINDOW*SYMBOL_BITS]),
    .smp_data      (smp_data[1]),
    .coef_valid    (coef_valid[1]),
    .coef_group    (coef_group[1]),
    .coef_wen      (coef_wen[1]),
    .coef_data     (coef_data[1]),
    .ctl_corr_en   (slice_corr_en[1]),
    .ctl_err_scale (slice_err_scale[1]),
    .ctl_delay     (slice_delay[1]),
    .eq_valid      (eq_valid[1]),
    .eq_data       (eq_data[1]),
    .err_valid     (err_valid[1]),
    .err_data      (err_data[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  nle_slice u_slice2 (
    .clk           (clk),
    .rst           (slice_rst[2]),
    .win_valid     (window_valid),
    .win_data      (window_data[2*SYMBOL_BITS +: WINDOW*SYMBOL_BITS]),
    .smp_data      (smp_data[2]),
    .coef_valid    (coef_valid[2]),
    .coef_group    (coef_group[2]),
    .coef_wen      (coef_wen[2]),
    .coef_data     (coef_data[2]),
    .ctl_corr_en   (slice_corr_en[2]),
    .ctl_err_scale (slice_err_scale[2]),
    .ctl_delay     (slice_delay[2]),
    .eq_valid      (eq_valid[2]),
    .eq_data       (eq_data[2]),
    .err_valid     (err_valid[2]),
    .err_data      (err_data[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  nle_slice u_slice3 (
    .clk           (clk),
    .rst           (slice_rst[3]),
    .win_valid     (window_valid),
    .win_data      (window_data[3*SYMBOL_BITS +: WINDOW*SYMBOL_BITS]),
    .smp_data      (smp_data[3]),
    .coef_valid    (coef_valid[3]),
    .coef_group    (coef_group[3]),
    .coef_wen      (coef_wen[3]),
    .coef_data     (coef_data[3]),
    .ctl_corr_en   (slice_corr_en[3]),
    .ctl_err_scale (slice_err_scale[3]),
    .ctl_delay     (slice_delay[3]),
    .eq_valid      (eq_valid[3]),
    .eq_data       (eq_data[3]),
    .err_valid     (err_valid[3]),
    .err_data      (err_data[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // Top chains
  assign scan_out[POSITIONS*SLICE_CHAINS +: TOP_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Corrected samples, stage 13
  // --------------------------------------------------------------------------

  nle_output u_output (
    .clk                  (clk),
    .core_rst             (core_rst),
    .lane_valid           (lane_valid),
    .lane_data            (lane_data),
    .sample_valid         (sample_valid_out),
    .eq_out_valid         (eq_out_valid),
    .eq_out_data          (eq_out_data),
    .event_valid_mismatch (event_valid_mismatch)
  );

  // --------------------------------------------------------------------------
  // Snapshot capture and LMS engine
  // --------------------------------------------------------------------------

  logic                                buffer_full;
  logic                                engine_read;
  logic [5:0]                          engine_address;
  logic [BLOCK_WINDOW*SYMBOL_BITS-1:0] engine_window;
  logic [ERROR_BITS-1:0]               engine_error;

  nle_snapshot u_snapshot (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .ctl_lms_en         (ctl_lms_en),
    .ctl_decimation     (ctl_decimation),
    .window_valid       (window_valid),
    .window_north_valid (window_north_valid),
    .window_south_valid (window_south_valid),
    .window_data        (window_data),
    .error_select       (error_select),
    .lane_error_valid   (lane_error_valid),
    .lane_error_data    (lane_error_data),
    .snapshot_accepted  (snapshot_accepted),
    .buffer_full        (buffer_full),
    .engine_busy        (lms_busy),
    .engine_read        (engine_read),
    .engine_address     (engine_address),
    .engine_window      (engine_window),
    .engine_error       (engine_error)
  );

  nle_lms u_lms (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .ctl_step     (ctl_step),
    .start        (buffer_full),
    .busy         (lms_busy),
    .read         (engine_read),
    .read_address (engine_address),
    .read_window  (engine_window),
    .read_error   (engine_error),
    .update_valid (update_valid),
    .update_group (update_group),
    .update_data  (update_data),
    .group_data   (group_data)
  );

endmodule
