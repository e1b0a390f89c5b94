// ============================================================================
// nle_model.sv : reference model of the equalizer block
// ============================================================================

package nle_model;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int TERMS_MAX   = 22;
  localparam int TERMS       = nle_pkg::NLE_TERMS;
  localparam int GROUPS      = 4;
  localparam int POSITIONS   = 4;
  localparam int COEFFICIENT_COUNT = 8;
  localparam int BUFFER_SIZE = 64;
  localparam int HISTORY     = 1024;
  localparam int DELAY_MAX   = 240;
  localparam int OUTPUT_LATENCY = 13;

  // ==========================================================================
  // Kernel term table
  // ==========================================================================

  localparam int TERM_M [TERMS_MAX] = '{
     0,  1, -1,  0,  0,  1, -1,  1, -2,  1, -1,
     2, -2,  0,  0, -1,  2,  1,  2, -1, -2,  3
  };

  localparam int TERM_N [TERMS_MAX] = '{
     0,  0,  0,  1, -1, -1,  1, -2,  1,  1, -1,
     0,  0,  2, -2,  2, -1,  2,  1, -2, -1,  0
  };

  localparam int TERM_GROUP [TERMS_MAX] = '{
     0,  0,  0,  1,  1,  2,  2,  3,  3,  2,  2,
     0,  0,  1,  1,  3,  3,  3,  3,  3,  3,  0
  };

  // ==========================================================================
  // Complex arithmetic
  // ==========================================================================

  // Every quantity of the block fits 32 bits, the correction sum included
  typedef struct packed {
    int re;
    int im;
  } complex_t;

  // Group sums and coefficients are indexed 2g + P (P = 0 for X, 1 for Y)
  typedef complex_t [COEFFICIENT_COUNT-1:0] group_sums_t;
  typedef complex_t [COEFFICIENT_COUNT-1:0] coefficients_t;

  function automatic complex_t make_complex(longint re, longint im);
    complex_t value;
    value.re = int'(re);
    value.im = int'(im);
    return value;
  endfunction

  function automatic complex_t add(complex_t a, complex_t b);
    return make_complex(a.re + b.re, a.im + b.im);
  endfunction

  function automatic complex_t multiply(complex_t a, complex_t b);
    return make_complex(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
  endfunction

  // a * conj(b)
  function automatic complex_t multiply_conjugate(complex_t a, complex_t b);
    return make_complex(a.re * b.re + a.im * b.im, a.im * b.re - a.re * b.im);
  endfunction

  function automatic longint floor_shift(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic complex_t floor_shift_complex(complex_t value, int shift);
    return make_complex(value.re >>> shift, value.im >>> shift);
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic complex_t saturate_complex(complex_t value, int width);
    return make_complex(saturate(value.re, width), saturate(value.im, width));
  endfunction

  function automatic bit fits(longint value, int width);
    return saturate(value, width) == value;
  endfunction

  // Round value / 2^shift to nearest, ties to even
  function automatic longint round_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) return value;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = longint'(1) <<< (shift - 1);
    if (remainder > half) return quotient + 1;
    if (remainder < half) return quotient;
    return quotient[0] ? quotient + 1 : quotient;
  endfunction

  // Round value / 2^shift to nearest, ties up; used only to show the drift
  function automatic longint round_half_up(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // ==========================================================================
  // Word formats
  // ==========================================================================

  function automatic complex_t symbol(logic [15:0] word, int polarization);
    logic [3:0] re;
    logic [3:0] im;
    re = word[8*polarization +: 4];
    im = word[8*polarization + 4 +: 4];
    return make_complex(longint'($signed(re)), longint'($signed(im)));
  endfunction

  function automatic complex_t sample(logic [31:0] word, int polarization);
    logic [7:0] re;
    logic [7:0] im;
    re = word[16*polarization +: 8];
    im = word[16*polarization + 8 +: 8];
    return make_complex(longint'($signed(re)), longint'($signed(im)));
  endfunction

  function automatic logic [31:0] sample_word(complex_t x, complex_t y);
    logic [31:0] word;
    word[7:0]   = x.re[7:0];
    word[15:8]  = x.im[7:0];
    word[23:16] = y.re[7:0];
    word[31:24] = y.im[7:0];
    return word;
  endfunction

  function automatic logic [15:0] symbol_word(complex_t x, complex_t y);
    logic [15:0] word;
    word[3:0]   = x.re[3:0];
    word[7:4]   = x.im[3:0];
    word[11:8]  = y.re[3:0];
    word[15:12] = y.im[3:0];
    return word;
  endfunction

  // Coefficient register: I in bits 15:0, Q in bits 31:16
  function automatic complex_t coefficient(logic [31:0] word);
    logic [15:0] re;
    logic [15:0] im;
    re = word[15:0];
    im = word[31:16];
    return make_complex(longint'($signed(re)), longint'($signed(im)));
  endfunction

  function automatic logic [31:0] coefficient_word(complex_t value);
    return {value.im[15:0], value.re[15:0]};
  endfunction

  // Seven-symbol window of one position from the ten-symbol block window
  function automatic logic [111:0] position_window(logic [159:0] block, int position);
    return block[16*position +: 112];
  endfunction

  // ==========================================================================
  // Arithmetic of one position
  // ==========================================================================

  // The larger functions below stay out of line, so that the compiled bench
  // does not copy them into every call.

  // Scaled group sums R' of a window, positions p-3 to p+3
  function automatic group_sums_t scaled_sums(logic [111:0] window);
    /*verilator no_inline_task*/
    complex_t    symbols [2][7];
    complex_t    pair;
    complex_t    triple;
    group_sums_t sums;
    int          m;
    int          n;
    int          index;

    for (int offset = 0; offset < 7; offset++) begin
      symbols[0][offset] = symbol(window[16*offset +: 16], 0);
      symbols[1][offset] = symbol(window[16*offset +: 16], 1);
    end

    sums = '0;
    for (int term = 0; term < TERMS; term++) begin
      m     = TERM_M[term] + 3;
      n     = TERM_N[term] + 3;
      pair  = add(multiply_conjugate(symbols[0][m], symbols[0][m + n - 3]),
                  multiply_conjugate(symbols[1][m], symbols[1][m + n - 3]));
      if (!fits(pair.re, 10) || !fits(pair.im, 10))
        $error("model: pair product of term %0d exceeds 10 bits", term);
      for (int polarization = 0; polarization < 2; polarization++) begin
        triple = multiply(pair, symbols[polarization][n]);
        if (!fits(triple.re, 12) || !fits(triple.im, 12))
          $error("model: triple product of term %0d exceeds 12 bits", term);
        index = 2 * TERM_GROUP[term] + polarization;
        sums[index] = add(sums[index], triple);
      end
    end

    for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
      if (!fits(sums[index].re, 15) || !fits(sums[index].im, 15))
        $error("model: group sum %0d exceeds 15 bits", index);
      sums[index] = floor_shift_complex(sums[index], 5);
      if (!fits(sums[index].re, 10) || !fits(sums[index].im, 10))
        $error("model: scaled group sum %0d exceeds 10 bits", index);
    end
    return sums;
  endfunction

  // Correction D of one polarization
  function automatic complex_t correction(coefficients_t coefficients, group_sums_t scaled,
                                          int polarization);
    /*verilator no_inline_task*/
    complex_t total;
    total = make_complex(0, 0);
    for (int group = 0; group < GROUPS; group++) begin
      total = add(total, multiply(coefficients[2*group + polarization],
                                  scaled[2*group + polarization]));
    end
    total = floor_shift_complex(total, 12);
    if (!fits(total.re, 17) || !fits(total.im, 17))
      $error("model: correction exceeds 17 bits");
    return total;
  endfunction

  // Corrected sample z of one position, both polarizations
  function automatic logic [31:0] corrected(logic [31:0] sample_in, coefficients_t coefficients,
                                            group_sums_t scaled, bit correction_enable);
    /*verilator no_inline_task*/
    complex_t z [2];
    if (!correction_enable) return sample_in;
    for (int polarization = 0; polarization < 2; polarization++) begin
      z[polarization] = saturate_complex(
          add(sample(sample_in, polarization),
              make_complex(-correction(coefficients, scaled, polarization).re,
                           -correction(coefficients, scaled, polarization).im)), 8);
    end
    return sample_word(z[0], z[1]);
  endfunction

  // Error e of one polarization
  function automatic complex_t error(logic [31:0] corrected_word, logic [15:0] own_symbol,
                                     int scale, int polarization);
    /*verilator no_inline_task*/
    complex_t z;
    complex_t d;
    z = sample(corrected_word, polarization);
    d = symbol(own_symbol, polarization);
    return saturate_complex(make_complex(z.re - scale * d.re, z.im - scale * d.im), 7);
  endfunction

  // Rounded LMS step rne(e * conj(R') / 2^s)
  function automatic complex_t lms_step(complex_t error_value, complex_t scaled, int shift);
    /*verilator no_inline_task*/
    complex_t delta;
    delta = multiply_conjugate(error_value, scaled);
    if (!fits(delta.re, 18) || !fits(delta.im, 18))
      $error("model: LMS product exceeds 18 bits");
    return make_complex(round_even(delta.re, shift), round_even(delta.im, shift));
  endfunction

  function automatic complex_t lms_apply(complex_t value, complex_t step);
    return saturate_complex(add(value, step), 16);
  endfunction

  // ==========================================================================
  // Block model
  // ==========================================================================

  typedef enum int {
    STICKY_OVL_N_LOST     = 0,
    STICKY_OVL_S_LOST     = 1,
    STICKY_VALID_MISMATCH = 2
  } sticky_t;

  typedef struct {
    int     index;
    longint cycle;
  } event_t;

  // What the model knows of one coefficient in the store
  typedef enum int {
    COEF_KNOWN,           // value holds it
    COEF_ADAPTING,        // one of trace, in order, while the engine may run
    COEF_WRITTEN,         // a write met the engine; any written-value suffix
    COEF_CHOICES,         // one of choices
    COEF_UNKNOWN
  } coefficient_state_t;

  class nle_reference;

    // ------------------------------------------------------------------------
    // Settings in use
    // ------------------------------------------------------------------------

    bit corr_en;
    bit lms_en;
    int align_n;
    int align_s;
    int delay;
    int err_scale;
    int step;
    int decimation;

    // ------------------------------------------------------------------------
    // Inputs taken, by edge
    // ------------------------------------------------------------------------

    bit           sym_valid   [HISTORY];
    logic [63:0]  sym_data    [HISTORY];
    bit           smp_valid   [HISTORY];
    logic [127:0] smp_data    [HISTORY];
    bit           north_valid [HISTORY];
    logic [47:0]  north_data  [HISTORY];
    bit           south_valid [HISTORY];
    logic [47:0]  south_data  [HISTORY];
    longint       last_edge;

    // ------------------------------------------------------------------------
    // Outputs due, by output edge
    // ------------------------------------------------------------------------

    bit           due_valid  [HISTORY];
    logic [127:0] due_sample [HISTORY];
    logic [159:0] due_window [HISTORY];
    longint       due_edge   [HISTORY];

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    coefficients_t      coef;
    coefficient_state_t coef_state   [COEFFICIENT_COUNT];
    complex_t           trace        [COEFFICIENT_COUNT][BUFFER_SIZE + 1];
    int                 trace_index  [COEFFICIENT_COUNT];
    complex_t           steps        [COEFFICIENT_COUNT][BUFFER_SIZE];
    complex_t           products     [COEFFICIENT_COUNT][BUFFER_SIZE];
    complex_t           written      [COEFFICIENT_COUNT];
    complex_t           choices      [COEFFICIENT_COUNT][$];
    bit                 engine_running;

    // ------------------------------------------------------------------------
    // Snapshot capture
    // ------------------------------------------------------------------------

    int           gap;
    longint       busy_until;
    int           fill;
    bit           pending;
    longint       pending_edge;
    int           pending_address;
    logic [159:0] pending_window;
    logic [159:0] buffer_window [BUFFER_SIZE];
    complex_t     buffer_error  [BUFFER_SIZE][2];
    longint       accept_edges [$];

    // ------------------------------------------------------------------------
    // Sticky events
    // ------------------------------------------------------------------------

    event_t       sticky_events [$];

    // ------------------------------------------------------------------------
    // Saturations seen: z, e and the coefficient add, high and low
    // ------------------------------------------------------------------------

    int           saturations [6];

    function new();
      foreach (saturations[index]) saturations[index] = 0;
      core_reset();
      config_reset();
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // Configuration registers to their reset values
    function void config_reset();
      corr_en    = 0;
      align_n    = 1;
      align_s    = 1;
      delay      = 0;
      err_scale  = 0;
      step       = 16;
      decimation = 1;
      set_lms_enable(0);
    endfunction

    // Everything of the core but the configuration registers
    function void core_reset();
      for (int index = 0; index < HISTORY; index++) begin
        sym_valid[index]   = 0;
        smp_valid[index]   = 0;
        north_valid[index] = 0;
        south_valid[index] = 0;
        due_valid[index]   = 0;
        due_edge[index]    = -1;
      end
      coef = '0;
      for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
        coef_state[index] = COEF_KNOWN;
        choices[index].delete();
      end
      engine_running = 0;
      gap        = 0;
      busy_until = -1000;
      fill       = 0;
      pending    = 0;
      accept_edges.delete();
      sticky_events.delete();
    endfunction

    // ========================================================================
    // Settings
    // ========================================================================

    function void set_lms_enable(bit enable);
      if (!enable) begin
        fill    = 0;
        gap     = 0;
        pending = 0;
      end
      lms_en = enable;
    endfunction

    function int effective_align(int setting);
      return (setting > 2) ? 2 : setting;
    endfunction

    // ========================================================================
    // Inputs
    // ========================================================================

    function void record_inputs(longint cycle, bit taken,
                                bit s_valid, logic [63:0] s_data,
                                bit x_valid, logic [127:0] x_data,
                                bit n_valid, logic [47:0] n_data,
                                bit o_valid, logic [47:0] o_data);
      int index;
      index = int'(cycle % HISTORY);
      sym_valid[index]   = taken && s_valid;
      sym_data[index]    = s_data;
      smp_valid[index]   = taken && x_valid;
      smp_data[index]    = x_data;
      north_valid[index] = taken && n_valid;
      north_data[index]  = n_data;
      south_valid[index] = taken && o_valid;
      south_data[index]  = o_data;
      last_edge          = cycle;
    endfunction

    function bit sym_valid_at(longint cycle);
      if (cycle < 0 || cycle > last_edge || cycle <= last_edge - HISTORY) return 0;
      return sym_valid[int'(cycle % HISTORY)];
    endfunction

    function bit smp_valid_at(longint cycle);
      if (cycle < 0 || cycle > last_edge || cycle <= last_edge - HISTORY) return 0;
      return smp_valid[int'(cycle % HISTORY)];
    endfunction

    function bit north_valid_at(longint cycle);
      if (cycle < 0 || cycle > last_edge || cycle <= last_edge - HISTORY) return 0;
      return north_valid[int'(cycle % HISTORY)];
    endfunction

    function bit south_valid_at(longint cycle);
      if (cycle < 0 || cycle > last_edge || cycle <= last_edge - HISTORY) return 0;
      return south_valid[int'(cycle % HISTORY)];
    endfunction

    // ========================================================================
    // Window of the soft symbols transferred at edge n
    // ========================================================================

    // Run once per edge, two edges after the symbols, when both neighbors of
    // every setting have been taken.
    function void process_window(longint n);
      longint       north_edge;
      longint       south_edge;
      bit           own;
      bit           north;
      bit           south;
      bit           out_valid;
      logic [159:0] window;
      int           slot;

      north_edge = n + 2 - effective_align(align_n);
      south_edge = n + 2 - effective_align(align_s);
      own        = sym_valid_at(n);
      north      = north_valid_at(north_edge);
      south      = south_valid_at(south_edge);
      out_valid  = own && smp_valid_at(n - delay);

      window = '0;
      if (own) begin
        window[111:48] = sym_data[int'(n % HISTORY)];
        if (south) window[47:0]    = south_data[int'(south_edge % HISTORY)];
        if (north) window[159:112] = north_data[int'(north_edge % HISTORY)];
      end

      slot = int'((n + OUTPUT_LATENCY) % HISTORY);
      due_valid[slot]  = out_valid;
      due_window[slot] = window;
      due_edge[slot]   = n + OUTPUT_LATENCY;
      due_sample[slot] = out_valid ? smp_data[int'((n - delay) % HISTORY)] : '0;

      // Sticky events
      if (own && !north) sticky_events.push_back('{STICKY_OVL_N_LOST, n});
      if (own && !south) sticky_events.push_back('{STICKY_OVL_S_LOST, n});
      if (own != smp_valid_at(n - delay))
        sticky_events.push_back('{STICKY_VALID_MISMATCH, n});

      // Snapshot capture
      if (lms_en && own) begin
        if (gap != 0) begin
          gap--;
        end else if (n > busy_until && north && south) begin
          pending         = 1;
          pending_edge    = n;
          pending_address = fill;
          pending_window  = window;
          busy_until      = n + 10;
          gap             = decimation - 1;
        end
      end
    endfunction

    // ========================================================================
    // Outputs
    // ========================================================================

    function bit output_due(longint cycle, output bit valid, output logic [127:0] sample_out,
                            output logic [159:0] window);
      int slot;
      slot = int'(cycle % HISTORY);
      if (due_edge[slot] != cycle) begin
        valid = 0;
        sample_out = '0;
        window = '0;
        return 0;
      end
      valid      = due_valid[slot];
      sample_out = due_sample[slot];
      window     = due_window[slot];
      return 1;
    endfunction

    function void count_saturation(longint value, int width, int kind);
      if (value > saturate(value, width)) saturations[2*kind]++;
      if (value < saturate(value, width)) saturations[2*kind + 1]++;
    endfunction

    // Corrected samples of all four positions with the coefficients held now
    function logic [127:0] expected_output(logic [127:0] sample_in, logic [159:0] window);
      logic [127:0] result;
      group_sums_t  scaled;
      complex_t     x;
      complex_t     d;
      for (int position = 0; position < POSITIONS; position++) begin
        scaled = scaled_sums(position_window(window, position));
        result[32*position +: 32] = corrected(sample_in[32*position +: 32], coef, scaled, corr_en);
        if (corr_en) begin
          for (int polarization = 0; polarization < 2; polarization++) begin
            x = sample(sample_in[32*position +: 32], polarization);
            d = correction(coef, scaled, polarization);
            count_saturation(longint'(x.re) - d.re, 8, 0);
            count_saturation(longint'(x.im) - d.im, 8, 0);
          end
        end
      end
      return result;
    endfunction

    function bit coefficients_known();
      for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
        if (coef_state[index] != COEF_KNOWN) return 0;
      end
      return !engine_running;
    endfunction

    // Snapshot acceptance at the output edge, with the observed corrected
    // samples as the slices' own result. Returns 1 when a buffer is handed
    // to the engine.
    function bit observe_output(longint cycle, logic [127:0] observed);
      int position;
      bit valid;
      logic [127:0] sample_in;
      logic [159:0] window;
      complex_t z;
      complex_t d;

      if (!pending || pending_edge + OUTPUT_LATENCY != cycle) return 0;
      pending = 0;
      void'(output_due(cycle, valid, sample_in, window));
      if (!valid) return 0;

      position = pending_address % POSITIONS;
      buffer_window[pending_address] = pending_window;
      for (int polarization = 0; polarization < 2; polarization++) begin
        buffer_error[pending_address][polarization] =
          error(observed[32*position +: 32], pending_window[48 + 16*position +: 16],
                err_scale, polarization);
        z = sample(observed[32*position +: 32], polarization);
        d = symbol(pending_window[48 + 16*position +: 16], polarization);
        count_saturation(longint'(z.re) - err_scale * d.re, 7, 1);
        count_saturation(longint'(z.im) - err_scale * d.im, 7, 1);
      end
      fill++;
      accept_edges.push_back(cycle);
      if (fill == BUFFER_SIZE) begin
        fill = 0;
        start_engine();
        return 1;
      end
      return 0;
    endfunction

    // ========================================================================
    // LMS engine
    // ========================================================================

    function void start_engine();
      group_sums_t scaled;
      int          position;

      if (engine_running) finish_engine();

      for (int address = 0; address < BUFFER_SIZE; address++) begin
        position = address % POSITIONS;
        scaled   = scaled_sums(position_window(buffer_window[address], position));
        for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
          products[index][address] = multiply_conjugate(buffer_error[address][index % 2], scaled[index]);
          steps[index][address]    = lms_step(buffer_error[address][index % 2], scaled[index], step);
        end
      end

      for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
        if (coef_state[index] == COEF_KNOWN) begin
          trace[index][0] = coef[index];
          for (int address = 0; address < BUFFER_SIZE; address++) begin
            trace[index][address + 1] = lms_apply(trace[index][address], steps[index][address]);
            count_saturation(longint'(trace[index][address].re) + steps[index][address].re, 16, 2);
            count_saturation(longint'(trace[index][address].im) + steps[index][address].im, 16, 2);
          end
          trace_index[index] = 0;
          coef_state[index]  = COEF_ADAPTING;
        end else begin
          coef_state[index] = COEF_UNKNOWN;
        end
      end
      engine_running = 1;
    endfunction

    function complex_t apply_steps(complex_t value, int index, int first, int last);
      complex_t result;
      result = value;
      for (int address = first; address < last; address++) begin
        result = lms_apply(result, steps[index][address]);
      end
      return result;
    endfunction

    function void finish_engine();
      if (!engine_running) return;
      for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
        case (coef_state[index])
          COEF_ADAPTING: begin
            coef[index]       = trace[index][BUFFER_SIZE];
            coef_state[index] = COEF_KNOWN;
          end
          COEF_WRITTEN: begin
            choices[index].delete();
            for (int first = 0; first <= BUFFER_SIZE; first++) begin
              choices[index].push_back(apply_steps(written[index], index, first, BUFFER_SIZE));
            end
            coef_state[index] = COEF_CHOICES;
          end
          default: ;
        endcase
      end
      engine_running = 0;
    endfunction

    // ========================================================================
    // Coefficient writes and reads
    // ========================================================================

    // A configuration write; met_engine when the engine may have run while
    // the write was on its way.
    function void write_coefficient(int index, complex_t value, bit met_engine);
      if (met_engine && engine_running) begin
        written[index]    = value;
        coef_state[index] = COEF_WRITTEN;
      end else begin
        coef[index]       = value;
        coef_state[index] = COEF_KNOWN;
      end
    endfunction

    // Checks a read value and narrows the state. Returns 0 on a mismatch.
    function bit read_coefficient(int index, complex_t value);
      bit found;
      case (coef_state[index])
        COEF_KNOWN: return value == coef[index];
        COEF_ADAPTING: begin
          for (int position = trace_index[index]; position <= BUFFER_SIZE; position++) begin
            if (trace[index][position] == value) begin
              trace_index[index] = position;
              return 1;
            end
          end
          return 0;
        end
        COEF_WRITTEN: begin
          complex_t partial;
          for (int first = 0; first <= BUFFER_SIZE; first++) begin
            partial = written[index];
            if (partial == value) return 1;
            for (int address = first; address < BUFFER_SIZE; address++) begin
              partial = lms_apply(partial, steps[index][address]);
              if (partial == value) return 1;
            end
          end
          return 0;
        end
        COEF_CHOICES: begin
          found = 0;
          for (int position = 0; position < choices[index].size(); position++) begin
            if (choices[index][position] == value) found = 1;
          end
          if (found && !engine_running) begin
            coef[index]       = value;
            coef_state[index] = COEF_KNOWN;
          end
          return found;
        end
        default: begin
          if (!engine_running) begin
            coef[index]       = value;
            coef_state[index] = COEF_KNOWN;
          end
          return 1;
        end
      endcase
    endfunction

    // Value that a read must return, where exactly one is possible
    function bit coefficient_exact(int index, output complex_t value);
      value = coef[index];
      return coef_state[index] == COEF_KNOWN;
    endfunction

  endclass

endpackage
