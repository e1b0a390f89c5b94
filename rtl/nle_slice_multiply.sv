// ============================================================================
// nle_slice_multiply.sv : complex coefficient multiply of one group
// ============================================================================

module nle_slice_multiply
  import nle_pkg::*;
(
  input  logic                                 clk,
  input  logic [COEF_BITS-1:0]                 coefficient,
  input  logic [2*SCALED_W-1:0]                scaled,
  output logic [2*(COEF_W+SCALED_W+1)-1:0]     product
);

  localparam int PRODUCT_W = COEF_W + SCALED_W;
  localparam int SUM_W     = PRODUCT_W + 1;

  logic signed [COEF_W-1:0]   coefficient_i;
  logic signed [COEF_W-1:0]   coefficient_q;
  logic signed [SCALED_W-1:0] scaled_i;
  logic signed [SCALED_W-1:0] scaled_q;

  assign coefficient_i = coefficient[COEF_W-1:0];
  assign coefficient_q = coefficient[2*COEF_W-1:COEF_W];
  assign scaled_i      = scaled[SCALED_W-1:0];
  assign scaled_q      = scaled[2*SCALED_W-1:SCALED_W];

  // --------------------------------------------------------------------------
  // Stage 8: partial products
  // --------------------------------------------------------------------------

  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;

  always_ff @(posedge clk) begin
    product_ii <= PRODUCT_W'(coefficient_i) * PRODUCT_W'(scaled_i);
    product_qq <= PRODUCT_W'(coefficient_q) * PRODUCT_W'(scaled_q);
    product_iq <= PRODUCT_W'(coefficient_i) * PRODUCT_W'(scaled_q);
    product_qi <= PRODUCT_W'(coefficient_q) * PRODUCT_W'(scaled_i);
  end

  // --------------------------------------------------------------------------
  // Stage 9: complex sums
  // --------------------------------------------------------------------------

  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= SUM_W'(product_ii) - SUM_W'(product_qq);
    sum_q <= SUM_W'(product_iq) + SUM_W'(product_qi);
  end

  assign product = {sum_q, sum_i};

endmodule
