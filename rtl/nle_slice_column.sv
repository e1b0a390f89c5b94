// ============================================================================
// nle_slice_column.sv : products and group sum of one coefficient group
// ============================================================================

module nle_slice_column
  import nle_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                          clk,
  // Each column reads only the symbols of its own terms
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WINDOW*SYMBOL_BITS-1:0] win_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*SCALED_W-1:0]         scaled
);

  localparam int XI = 0;
  localparam int XQ = 1;
  localparam int YI = 2;
  localparam int YQ = 3;

  // --------------------------------------------------------------------------
  // Symbols of this group
  // --------------------------------------------------------------------------

  // Window positions of the pair factors (m and m + n) or of the third
  // factor (n) of the terms of a group
  function automatic logic [WINDOW-1:0] used_positions(input int group, input bit third);
    logic [WINDOW-1:0] used;
    used = '0;
    for (int term = 0; term < NLE_TERMS; term++) begin
      if (TERM_GROUP[term] == group) begin
        if (third) begin
          used[WINDOW_HALF + TERM_N[term]] = 1'b1;
        end else begin
          used[WINDOW_HALF + TERM_M[term]]                = 1'b1;
          used[WINDOW_HALF + TERM_M[term] + TERM_N[term]] = 1'b1;
        end
      end
    end
    return used;
  endfunction

  // Used positions below a window position
  function automatic int used_below(input logic [WINDOW-1:0] used, input int position);
    int count;
    count = 0;
    for (int below = 0; below < position; below++) begin
      if (used[below]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int used_position(input logic [WINDOW-1:0] used, input int index);
    int found;
    found = 0;
    for (int position = 0; position < WINDOW; position++) begin
      if (used[position]) begin
        if (found == index) begin
          return position;
        end
        found++;
      end
    end
    return 0;
  endfunction

  // Terms of a group with a given n, and the index-th of them
  function automatic int shared_count(input int group, input int n);
    int count;
    count = 0;
    for (int term = 0; term < NLE_TERMS; term++) begin
      if (TERM_GROUP[term] == group && TERM_N[term] == n) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int shared_term(input int group, input int n, input int index);
    int found;
    found = 0;
    for (int term = 0; term < NLE_TERMS; term++) begin
      if (TERM_GROUP[term] == group && TERM_N[term] == n) begin
        if (found == index) begin
          return term;
        end
        found++;
      end
    end
    return 0;
  endfunction

  localparam logic [WINDOW-1:0] THIRD_USED = used_positions(GROUP, 1'b1);
  localparam logic [WINDOW-1:0] USED       = used_positions(GROUP, 1'b0) | THIRD_USED;
  localparam int                COPIES     = used_below(USED, WINDOW);
  localparam int                SHARED     = used_below(THIRD_USED, WINDOW);

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  // One term's pair product has a real part in -224 to 256 and an imaginary
  // part in -240 to 240, and each of its triple products lies in -2,048 to
  // 2,032. A sum over the c terms of one n stays within c times these ranges.
  // The largest case, six terms with n = 0 in group 0 at 22 terms, needs 12
  // bits for the sum and 15 for its triple products.
  localparam int PAIR_LOW    = -224;
  localparam int PAIR_HIGH   = 256;
  localparam int TRIPLE_LOW  = -2048;
  localparam int TRIPLE_HIGH = 2032;

  function automatic int signed_width(input int low, input int high);
    int width;
    width = 1;
    while (low < -(2**(width-1)) || high > 2**(width-1) - 1) begin
      width++;
    end
    return width;
  endfunction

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

  // --------------------------------------------------------------------------
  // Stage 4: window copy
  // --------------------------------------------------------------------------

  // Every column registers its own copy of the symbols it reads, to keep the
  // fanout of a window bit low. Synthesis must not merge the copies.
  logic [SYMBOL_BITS-1:0] window_copy [COPIES];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    localparam int POSITION = used_position(USED, copy);

    always_ff @(posedge clk) begin
      window_copy[copy] <= win_data[POSITION*SYMBOL_BITS +: SYMBOL_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Stages 5 and 6, one sum for each n of the group
  // --------------------------------------------------------------------------

  logic signed [GROUP_SUM_W-1:0] triple [SHARED][4];

  for (genvar index = 0; index < SHARED; index++) begin : g_shared
    localparam int POSITION  = used_position(THIRD_USED, index);
    localparam int N         = POSITION - WINDOW_HALF;
    localparam int COUNT     = shared_count(GROUP, N);
    localparam int SUM_W     = signed_width(COUNT * PAIR_LOW, COUNT * PAIR_HIGH);
    localparam int PRODUCT_W = signed_width(COUNT * TRIPLE_LOW, COUNT * TRIPLE_HIGH);

    // Stage 5: third factor
    logic [SYMBOL_BITS-1:0] third;

    always_ff @(posedge clk) begin
      third <= window_copy[used_below(USED, POSITION)];
    end

    // Terms with n = 0 have real pair products, so they need half the
    // multipliers.
    if (N == 0) begin : g_real
      // Stage 5: pair products
      logic signed [PAIR_W-1:0] pair_i [COUNT];

      for (genvar member = 0; member < COUNT; member++) begin : g_member
        localparam int TERM = shared_term(GROUP, N, member);

        logic [SYMBOL_BITS-1:0] first;

        assign first = window_copy[used_below(USED, WINDOW_HALF + TERM_M[TERM])];

        assign pair_i[member] = pair_product(part(first, XI), part(first, XI))
                              + pair_product(part(first, XQ), part(first, XQ))
                              + pair_product(part(first, YI), part(first, YI))
                              + pair_product(part(first, YQ), part(first, YQ));
      end

      logic signed [SUM_W-1:0] sum_i;

      always_ff @(posedge clk) begin
        logic signed [SUM_W-1:0] total_i;
        total_i = '0;
        for (int member = 0; member < COUNT; member++) begin
          total_i = total_i + SUM_W'(pair_i[member]);
        end
        sum_i <= total_i;
      end

      // Stage 6: triple products
      logic signed [PRODUCT_W-1:0] product [4];

      always_ff @(posedge clk) begin
        for (int component = 0; component < 4; component++) begin
          product[component] <= PRODUCT_W'(sum_i) * PRODUCT_W'(part(third, component));
        end
      end

      for (genvar component = 0; component < 4; component++) begin : g_component
        assign triple[index][component] = GROUP_SUM_W'(product[component]);
      end
    end else begin : g_complex
      // Stage 5: pair products
      logic signed [PAIR_W-1:0] pair_i [COUNT];
      logic signed [PAIR_W-1:0] pair_q [COUNT];

      for (genvar member = 0; member < COUNT; member++) begin : g_member
        localparam int TERM = shared_term(GROUP, N, member);

        logic [SYMBOL_BITS-1:0] first;
        logic [SYMBOL_BITS-1:0] second;

        assign first  = window_copy[used_below(USED, WINDOW_HALF + TERM_M[TERM])];
        assign second = window_copy[used_below(USED, WINDOW_HALF + TERM_M[TERM] + N)];

        assign pair_i[member] = pair_product(part(first, XI), part(second, XI))
                              + pair_product(part(first, XQ), part(second, XQ))
                              + pair_product(part(first, YI), part(second, YI))
                              + pair_product(part(first, YQ), part(second, YQ));
        assign pair_q[member] = pair_product(part(first, XQ), part(second, XI))
                              - pair_product(part(first, XI), part(second, XQ))
                              + pair_product(part(first, YQ), part(second, YI))
                              - pair_product(part(first, YI), part(second, YQ));
      end

      logic signed [SUM_W-1:0] sum_i;
      logic signed [SUM_W-1:0] sum_q;

      always_ff @(posedge clk) begin
        logic signed [SUM_W-1:0] total_i;
        logic signed [SUM_W-1:0] total_q;
        total_i = '0;
        total_q = '0;
        for (int member = 0; member < COUNT; member++) begin
          total_i = total_i + SUM_W'(pair_i[member]);
          total_q = total_q + SUM_W'(pair_q[member]);
        end
        sum_i <= total_i;
        sum_q <= total_q;
      end

      // Stage 6: triple products
      logic signed [PRODUCT_W-1:0] product [4];

      always_ff @(posedge clk) begin
        product[XI] <= PRODUCT_W'(sum_i) * PRODUCT_W'(part(third, XI))
                     - PRODUCT_W'(sum_q) * PRODUCT_W'(part(third, XQ));
        product[XQ] <= PRODUCT_W'(sum_i) * PRODUCT_W'(part(third, XQ))
                     + PRODUCT_W'(sum_q) * PRODUCT_W'(part(third, XI));
        product[YI] <= PRODUCT_W'(sum_i) * PRODUCT_W'(part(third, YI))
                     - PRODUCT_W'(sum_q) * PRODUCT_W'(part(third, YQ));
        product[YQ] <= PRODUCT_W'(sum_i) * PRODUCT_W'(part(third, YQ))
                     + PRODUCT_W'(sum_q) * PRODUCT_W'(part(third, YI));
      end

      for (genvar component = 0; component < 4; component++) begin : g_component
        assign triple[index][component] = GROUP_SUM_W'(product[component]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: scaled group sums
  // --------------------------------------------------------------------------

  logic signed [GROUP_SUM_W-1:0] group_sum [4];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      group_sum[component] = '0;
      for (int index = 0; index < SHARED; index++) begin
        group_sum[component] = group_sum[component] + triple[index][component];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int component = 0; component < 4; component++) begin
      scaled[component*SCALED_W +: SCALED_W] <= SCALED_W'(group_sum[component] >>> GROUP_SHIFT);
    end
  end

endmodule
