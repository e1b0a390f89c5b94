// ============================================================================
// nle_slice_output_check.sv : slice output valid checks during reset
// ============================================================================

module nle_slice_output_check (
  input logic       clk,
  input logic       rst,
  input logic       win_valid,
  input logic [7:0] valid_stage
);

  // The shortest legal reset, 20 ns, holds rst for more than 20 cycles of
  // the 975.6 ps clock.
  localparam int MINIMUM_RESET = 20;

  // The reset registers keep their power-up state for the first three
  // cycles, before the reset reaches them.
  localparam int RESET_REACHED = 3;

  int cycle = 0;
  int held  = 0;

  // Sampled at the falling edge, so that registers on clk are settled
  always @(negedge clk) begin
    if (cycle < RESET_REACHED) begin
      held = 0;
    end else if (rst === 1'b1) begin
      held++;

      window_low_in_reset: assert (win_valid === 1'b0)
        else $error("window_low_in_reset: win_valid high in cycle %0d of the slice reset", held);

      if (held >= MINIMUM_RESET) begin
        valid_clear_in_reset: assert (valid_stage === '0)
          else $error("valid_clear_in_reset: output valid stages %b after %0d cycles of the slice reset",
                      valid_stage, held);
      end
    end else begin
      if (held > 0) begin
        reset_length: assert (held >= MINIMUM_RESET)
          else $error("reset_length: slice reset held for %0d cycles", held);
      end
      held = 0;
    end
    cycle++;
  end

endmodule

bind nle_slice_output nle_slice_output_check u_output_check (.*);
