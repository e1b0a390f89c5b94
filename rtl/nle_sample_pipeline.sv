// ============================================================================
// nle_sample_pipeline.sv : sample input stages and sample valid delay
// ============================================================================

module nle_sample_pipeline
  import nle_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic                             smp_in_valid,
  input  logic [POSITIONS*SAMPLE_BITS-1:0] smp_in_data,
  input  logic [7:0]                       ctl_delay,
  output logic [POSITIONS*SAMPLE_BITS-1:0] sample_data,
  output logic                             valid_tap,
  output logic                             valid_out
);

  localparam int BUS_BITS = POSITIONS * SAMPLE_BITS;

  // The tap register (stage 11) must be DELAY + 10 cycles behind the input
  // register. The line adds one cycle per place and each of the two tap
  // stages one more, so DELAY = 0 is taken from place 7.
  localparam int TAP_AGE     = 10;
  localparam int FIRST_TAP   = TAP_AGE - 3;
  localparam int LINE_LENGTH = FIRST_TAP + DELAY_MAX + 1;
  localparam int TAP_SPAN    = 16;
  localparam int TAP_GROUPS  = (DELAY_MAX + TAP_SPAN) / TAP_SPAN;

  // --------------------------------------------------------------------------
  // Samples, stages 1 and 2
  // --------------------------------------------------------------------------

  logic [BUS_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    input_data  <= smp_in_data;
    sample_data <= input_data;
  end

  // --------------------------------------------------------------------------
  // Valid delay line
  // --------------------------------------------------------------------------

  logic                   input_valid;
  logic [LINE_LENGTH-1:0] line;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      input_valid <= 1'b0;
      line        <= '0;
    end else begin
      input_valid <= smp_in_valid;
      line        <= {line[LINE_LENGTH-2:0], input_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Tap selection, two stages
  // --------------------------------------------------------------------------

  logic [TAP_GROUPS*TAP_SPAN-1:0] candidates;
  logic [TAP_GROUPS-1:0]          group_tap;

  assign candidates = (TAP_GROUPS*TAP_SPAN)'(line[LINE_LENGTH-1:FIRST_TAP]);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      group_tap <= '0;
      valid_tap <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      for (int group = 0; group < TAP_GROUPS; group++) begin
        group_tap[group] <= candidates[group*TAP_SPAN + 32'(ctl_delay[3:0])];
      end
      valid_tap <= group_tap[ctl_delay[7:4]];
      valid_out <= valid_tap;
    end
  end

endmodule
