// ============================================================================
// nle_pkg.sv : sizes, formats and kernel term table
// ============================================================================

package nle_pkg;

  // --------------------------------------------------------------------------
  // Kernel size
  // --------------------------------------------------------------------------

  localparam int NLE_TERMS     = 12;
  localparam int MAX_TERMS     = 22;
  localparam int GROUPS        = 4;
  localparam int WINDOW_HALF   = 3;
  localparam int WINDOW        = 2 * WINDOW_HALF + 1;
  localparam int BLOCK_WINDOW  = 10;
  localparam int POSITIONS     = 4;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  localparam int SYMBOL_W      = 4;
  localparam int SAMPLE_W      = 8;
  localparam int PAIR_W        = 10;
  localparam int TRIPLE_W      = 12;
  localparam int GROUP_SUM_W   = 15;
  localparam int GROUP_SHIFT   = 5;
  localparam int SCALED_W      = 10;
  localparam int COEF_W        = 16;
  localparam int PRODUCT_SHIFT = 12;
  localparam int CORRECTION_W  = 17;
  localparam int ERROR_W       = 7;
  localparam int UPDATE_W      = 18;
  localparam int DELAY_MAX     = 240;

  localparam int SYMBOL_BITS   = 4 * SYMBOL_W;
  localparam int SAMPLE_BITS   = 4 * SAMPLE_W;
  localparam int ERROR_BITS    = 4 * ERROR_W;
  localparam int COEF_BITS     = 2 * COEF_W;

  // --------------------------------------------------------------------------
  // Kernel term table
  // --------------------------------------------------------------------------

  // Offsets m and n of each term, and its coefficient group. The pair product
  // uses offsets m and m + n, the triple product offset n.
  localparam int TERM_M [MAX_TERMS] = '{
     0,  1, -1,  0,  0,  1, -1,  1, -2,  1, -1,
     2, -2,  0,  0, -1,  2,  1,  2, -1, -2,  3
  };

  localparam int TERM_N [MAX_TERMS] = '{
     0,  0,  0,  1, -1, -1,  1, -2,  1,  1, -1,
     0,  0,  2, -2,  2, -1,  2,  1, -2, -1,  0
  };

  localparam int TERM_GROUP [MAX_TERMS] = '{
     0,  0,  0,  1,  1,  2,  2,  3,  3,  2,  2,
     0,  0,  1,  1,  3,  3,  3,  3,  3,  3,  0
  };

  // Number of terms of a group among the first NLE_TERMS
  function automatic int group_size(input int group);
    int count;
    count = 0;
    for (int term = 0; term < NLE_TERMS; term++) begin
      if (TERM_GROUP[term] == group) begin
        count++;
      end
    end
    return count;
  endfunction

  // Term index of the slot-th member of a group
  function automatic int group_term(input int group, input int slot);
    int found;
    found = 0;
    for (int term = 0; term < NLE_TERMS; term++) begin
      if (TERM_GROUP[term] == group) begin
        if (found == slot) begin
          return term;
        end
        found++;
      end
    end
    return 0;
  endfunction

  function automatic int max_group_size();
    int largest;
    largest = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_size(group) > largest) begin
        largest = group_size(group);
      end
    end
    return largest;
  endfunction

endpackage
