// ============================================================================
// nle_lms_regressor.sv : scaled group sums of one stored window
// ============================================================================

module nle_lms_regressor
  import nle_pkg::*;
(
  input  logic                                clk,
  input  logic [BLOCK_WINDOW*SYMBOL_BITS-1:0] window,
  input  logic [1:0]                          position,
  input  logic [1:0]                          group,
  output logic [4*SCALED_W-1:0]               scaled
);

  localparam int SLOTS = max_group_size();

  localparam int XI = 0;
  localparam int XQ = 1;
  localparam int YI = 2;
  localparam int YQ = 3;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic logic signed [SYMBOL_W-1:0] part(
    input logic [SYMBOL_BITS-1:0] symbol,
    input int                     component
  );
    return symbol[component*SYMBOL_W +: SYMBOL_W];
  endfunction

  function automatic logic signed [PAIR_W-1:0] pair_product(
    input logic signed [SYMBOL_W-1:0] left,
    input logic signed [SYMBOL_W-1:0] right
  );
    return PAIR_W'(left) * PAIR_W'(right);
  endfunction

  function automatic logic signed [TRIPLE_W-1:0] triple_product(
    input logic signed [PAIR_W-1:0]   pair,
    input logic signed [SYMBOL_W-1:0] symbol
  );
    return TRIPLE_W'(pair) * TRIPLE_W'(symbol);
  endfunction

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  // Slot s of group g holds the s-th term of that group. The first symbol
  // of an empty slot is zero, so its products are zero. The terms in use
  // may leave the outer window symbols unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW*SYMBOL_BITS-1:0] position_window;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SYMBOL_BITS-1:0]        first_choice  [GROUPS][SLOTS];
  logic [SYMBOL_BITS-1:0]        second_choice [GROUPS][SLOTS];
  logic [SYMBOL_BITS-1:0]        third_choice  [GROUPS][SLOTS];

  assign position_window = window[32'(position)*SYMBOL_BITS +: WINDOW*SYMBOL_BITS];

  for (genvar choice_group = 0; choice_group < GROUPS; choice_group++) begin : g_group
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int TERM    = group_term(choice_group, slot);
      localparam bit PRESENT = slot < group_size(choice_group);
      localparam int FIRST   = WINDOW_HALF + TERM_M[TERM];
      localparam int SECOND  = WINDOW_HALF + TERM_M[TERM] + TERM_N[TERM];
      localparam int THIRD   = WINDOW_HALF + TERM_N[TERM];

      if (PRESENT) begin : g_present
        assign first_choice[choice_group][slot] = position_window[FIRST*SYMBOL_BITS +: SYMBOL_BITS];
      end else begin : g_empty
        assign first_choice[choice_group][slot] = '0;
      end

      assign second_choice[choice_group][slot] = position_window[SECOND*SYMBOL_BITS +: SYMBOL_BITS];
      assign third_choice[choice_group][slot]  = position_window[THIRD*SYMBOL_BITS +: SYMBOL_BITS];
    end
  end

  logic [SYMBOL_BITS-1:0] first  [SLOTS];
  logic [SYMBOL_BITS-1:0] second [SLOTS];
  logic [SYMBOL_BITS-1:0] third  [SLOTS];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      first[slot]  <= first_choice[group][slot];
      second[slot] <= second_choice[group][slot];
      third[slot]  <= third_choice[group][slot];
    end
  end

  // --------------------------------------------------------------------------
  // Pair products
  // --------------------------------------------------------------------------

  logic signed [PAIR_W-1:0] pair_i [SLOTS];
  logic signed [PAIR_W-1:0] pair_q [SLOTS];
  logic [SYMBOL_BITS-1:0]   third_delayed [SLOTS];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pair_i[slot] <= pair_product(part(first[slot], XI), part(second[slot], XI))
                    + pair_product(part(first[slot], XQ), part(second[slot], XQ))
                    + pair_product(part(first[slot], YI), part(second[slot], YI))
                    + pair_product(part(first[slot], YQ), part(second[slot], YQ));
      pair_q[slot] <= pair_product(part(first[slot], XQ), part(second[slot], XI))
                    - pair_product(part(first[slot], XI), part(second[slot], XQ))
                    + pair_product(part(first[slot], YQ), part(second[slot], YI))
                    - pair_product(part(first[slot], YI), part(second[slot], YQ));
      third_delayed[slot] <= third[slot];
    end
  end

  // --------------------------------------------------------------------------
  // Triple products
  // --------------------------------------------------------------------------

  logic signed [TRIPLE_W-1:0] triple [SLOTS][4];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      triple[slot][XI] <= triple_product(pair_i[slot], part(third_delayed[slot], XI))
                        - triple_product(pair_q[slot], part(third_delayed[slot], XQ));
      triple[slot][XQ] <= triple_product(pair_i[slot], part(third_delayed[slot], XQ))
                        + triple_product(pair_q[slot], part(third_delayed[slot], XI));
      triple[slot][YI] <= triple_product(pair_i[slot], part(third_delayed[slot], YI))
                        - triple_product(pair_q[slot], part(third_delayed[slot], YQ));
      triple[slot][YQ] <= triple_product(pair_i[slot], part(third_delayed[slot], YQ))
                        + triple_product(pair_q[slot], part(third_delayed[slot], YI));
    end
  end

  // --------------------------------------------------------------------------
  // Scaled group sums
  // --------------------------------------------------------------------------

  logic signed [GROUP_SUM_W-1:0] group_sum [4];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      group_sum[component] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        group_sum[component] = group_sum[component] + GROUP_SUM_W'(triple[slot][component]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int component = 0; component < 4; component++) begin
      scaled[component*SCALED_W +: SCALED_W] <= SCALED_W'(group_sum[component] >>> GROUP_SHIFT);
    end
  end

endmodule
