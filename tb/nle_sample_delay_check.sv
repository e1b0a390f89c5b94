// ============================================================================
// nle_sample_delay_check.sv : sample memory read distance checks
// ============================================================================

module nle_sample_delay_check (
  input logic       clk,
  input logic       rst,
  input logic [7:0] delay,
  input logic       memory_write,
  input logic [6:0] memory_address
);

  // Each word must be read 2 * floor(L / 2) + 3 cycles after its write. The
  // fine alignment adds four cycles for an even L and five for an odd one,
  // so every sample leaves L + 7 cycles after it entered.
  localparam int WORDS = 128;

  // The reset registers keep their power-up state for the first three
  // cycles, before the reset reaches them.
  localparam int RESET_REACHED = 3;

  longint     cycle = 0;
  longint     first_write;
  longint     written [WORDS];
  longint     distance;
  logic [7:0] delay_before;
  logic       reset_seen = 1'b0;

  function automatic string age(logic [6:0] word);
    if (written[word] < 0) begin
      return "without a write since the reset";
    end
    return $sformatf("%0d cycles after its write", cycle - written[word]);
  endfunction

  // Sampled at the falling edge, so that registers on clk are settled
  always @(negedge clk) begin
    if (rst === 1'b1 && cycle >= RESET_REACHED) begin
      reset_seen  = 1'b1;
      first_write = -1;
      foreach (written[word]) begin
        written[word] = -1;
      end
    end else if (reset_seen && memory_write) begin
      written[memory_address] = cycle;
      if (first_write < 0) begin
        first_write = cycle;
      end
    end else if (reset_seen) begin

      // The read address was formed in the cycle before, from the delay of
      // that cycle.
      distance = 2 * longint'(delay_before >> 1) + 3;

      if (first_write >= 0 && cycle - distance >= first_write) begin
        read_distance: assert (written[memory_address] == cycle - distance)
          else $error("read_distance: word %0d read %s, L = %0d needs %0d cycles",
                      memory_address, age(memory_address), delay_before, distance);
      end else begin
        early_read_stale: assert (written[memory_address] < 0)
          else $error("early_read_stale: word %0d read %s, within %0d cycles of the reset",
                      memory_address, age(memory_address), distance);
      end
    end

    delay_before = delay;
    cycle++;
  end

endmodule

bind nle_sample_delay nle_sample_delay_check u_delay_check (.*);
