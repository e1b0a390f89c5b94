// ============================================================================
// nle_lms_check.sv : LMS engine clock gate and idle state checks
// ============================================================================

module nle_lms_check #(
  parameter int STAGES = 7
) (
  input logic              clk,
  input logic              gated_clk,
  input logic              core_rst,
  input logic              scan_en,
  input logic              start,
  input logic              busy,
  input logic              update_valid,
  input logic              running,
  input logic [5:0]        address,
  input logic [1:0]        group,
  input logic [1:0]        position,
  input logic [STAGES:1]   stage_valid,
  input logic [1:0]        stage_group [STAGES:1]
);

  // Edges of the gated clock are counted, and everything else is sampled at
  // the falling edge of clk. Registers on the gated clock and on clk are then
  // read alike in every simulator.
  int unsigned gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // --------------------------------------------------------------------------
  // Gate, idle state and update operands
  // --------------------------------------------------------------------------

  // The reset registers keep their power-up state for the first three
  // cycles, before the reset reaches them.
  localparam int RESET_REACHED = 3;

  int unsigned       cycle = 0;
  int unsigned       edges_seen;
  logic              reset_seen = 1'b0;
  logic              idle;
  logic              gated;
  logic [STAGES-1:0] clocked;
  logic              at_start;

  always @(negedge clk) begin
    gated   = gated_edges != edges_seen;
    clocked = {clocked[STAGES-2:0], gated};

    // The engine neither starts, runs nor sits in reset in the cycle before
    // the edge just passed.
    if (reset_seen && idle) begin
      gate_closed_when_idle: assert (!gated)
        else $error("gate_closed_when_idle: gated clock edge while the LMS engine is idle");
    end

    // Every stage of an update is clocked in the update's own pass, so no
    // register that an idle edge could have changed is read.
    if (reset_seen && !core_rst && update_valid) begin
      update_in_own_pass: assert (&clocked)
        else $error("update_in_own_pass: update of group %0d after gated edges %b", stage_group[STAGES], clocked);
    end

    // The place in a buffer is back at its start value whenever the engine
    // stops, and the engine's next state from there is the same value.
    if (reset_seen && !core_rst && !busy) begin
      at_start = !running && address == '0 && group == '0 && position == '0 && stage_valid == '0;
      for (int stage = 1; stage <= STAGES; stage++) begin
        at_start &= stage_group[stage] == '0;
      end
      stopped_at_start: assert (at_start)
        else $error("stopped_at_start: LMS engine stopped at address %0d group %0d position %0d stages %b",
                    address, group, position, stage_valid);
    end

    edges_seen = gated_edges;
    idle       = !start && !busy && !core_rst && !scan_en;
    if (core_rst === 1'b1 && cycle >= RESET_REACHED) begin
      reset_seen = 1'b1;
    end
    cycle++;
  end

endmodule

bind nle_lms nle_lms_check #(
  .STAGES (STAGES)
) u_lms_check (.*);
