// ============================================================================
// nle_lms.sv : LMS engine, coefficient updates from a full buffer
// ============================================================================

module nle_lms
  import nle_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                scan_en,
  input  logic [4:0]                          ctl_step,

  input  logic                                start,
  output logic                                busy,
  output logic                                read,
  output logic [5:0]                          read_address,
  input  logic [BLOCK_WINDOW*SYMBOL_BITS-1:0] read_window,
  input  logic [ERROR_BITS-1:0]               read_error,

  output logic                                update_valid,
  output logic [1:0]                          update_group,
  output logic [2*COEF_BITS-1:0]              update_data,
  input  logic [2*COEF_BITS-1:0]              group_data
);

  // Stage k is the k-th cycle after the memory read. Its work: 1 operand
  // select, 2 pair products, 3 triple products, 4 scaled sums, 5 product
  // with the error, 6 rounding, 7 store update.
  localparam int STAGES      = 7;
  localparam int ERROR_STAGE = 4;

  localparam int FRACTION_W = 32;
  localparam int SHIFT_W    = UPDATE_W + FRACTION_W;
  localparam int SUM_W      = UPDATE_W + 2;

  localparam logic signed [SUM_W-1:0] COEF_MAX = SUM_W'(2**(COEF_W-1) - 1);
  localparam logic signed [SUM_W-1:0] COEF_MIN = SUM_W'(-(2**(COEF_W-1)));

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  // Floor of delta / 2^step and its round-up bit, ties to even. Delta is
  // placed above a fraction wide enough for every shifted-out bit.
  function automatic logic [UPDATE_W:0] round_shift(
    input logic signed [UPDATE_W-1:0] delta,
    input logic [4:0]                 step
  );
    logic signed [SHIFT_W-1:0] shifted;
    logic [UPDATE_W-1:0]       quotient;
    logic                      half;
    logic                      rest;

    shifted  = $signed({delta, FRACTION_W'(0)}) >>> step;
    quotient = shifted[SHIFT_W-1:FRACTION_W];
    half     = shifted[FRACTION_W-1];
    rest     = |shifted[FRACTION_W-2:0];
    return {half && (rest || quotient[0]), quotient};
  endfunction

  function automatic logic [COEF_W-1:0] saturated_sum(
    input logic signed [COEF_W-1:0]   coefficient,
    input logic signed [UPDATE_W-1:0] quotient,
    input logic                       round_up
  );
    logic signed [SUM_W-1:0] sum;

    sum = SUM_W'(coefficient) + SUM_W'(quotient) + SUM_W'({1'b0, round_up});
    if (sum > COEF_MAX) begin
      return COEF_MAX[COEF_W-1:0];
    end else if (sum < COEF_MIN) begin
      return COEF_MIN[COEF_W-1:0];
    end
    return sum[COEF_W-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;

  nle_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || busy || core_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Snapshot and group order
  // --------------------------------------------------------------------------

  logic            running;
  logic [5:0]      address;
  logic [1:0]      group;
  logic [1:0]      position;
  logic [STAGES:1] stage_valid;
  logic [1:0]      stage_group [STAGES:1];

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      running     <= 1'b0;
      address     <= '0;
      group       <= '0;
      position    <= '0;
      stage_valid <= '0;
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_group[stage] <= '0;
      end
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (running) begin
        {address, group} <= {address, group} + 8'd1;
        if (address == 6'd63 && group == 2'd3) begin
          running <= 1'b0;
        end
      end

      stage_valid    <= {stage_valid[STAGES-1:1], running};
      stage_group[1] <= group;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_group[stage] <= stage_group[stage-1];
      end
      position <= address[1:0];
    end
  end

  assign busy         = running || stage_valid != '0;
  assign read         = running && group == 2'd0;
  assign read_address = address;

  // --------------------------------------------------------------------------
  // Regressor
  // --------------------------------------------------------------------------

  logic [4*SCALED_W-1:0] scaled;

  nle_lms_regressor u_regressor (
    .clk      (gated_clk),
    .window   (read_window),
    .position (position),
    .group    (stage_group[1]),
    .scaled   (scaled)
  );

  // --------------------------------------------------------------------------
  // Error of the snapshot
  // --------------------------------------------------------------------------

  // The error memory is read with the window and read again four cycles
  // later, so the error is held here while its four groups pass.
  logic [ERROR_BITS-1:0] error;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[ERROR_STAGE] && stage_group[ERROR_STAGE] == 2'd0) begin
      error <= read_error;
    end
  end

  // --------------------------------------------------------------------------
  // Product with the error
  // --------------------------------------------------------------------------

  logic signed [UPDATE_W-1:0] delta [4];

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_delta
    logic signed [ERROR_W-1:0]  error_i;
    logic signed [ERROR_W-1:0]  error_q;
    logic signed [SCALED_W-1:0] scaled_i;
    logic signed [SCALED_W-1:0] scaled_q;

    assign error_i  = error[2*polarization*ERROR_W +: ERROR_W];
    assign error_q  = error[(2*polarization+1)*ERROR_W +: ERROR_W];
    assign scaled_i = scaled[2*polarization*SCALED_W +: SCALED_W];
    assign scaled_q = scaled[(2*polarization+1)*SCALED_W +: SCALED_W];

    always_ff @(posedge gated_clk) begin
      delta[2*polarization]   <= UPDATE_W'(error_i) * UPDATE_W'(scaled_i)
                               + UPDATE_W'(error_q) * UPDATE_W'(scaled_q);
      delta[2*polarization+1] <= UPDATE_W'(error_q) * UPDATE_W'(scaled_i)
                               - UPDATE_W'(error_i) * UPDATE_W'(scaled_q);
    end
  end

  // --------------------------------------------------------------------------
  // Rounding
  // --------------------------------------------------------------------------

  logic [UPDATE_W-1:0] quotient [4];
  logic [3:0]          round_up;

  always_ff @(posedge gated_clk) begin
    for (int component = 0; component < 4; component++) begin
      {round_up[component], quotient[component]} <= round_shift(delta[component], ctl_step);
    end
  end

  // --------------------------------------------------------------------------
  // Store update
  // --------------------------------------------------------------------------

  assign update_valid = stage_valid[STAGES];
  assign update_group = stage_group[STAGES];

  for (genvar component = 0; component < 4; component++) begin : g_update
    logic [COEF_W-1:0] coefficient;
    logic [COEF_W-1:0] updated;

    assign coefficient = group_data[component*COEF_W +: COEF_W];
    assign updated     = saturated_sum(coefficient, quotient[component], round_up[component]);

    assign update_data[component*COEF_W +: COEF_W] = updated;
  end

endmodule
