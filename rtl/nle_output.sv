// ============================================================================
// nle_output.sv : corrected sample output register and valid check
// ============================================================================

module nle_output
  import nle_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic [POSITIONS-1:0]             lane_valid,
  input  logic [POSITIONS*SAMPLE_BITS-1:0] lane_data,
  input  logic                             sample_valid,
  output logic                             eq_out_valid,
  output logic [POSITIONS*SAMPLE_BITS-1:0] eq_out_data,
  output logic                             event_valid_mismatch
);

  // --------------------------------------------------------------------------
  // Stage 13
  // --------------------------------------------------------------------------

  // Every slice carries the same soft-symbol valid. Lane 0 gives the output
  // valid and the mismatch check, and each lane gates its own data.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      eq_out_valid         <= 1'b0;
      event_valid_mismatch <= 1'b0;
    end else begin
      eq_out_valid         <= lane_valid[0] && sample_valid;
      event_valid_mismatch <= lane_valid[0] != sample_valid;
    end
  end

  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    logic [SAMPLE_BITS-1:0] sample;

    assign sample = lane_data[position*SAMPLE_BITS +: SAMPLE_BITS];

    // The data follows the valid into reset, so it is zero in the first
    // cycle in which the reset holds the valid low.
    always_ff @(posedge clk) begin
      eq_out_data[position*SAMPLE_BITS +: SAMPLE_BITS] <= (!core_rst && lane_valid[position] && sample_valid) ? sample : '0;
    end
  end

endmodule
