// ============================================================================
// nle_slice_coefficient.sv : coefficient shadow registers and multiplies
// ============================================================================

module nle_slice_coefficient
  import nle_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    coef_valid,
  input  logic [1:0]                              coef_group,
  input  logic [1:0]                              coef_wen,
  input  logic [2*COEF_BITS-1:0]                  coef_data,
  input  logic [GROUPS*4*SCALED_W-1:0]            scaled,
  output logic [GROUPS*4*(COEF_W+SCALED_W+1)-1:0] product
);

  localparam int SUM_W = COEF_W + SCALED_W + 1;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization

      // ----------------------------------------------------------------------
      // Shadow register
      // ----------------------------------------------------------------------

      // The gate is open during reset, so a reset clears the shadow.
      logic                 write;
      logic                 gated_clk;
      logic [COEF_BITS-1:0] shadow;

      assign write = coef_valid && coef_group == 2'(group) && coef_wen[polarization];

      nle_clock_gate u_gate (
        .clk         (clk),
        .enable      (write || rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          shadow <= '0;
        end else begin
          shadow <= coef_data[polarization*COEF_BITS +: COEF_BITS];
        end
      end

      // ----------------------------------------------------------------------
      // Stages 8 and 9: complex multiply
      // ----------------------------------------------------------------------

      nle_slice_multiply u_multiply (
        .clk         (clk),
        .coefficient (shadow),
        .scaled      (scaled[(4*group+2*polarization)*SCALED_W +: 2*SCALED_W]),
        .product     (product[(4*group+2*polarization)*SUM_W +: 2*SUM_W])
      );
    end
  end

endmodule
