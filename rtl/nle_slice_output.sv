// ============================================================================
// nle_slice_output.sv : correction, saturation and error of one position
// ============================================================================

module nle_slice_output
  import nle_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    win_valid,
  input  logic [SYMBOL_BITS-1:0]                  centre,
  input  logic [GROUPS*4*(COEF_W+SCALED_W+1)-1:0] product,
  input  logic [SAMPLE_BITS-1:0]                  sample,
  input  logic                                    corr_en,
  input  logic [3:0]                              err_scale,
  output logic                                    eq_valid,
  output logic [SAMPLE_BITS-1:0]                  eq_data,
  output logic                                    err_valid,
  output logic [ERROR_BITS-1:0]                   err_data
);

  localparam int SUM_W        = COEF_W + SCALED_W + 1;
  localparam int TOTAL_W      = CORRECTION_W + PRODUCT_SHIFT;
  localparam int SCALE_W      = 4;
  localparam int REFERENCE_W  = SYMBOL_W + SCALE_W;
  localparam int DIFFERENCE_W = CORRECTION_W + 1;

  localparam logic signed [DIFFERENCE_W-1:0] SAMPLE_MAX = DIFFERENCE_W'(2**(SAMPLE_W-1) - 1);
  localparam logic signed [DIFFERENCE_W-1:0] SAMPLE_MIN = DIFFERENCE_W'(-(2**(SAMPLE_W-1)));
  localparam logic signed [SAMPLE_W:0]       ERROR_MAX  = (SAMPLE_W+1)'(2**(ERROR_W-1) - 1);
  localparam logic signed [SAMPLE_W:0]       ERROR_MIN  = (SAMPLE_W+1)'(-(2**(ERROR_W-1)));

  // --------------------------------------------------------------------------
  // Valid, stages 4 to 11
  // --------------------------------------------------------------------------

  logic [7:0] valid_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[6:0], win_valid};
    end
  end

  assign eq_valid  = valid_stage[7];
  assign err_valid = valid_stage[7];

  // --------------------------------------------------------------------------
  // Window centre, stages 4 to 9
  // --------------------------------------------------------------------------

  logic [SYMBOL_BITS-1:0] centre_stage [6];

  always_ff @(posedge clk) begin
    centre_stage[0] <= centre;
    for (int stage = 1; stage < 6; stage++) begin
      centre_stage[stage] <= centre_stage[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stages 10 and 11, per component
  // --------------------------------------------------------------------------

  logic signed [SCALE_W:0] scale;

  assign scale = {1'b0, err_scale};

  for (genvar component = 0; component < 4; component++) begin : g_component

    // Stage 10: correction and reference
    logic signed [SUM_W-1:0]        group_product [GROUPS];
    logic signed [TOTAL_W-1:0]      total;
    logic signed [CORRECTION_W-1:0] correction;
    logic signed [SYMBOL_W-1:0]     symbol;
    logic signed [REFERENCE_W-1:0]  reference;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign group_product[group] = product[(4*group+component)*SUM_W +: SUM_W];
    end

    always_comb begin
      total = '0;
      for (int group = 0; group < GROUPS; group++) begin
        total = total + TOTAL_W'(group_product[group]);
      end
    end

    assign symbol = centre_stage[5][component*SYMBOL_W +: SYMBOL_W];

    always_ff @(posedge clk) begin
      correction <= CORRECTION_W'(total >>> PRODUCT_SHIFT);
      reference  <= REFERENCE_W'(scale) * REFERENCE_W'(symbol);
    end

    // Stage 11: corrected sample and error
    logic signed [SAMPLE_W-1:0]     sample_part;
    logic signed [DIFFERENCE_W-1:0] difference;
    logic signed [SAMPLE_W-1:0]     corrected;
    logic signed [SAMPLE_W:0]       deviation;
    logic signed [ERROR_W-1:0]      error;

    assign sample_part = sample[component*SAMPLE_W +: SAMPLE_W];
    assign difference  = DIFFERENCE_W'(sample_part) - DIFFERENCE_W'(correction);

    always_comb begin
      if (!corr_en) begin
        corrected = sample_part;
      end else if (difference > SAMPLE_MAX) begin
        corrected = SAMPLE_MAX[SAMPLE_W-1:0];
      end else if (difference < SAMPLE_MIN) begin
        corrected = SAMPLE_MIN[SAMPLE_W-1:0];
      end else begin
        corrected = difference[SAMPLE_W-1:0];
      end
    end

    assign deviation = (SAMPLE_W+1)'(corrected) - (SAMPLE_W+1)'(reference);

    always_comb begin
      if (deviation > ERROR_MAX) begin
        error = ERROR_MAX[ERROR_W-1:0];
      end else if (deviation < ERROR_MIN) begin
        error = ERROR_MIN[ERROR_W-1:0];
      end else begin
        error = deviation[ERROR_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      eq_data[component*SAMPLE_W +: SAMPLE_W] <= corrected;
      err_data[component*ERROR_W +: ERROR_W]  <= error;
    end
  end

endmodule
