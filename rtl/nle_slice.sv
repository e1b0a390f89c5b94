// ============================================================================
// nle_slice.sv : equalizer slice for one stream position
// ============================================================================

module nle_slice
  import nle_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          win_valid,
  input  logic [WINDOW*SYMBOL_BITS-1:0] win_data,
  input  logic [SAMPLE_BITS-1:0]        smp_data,
  input  logic                          coef_valid,
  input  logic [1:0]                    coef_group,
  input  logic [1:0]                    coef_wen,
  input  logic [2*COEF_BITS-1:0]        coef_data,
  input  logic                          ctl_corr_en,
  input  logic [3:0]                    ctl_err_scale,
  input  logic [7:0]                    ctl_delay,
  output logic                          eq_valid,
  output logic [SAMPLE_BITS-1:0]        eq_data,
  output logic                          err_valid,
  output logic [ERROR_BITS-1:0]         err_data,
  input  logic                          scan_en,
  // Scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out
);

  localparam int SUM_W = COEF_W + SCALED_W + 1;

  // --------------------------------------------------------------------------
  // Static controls
  // --------------------------------------------------------------------------

  logic       corr_en;
  logic [3:0] err_scale;
  logic [7:0] delay;

  always_ff @(posedge clk) begin
    corr_en   <= ctl_corr_en;
    err_scale <= ctl_err_scale;
    delay     <= ctl_delay;
  end

  // --------------------------------------------------------------------------
  // Kernel array, one column per group
  // --------------------------------------------------------------------------

  logic [GROUPS*4*SCALED_W-1:0] scaled;

  for (genvar group = 0; group < GROUPS; group++) begin : g_column
    nle_slice_column #(
      .GROUP (group)
    ) u_column (
      .clk      (clk),
      .win_data (win_data),
      .scaled   (scaled[4*group*SCALED_W +: 4*SCALED_W])
    );
  end

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  logic [GROUPS*4*SUM_W-1:0] product;

  nle_slice_coefficient u_coefficient (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .coef_valid (coef_valid),
    .coef_group (coef_group),
    .coef_wen   (coef_wen),
    .coef_data  (coef_data),
    .scaled     (scaled),
    .product    (product)
  );

  // --------------------------------------------------------------------------
  // Sample delay
  // --------------------------------------------------------------------------

  logic [SAMPLE_BITS-1:0] sample;

  nle_sample_delay u_delay (
    .clk        (clk),
    .rst        (rst),
    .delay      (delay),
    .sample_in  (smp_data),
    .sample_out (sample)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  nle_slice_output u_output (
    .clk           (clk),
    .rst           (rst),
    .win_valid     (win_valid),
    .centre        (win_data[WINDOW_HALF*SYMBOL_BITS +: SYMBOL_BITS]),
    .product       (product),
    .sample        (sample),
    .corr_en       (corr_en),
    .err_scale     (err_scale),
    .eq_valid      (eq_valid),
    .eq_data       (eq_data),
    .err_valid     (err_valid),
    .err_data      (err_data)
  );

  assign scan_out = '0;

endmodule
