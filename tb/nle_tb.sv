// ============================================================================
// nle_tb.sv : self-checking testbench of the equalizer block
// ============================================================================

module nle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import nle_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4E4C4501;

  localparam int ADDRESS_ID        = 8'h00;
  localparam int ADDRESS_CTRL      = 8'h01;
  localparam int ADDRESS_DELAY     = 8'h02;
  localparam int ADDRESS_ERRSCALE  = 8'h03;
  localparam int ADDRESS_LMS       = 8'h04;
  localparam int ADDRESS_STATUS    = 8'h05;
  localparam int ADDRESS_SNAPSHOTS = 8'h06;
  localparam int ADDRESS_COEF      = 8'h10;

  localparam logic [31:0] CTRL_RESET = 32'h14;
  localparam logic [31:0] LMS_RESET  = 32'h0110;

  localparam real    RESET_NS      = 20.0;
  localparam real    CORE_SEEN_NS  = 16.0;
  localparam int     SETTLE_EDGES  = 16;
  localparam int     ENGINE_CYCLES = 256;
  localparam int     CFG_TIMEOUT   = 600;
  localparam int     RECORDS       = 1024;
  localparam longint NO_EVENT      = 64'h7FFFFFFFFFFFFFFF;

  // No latency is given for a sticky bit, the snapshot count or the engine
  // start, so a sticky event may show up to 20 edges after its soft symbols
  // and the engine must be busy from 16 edges after its buffer is handed over.
  localparam int     STICKY_SLACK  = 20;
  localparam int     ENGINE_START  = 16;

  typedef enum int {SYMBOLS_RANDOM, SYMBOLS_QAM, SYMBOLS_MINIMUM, SYMBOLS_SPARSE} symbol_mode_t;
  typedef enum int {SAMPLES_RANDOM, SAMPLES_CHANNEL, SAMPLES_EXTREME, SAMPLES_TIES} sample_mode_t;

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  string test_name;
  int    seed;
  real   period_ns;
  real   cfg_period_ns;
  int    max_errors;
  int    errors;
  real   watchdog_ns;

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    period_ns     = 0.9756;
    cfg_period_ns = 4.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(real'($urandom_range(0, 3999)) / 1000.0);
        forever begin
          #(cfg_period_ns / 2.0);
          cfg_clk = ~cfg_clk;
        end
      end
    join_none
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n           = 1'b0;
  logic         cfg_rst_n       = 1'b0;
  logic         smp_in_valid    = 1'b0;
  logic [127:0] smp_in_data     = '0;
  logic         sym_in_valid    = 1'b0;
  logic [63:0]  sym_in_data     = '0;
  logic         ovl_n_in_valid  = 1'b0;
  logic [47:0]  ovl_n_in_data   = '0;
  logic         ovl_s_in_valid  = 1'b0;
  logic [47:0]  ovl_s_in_data   = '0;
  logic         ovl_n_out_valid;
  logic [47:0]  ovl_n_out_data;
  logic         ovl_s_out_valid;
  logic [47:0]  ovl_s_out_data;
  logic         eq_out_valid;
  logic [127:0] eq_out_data;
  logic         cfg_req_valid   = 1'b0;
  logic         cfg_req_ready;
  logic [31:0]  cfg_req_data    = '0;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_ready   = 1'b1;
  logic [31:0]  cfg_rsp_data;
  logic         scan_en         = 1'b0;
  logic [21:0]  scan_in         = '0;
  logic [21:0]  scan_out;

  nle dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .smp_in_valid    (smp_in_valid),
    .smp_in_data     (smp_in_data),
    .sym_in_valid    (sym_in_valid),
    .sym_in_data     (sym_in_data),
    .ovl_n_in_valid  (ovl_n_in_valid),
    .ovl_n_in_data   (ovl_n_in_data),
    .ovl_n_out_valid (ovl_n_out_valid),
    .ovl_n_out_data  (ovl_n_out_data),
    .ovl_s_in_valid  (ovl_s_in_valid),
    .ovl_s_in_data   (ovl_s_in_data),
    .ovl_s_out_valid (ovl_s_out_valid),
    .ovl_s_out_data  (ovl_s_out_data),
    .eq_out_valid    (eq_out_valid),
    .eq_out_data     (eq_out_data),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_req_data    (cfg_req_data),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_ready   (cfg_rsp_ready),
    .cfg_rsp_data    (cfg_rsp_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  nle_reference model = new();

  // ==========================================================================
  // Core clock state
  // ==========================================================================

  longint edge_count          = 0;
  int     core_fall_count     = 0;
  int     cfg_core_fall_count = 0;
  int     core_rise_count     = 1000000;
  bit     core_reset_done     = 0;
  bit     powered_up          = 0;
  real    core_fall_time      = -1.0e9;
  real    core_rise_time      = -1.0e9;
  real    last_posedge_time   = 0.0;
  longint last_config_edge    = 0;
  longint last_coef_edge      = 0;
  int     config_in_flight    = 0;
  int     coef_in_flight      = 0;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns edge %0d: %s", $realtime, edge_count, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Stimulus records
  // ==========================================================================

  // A record holds the stream cycle of the soft symbols at edge c: its own
  // symbols, its neighbor symbols and its samples, driven at c, c + 2 - a and
  // c - L.

  longint       record_tag         [RECORDS];
  bit           record_sym_valid   [RECORDS];
  bit           record_smp_valid   [RECORDS];
  bit           record_north_valid [RECORDS];
  bit           record_south_valid [RECORDS];
  logic [159:0] record_window      [RECORDS];
  logic [127:0] record_sample      [RECORDS];

  bit            traffic_on;
  symbol_mode_t  symbol_mode;
  sample_mode_t  sample_mode;
  int            gap_percent;
  int            mismatch_percent;
  int            north_drop_percent;
  int            south_drop_percent;
  int            channel_scale;
  int            channel_noise;
  coefficients_t channel_coef;

  initial begin
    for (int slot = 0; slot < RECORDS; slot++) record_tag[slot] = -1000000;
    traffic_on         = 0;
    symbol_mode        = SYMBOLS_RANDOM;
    sample_mode        = SAMPLES_RANDOM;
    gap_percent        = 0;
    mismatch_percent   = 0;
    north_drop_percent = 0;
    south_drop_percent = 0;
    channel_scale      = 4;
    channel_noise      = 1;
    channel_coef       = '0;
  end

  function automatic int random_signed(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic logic [15:0] make_symbol();
    int levels [4] = '{-6, -2, 2, 6};
    complex_t x;
    complex_t y;
    case (symbol_mode)
      SYMBOLS_QAM: begin
        x = make_complex(levels[$urandom_range(0, 3)], levels[$urandom_range(0, 3)]);
        y = make_complex(levels[$urandom_range(0, 3)], levels[$urandom_range(0, 3)]);
        if ($urandom_range(0, 7) == 0) x.re = x.re + random_signed(-1, 1);
        if ($urandom_range(0, 7) == 0) y.im = y.im + random_signed(-1, 1);
        return symbol_word(x, y);
      end
      SYMBOLS_MINIMUM: return 16'h8888;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] extreme_component();
    case ($urandom_range(0, 5))
      0: return 8'h80;
      1: return 8'h81;
      2: return 8'h7E;
      3: return 8'h7F;
      default: return 8'($urandom);
    endcase
  endfunction

  // Tie case of the rounding run: e1 + e2 odd, so e * conj(3 + 3j) / 2 ends in .5
  function automatic complex_t tie_error();
    int pairs [6][2] = '{'{1, 0}, '{0, 1}, '{2, 1}, '{1, 2}, '{3, 0}, '{0, 3}};
    int choice;
    choice = $urandom_range(0, 5);
    if ($urandom_range(0, 1)) return make_complex(pairs[choice][0], pairs[choice][1]);
    return make_complex(-pairs[choice][0], -pairs[choice][1]);
  endfunction

  function automatic void make_record(longint c, int slot);
    logic [159:0] window;
    logic [127:0] samples;
    int           sparse_position;
    group_sums_t  sums;
    complex_t     distortion;
    complex_t     value [2];
    complex_t     own;

    // Symbols
    window = '0;
    sparse_position = $urandom_range(0, 3);
    for (int position = 0; position < 10; position++) begin
      if (symbol_mode == SYMBOLS_SPARSE) begin
        if (position == sparse_position + 3) window[16*position +: 16] = 16'h3333;
      end else begin
        window[16*position +: 16] = make_symbol();
      end
    end

    // Samples
    for (int position = 0; position < 4; position++) begin
      case (sample_mode)
        SAMPLES_CHANNEL: begin
          sums = scaled_sums(position_window(window, position));
          for (int polarization = 0; polarization < 2; polarization++) begin
            own        = symbol(window[48 + 16*position +: 16], polarization);
            distortion = correction(channel_coef, sums, polarization);
            value[polarization] = saturate_complex(make_complex(
                channel_scale * own.re + distortion.re + random_signed(-channel_noise, channel_noise),
                channel_scale * own.im + distortion.im + random_signed(-channel_noise, channel_noise)), 8);
          end
          samples[32*position +: 32] = sample_word(value[0], value[1]);
        end
        SAMPLES_EXTREME: begin
          for (int part = 0; part < 4; part++) samples[32*position + 8*part +: 8] = extreme_component();
        end
        SAMPLES_TIES: begin
          if (position == sparse_position) samples[32*position +: 32] = sample_word(tie_error(), tie_error());
          else samples[32*position +: 32] = 32'($urandom);
        end
        default: samples[32*position +: 32] = 32'($urandom);
      endcase
    end

    record_tag[slot]         = c;
    record_window[slot]      = window;
    record_sample[slot]      = samples;
    record_sym_valid[slot]   = traffic_on;
    record_smp_valid[slot]   = traffic_on;
    record_north_valid[slot] = traffic_on && ($urandom_range(0, 99) >= north_drop_percent);
    record_south_valid[slot] = traffic_on && ($urandom_range(0, 99) >= south_drop_percent);
    if (traffic_on && $urandom_range(0, 99) < gap_percent) begin
      record_sym_valid[slot] = 0;
      record_smp_valid[slot] = 0;
    end else if (traffic_on && $urandom_range(0, 99) < mismatch_percent) begin
      if ($urandom_range(0, 1)) record_sym_valid[slot] = 0;
      else record_smp_valid[slot] = 0;
    end
  endfunction

  function automatic int record_slot(longint c);
    return int'(((c % RECORDS) + RECORDS) % RECORDS);
  endfunction

  // ==========================================================================
  // Stream drive
  // ==========================================================================

  int drive_delay;
  int drive_align_n;
  int drive_align_s;
  bit sym_mask;
  bit smp_mask;
  bit north_mask;
  bit south_mask;
  bit reset_probe;

  initial begin
    drive_delay   = 0;
    drive_align_n = 1;
    drive_align_s = 1;
    sym_mask      = 1;
    smp_mask      = 1;
    north_mask    = 1;
    south_mask    = 1;
    reset_probe   = 1;
  end

  // Stream inputs for the edge e. While the core is in reset and at the
  // first four edges after it, every valid is driven high, so that they are
  // seen to be ignored; the fifth edge may be taken or not, so it carries
  // no transfer, and the sixth carries one.
  task automatic drive_streams(longint e);
    int  own_slot;
    int  sample_slot;
    int  north_slot;
    int  south_slot;
    bit  force_on;
    bit  force_off;

    for (longint c = e - 2; c <= e + drive_delay; c++) begin
      if (record_tag[record_slot(c)] != c) make_record(c, record_slot(c));
    end

    own_slot    = record_slot(e);
    sample_slot = record_slot(e + drive_delay);
    north_slot  = record_slot(e - 2 + model.effective_align(drive_align_n));
    south_slot  = record_slot(e - 2 + model.effective_align(drive_align_s));

    force_off = rst_n && core_rise_count == 4;
    force_on  = reset_probe && (!rst_n || core_rise_count < 4 || core_rise_count == 5);

    sym_in_valid   = sym_mask && !force_off && (force_on || record_sym_valid[own_slot]);
    sym_in_data    = record_window[own_slot][111:48];
    smp_in_valid   = smp_mask && !force_off && (force_on || record_smp_valid[sample_slot]);
    smp_in_data    = record_sample[sample_slot];
    ovl_n_in_valid = north_mask && !force_off && (force_on || record_north_valid[north_slot]);
    ovl_n_in_data  = record_window[north_slot][159:112];
    ovl_s_in_valid = south_mask && !force_off && (force_on || record_south_valid[south_slot]);
    ovl_s_in_data  = record_window[south_slot][47:0];
  endtask

  // ==========================================================================
  // Core clock edges
  // ==========================================================================


  always @(negedge rst_n) core_fall_time = $realtime;
  always @(posedge rst_n) core_rise_time = $realtime;

  always @(posedge clk) begin
    edge_count++;
    last_posedge_time = $realtime;
    if (!rst_n) begin
      core_fall_count++;
      core_rise_count = 0;
    end else begin
      core_fall_count = 0;
      if (core_rise_count < 1000000) core_rise_count++;
    end

    if (!rst_n && core_fall_count == 3) core_reset_acts();

    // The configuration registers see cfg_rst_n through a synchronizer of
    // the clk domain.
    cfg_core_fall_count = cfg_rst_n ? 0 : cfg_core_fall_count + 1;
    if (cfg_core_fall_count == 3) config_reset_acts();

    model.record_inputs(edge_count, core_reset_done && rst_n && core_rise_count >= 6,
                        sym_in_valid, sym_in_data, smp_in_valid, smp_in_data,
                        ovl_n_in_valid, ovl_n_in_data, ovl_s_in_valid, ovl_s_in_data);
    model.process_window(edge_count - 2);
    collect_sticky_events();

    if (config_in_flight > 0) last_config_edge = edge_count;
    if (coef_in_flight > 0 || model.engine_running) last_coef_edge = edge_count;
  end

  always @(negedge clk) begin
    check_outputs(edge_count + 1);
    drive_streams(edge_count + 1);
  end

  // ==========================================================================
  // Register mirror
  // ==========================================================================

  logic [31:0] ctrl_value;
  logic [31:0] delay_value;
  logic [31:0] errscale_value;
  logic [31:0] lms_value;

  // Sticky bits: latest event, first event after the latest clear, and the
  // edges of that clear (a core reset counts as one)
  longint sticky_latest      [3];
  longint sticky_first_after [3];
  longint sticky_clear_low   [3];
  longint sticky_clear_high  [3];

  // Writes met by a core reset: cleared, or issued again after it
  int writes_cleared  = 0;
  int writes_repeated = 0;

  // Accepted snapshots that may or may not have counted
  longint accept_maybe [$];

  // ERRSCALE writes: the value on its way, the value before the last one and
  // the first soft-symbol edge that must see the last one
  bit     scale_write_on = 0;
  int     scale_written  = 0;
  int     scale_before   = 0;
  longint scale_settled  = 0;

  // Snapshots of the filling buffer: corrected samples seen at eq_out and
  // the other ERRSCALE that the error may have used (-1 for none)
  logic [127:0]  snapshot_observed [BUFFER_SIZE];
  int            snapshot_other    [BUFFER_SIZE];
  coefficients_t scale_outcomes    [$];
  int            mixed_snapshots   [$];
  int            scale_outputs = 0;

  // Engine activity as seen through STATUS.LMS_BUSY
  bit     busy_maybe;
  bit     busy_seen;
  longint swap_edge;
  int     swap_count;

  // Configuration registers to their reset values, and the streams driven
  // to match them
  function automatic void config_reset_acts();
    ctrl_value       = CTRL_RESET;
    delay_value      = 0;
    errscale_value   = 0;
    lms_value        = LMS_RESET;
    drive_delay      = 0;
    drive_align_n    = 1;
    drive_align_s    = 1;
    last_config_edge = edge_count;
    model.config_reset();
  endfunction

  function automatic void core_reset_acts();
    for (int index = 0; index < 3; index++) begin
      sticky_latest[index]      = -1000000;
      sticky_first_after[index] = NO_EVENT;
      sticky_clear_low[index]   = edge_count;
      sticky_clear_high[index]  = edge_count;
    end
    busy_maybe      = 0;
    busy_seen       = 0;
    core_reset_done = 1;
    accept_maybe.delete();
    model.core_reset();
  endfunction

  initial begin
    core_reset_acts();
    config_reset_acts();
    core_reset_done = 0;
    foreach (snapshot_other[address]) snapshot_other[address] = -1;
  end

  function automatic void collect_sticky_events();
    event_t item;
    while (model.sticky_events.size() > 0) begin
      item = model.sticky_events.pop_front();
      sticky_latest[item.index] = item.cycle;
      if (item.cycle >= sticky_clear_high[item.index] && sticky_first_after[item.index] > item.cycle)
        sticky_first_after[item.index] = item.cycle;
    end
  endfunction

  function automatic void sticky_clear(int index, longint low, longint high);
    sticky_clear_low[index]   = low;
    sticky_clear_high[index]  = high;
    sticky_first_after[index] = NO_EVENT;
    if (sticky_latest[index] >= high) sticky_first_after[index] = sticky_latest[index];
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  longint first_sym_edge;
  longint first_out_edge;
  longint measured_edge;
  longint valid_outputs;
  longint checked_outputs;
  bit     measure_on;

  initial begin
    first_sym_edge  = -1;
    first_out_edge  = -1;
    valid_outputs   = 0;
    checked_outputs = 0;
    measure_on      = 0;
  end

  task automatic check_outputs(longint e);
    bit           judge;
    bit           valid;
    bit           checkable;
    logic [127:0] sample_in;
    logic [159:0] window;
    logic [127:0] expected;
    logic [63:0]  symbols;
    longint       n;

    judge = powered_up && core_reset_done && !(core_fall_count == 1 || core_fall_count == 2);
    void'(model.output_due(e, valid, sample_in, window));
    n = e - OUTPUT_LATENCY;

    if (judge) begin
      if (eq_out_valid !== valid) begin
        fail($sformatf("eq_out_valid %b, expected %b (soft symbols of edge %0d)", eq_out_valid, valid, n));
      end else if (valid) begin
        checkable = n >= last_config_edge + SETTLE_EDGES &&
                    (!model.corr_en || (model.coefficients_known() && n >= last_coef_edge + SETTLE_EDGES));
        if (checkable) begin
          expected = model.expected_output(sample_in, window);
          checked_outputs++;
          if (model.corr_en && (scale_write_on || n < scale_settled)) scale_outputs++;
          if (eq_out_data !== expected)
            fail($sformatf("eq_out_data %h, expected %h (soft symbols of edge %0d)", eq_out_data, expected, n));
        end else if ($isunknown(eq_out_data)) begin
          fail("eq_out_data unknown while valid");
        end
      end else if (eq_out_data !== '0) begin
        fail($sformatf("eq_out_data %h while eq_out_valid is low", eq_out_data));
      end

      symbols = model.sym_data[int'((e - 1) % HISTORY)];
      if (ovl_n_out_valid !== model.sym_valid_at(e - 1) || ovl_s_out_valid !== model.sym_valid_at(e - 1)) begin
        fail($sformatf("ovl_n_out_valid %b, ovl_s_out_valid %b, expected %b",
                       ovl_n_out_valid, ovl_s_out_valid, model.sym_valid_at(e - 1)));
      end else if (model.sym_valid_at(e - 1)) begin
        if (ovl_n_out_data !== symbols[63:16])
          fail($sformatf("ovl_n_out_data %h, expected %h", ovl_n_out_data, symbols[63:16]));
        if (ovl_s_out_data !== symbols[47:0])
          fail($sformatf("ovl_s_out_data %h, expected %h", ovl_s_out_data, symbols[47:0]));
      end
    end

    if (judge && measure_on) begin
      measured_edge = e;
      if (model.sym_valid_at(e - 1) && first_sym_edge < 0) first_sym_edge = e - 1;
      if (eq_out_valid === 1'b1) begin
        if (first_out_edge < 0) first_out_edge = e;
        valid_outputs++;
      end
    end

    if (model.pending && model.pending_edge + OUTPUT_LATENCY == e) begin
      snapshot_observed[model.pending_address] = eq_out_data;
      snapshot_other[model.pending_address]    = other_scale(n);
    end
    if (model.observe_output(e, eq_out_data)) engine_handed(e);
  endtask

  // A change of ERRSCALE reaches every position within 16 cycles after the
  // response, so the error of a snapshot taken from the request on until
  // then may use either setting.
  function automatic int other_scale(longint n);
    if (scale_write_on && scale_written != model.err_scale) return scale_written;
    if (!scale_write_on && n < scale_settled && scale_before != model.err_scale) return scale_before;
    return -1;
  endfunction

  // A buffer with such snapshots ends in one of the coefficient sets that
  // each choice of setting per snapshot gives. Every coefficient is then one
  // of its values in these sets, and after the read-back all eight must
  // belong to one set.
  localparam int MIXED_MAX = 8;

  function automatic void judge_mixed_buffer();
    int          mixed [$];
    int          position;
    bit          known;
    bit          seen;
    group_sums_t scaled;
    complex_t    other_error [2];
    complex_t    other_step  [BUFFER_SIZE][COEFFICIENT_COUNT];
    coefficients_t value;

    for (int address = 0; address < BUFFER_SIZE; address++) begin
      if (snapshot_other[address] >= 0) mixed.push_back(address);
    end
    mixed_snapshots.push_back(mixed.size());
    scale_outcomes.delete();
    if (mixed.size() == 0) return;
    if (mixed.size() > MIXED_MAX) begin
      fail($sformatf("%0d snapshots of one buffer around ERRSCALE writes", mixed.size()));
      return;
    end
    known = 1;
    for (int index = 0; index < COEFFICIENT_COUNT; index++) known &= model.coef_state[index] == COEF_ADAPTING;
    if (!known) return;

    foreach (mixed[item]) begin
      position = mixed[item] % POSITIONS;
      scaled   = scaled_sums(position_window(model.buffer_window[mixed[item]], position));
      for (int polarization = 0; polarization < 2; polarization++) begin
        other_error[polarization] = error(snapshot_observed[mixed[item]][32*position +: 32],
                                          model.buffer_window[mixed[item]][48 + 16*position +: 16],
                                          snapshot_other[mixed[item]], polarization);
      end
      for (int index = 0; index < COEFFICIENT_COUNT; index++)
        other_step[mixed[item]][index] = lms_step(other_error[index % 2], scaled[index], model.step);
    end

    for (int choice = 0; choice < (1 << mixed.size()); choice++) begin
      for (int index = 0; index < COEFFICIENT_COUNT; index++) value[index] = model.trace[index][0];
      for (int address = 0; address < BUFFER_SIZE; address++) begin
        int item;
        item = -1;
        foreach (mixed[candidate]) if (mixed[candidate] == address) item = candidate;
        for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
          if (item >= 0 && choice[item]) value[index] = lms_apply(value[index], other_step[address][index]);
          else value[index] = lms_apply(value[index], model.steps[index][address]);
        end
      end
      seen = 0;
      foreach (scale_outcomes[outcome]) seen |= scale_outcomes[outcome] == value;
      if (!seen) scale_outcomes.push_back(value);
    end

    for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
      model.coef_state[index] = COEF_CHOICES;
      model.choices[index].delete();
      foreach (scale_outcomes[outcome]) model.choices[index].push_back(scale_outcomes[outcome][index]);
    end
  endfunction

  function automatic void check_scale_outcome();
    bit found;
    if (scale_outcomes.size() == 0) return;
    found = 0;
    foreach (scale_outcomes[outcome]) found |= model.coefficients_known() && scale_outcomes[outcome] == model.coef;
    if (!found) fail("read-back coefficients match no choice of ERRSCALE per snapshot");
    scale_outcomes.delete();
  endfunction

  real buffer_error_power [$];

  function automatic void engine_handed(longint e);
    real power;
    complex_t value;
    judge_mixed_buffer();
    power = 0.0;
    for (int address = 0; address < BUFFER_SIZE; address++) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        value = model.buffer_error[address][polarization];
        power += real'(value.re * value.re + value.im * value.im);
      end
    end
    buffer_error_power.push_back(power / real'(2 * BUFFER_SIZE));
    busy_maybe = 1;
    busy_seen  = 0;
    swap_edge  = e;
    swap_count++;
  endfunction

  // ==========================================================================
  // Configuration clock edges and protocol monitor
  // ==========================================================================

  int          cfg_fall_count   = 0;
  int          cfg_rise_count   = 1000000;
  bit          cfg_reset_done   = 0;
  int          cfg_drops        = 0;
  real         last_cfg_posedge = 0.0;
  real         cfg_fall_time    = -1.0e9;
  bit          ready_seen       = 0;
  bit          rsp_valid_seen   = 0;
  logic [31:0] rsp_data_seen    = '0;
  bit          rsp_offered      = 0;
  logic [31:0] rsp_offered_data = '0;
  bit          expect_data_word = 0;
  bit          outstanding      = 0;
  bit          word_accepted    = 0;
  bit          rsp_taken        = 0;
  logic [31:0] rsp_taken_data   = '0;
  bit          rsp_backpressure = 0;
  event        cfg_edge_done;

  always @(negedge cfg_rst_n) cfg_fall_time = $realtime;

  always @(negedge cfg_clk) begin
    ready_seen     = cfg_req_ready;
    rsp_valid_seen = cfg_rsp_valid;
    rsp_data_seen  = cfg_rsp_data;
    cfg_rsp_ready  = rsp_backpressure ? ($urandom_range(0, 99) < 55) : 1'b1;
  end

  always @(posedge cfg_clk) begin
    bit handler_reset;
    bit core_seen;
    bit core_held;
    bit ready_low;

    last_cfg_posedge = $realtime;
    if (!cfg_rst_n) begin
      cfg_fall_count++;
      cfg_rise_count = 0;
    end else begin
      cfg_fall_count = 0;
      if (cfg_rise_count < 1000000) cfg_rise_count++;
    end

    handler_reset  = (!cfg_rst_n && cfg_fall_count >= 3) || (cfg_rst_n && cfg_rise_count <= 4);
    core_seen      = !rst_n && ($realtime - core_fall_time) >= CORE_SEEN_NS;
    core_held      = !rst_n && ($realtime - core_fall_time) >= CORE_SEEN_NS + cfg_period_ns;
    ready_low      = handler_reset || core_seen || outstanding;
    word_accepted  = cfg_req_valid && ready_seen;
    rsp_taken      = rsp_valid_seen && cfg_rsp_ready;
    rsp_taken_data = rsp_data_seen;

    if (powered_up && cfg_reset_done) begin
      if ($isunknown(cfg_req_ready) || $isunknown(cfg_rsp_valid))
        fail("cfg_req_ready or cfg_rsp_valid unknown");
      if (ready_seen && ready_low)
        fail($sformatf("cfg_req_ready high (handler reset %b, core reset seen %b, response due %b)",
                       handler_reset, core_seen, outstanding));

      // Response word. One offered before the handler's reset acts may still
      // be taken at that edge.
      if (rsp_offered && !(rsp_valid_seen && rsp_data_seen == rsp_offered_data))
        fail($sformatf("response changed before it was taken: %b %h, offered %h",
                       rsp_valid_seen, rsp_data_seen, rsp_offered_data));
      if (rsp_taken && ((!cfg_rst_n && cfg_fall_count >= 4) || (cfg_rst_n && cfg_rise_count <= 4)))
        fail("response taken from a handler in reset");
      if (rsp_taken && core_held)
        fail("response taken while the handler sees the core in reset");
      if (rsp_taken) begin
        if (!outstanding) fail($sformatf("response %h without a packet", rsp_data_seen));
        outstanding = 0;
      end
      rsp_offered      = rsp_valid_seen && !cfg_rsp_ready;
      rsp_offered_data = rsp_data_seen;

      // Request words
      if (word_accepted) begin
        if (expect_data_word) begin
          expect_data_word = 0;
          outstanding      = 1;
        end else if (cfg_req_data[31]) begin
          expect_data_word = 1;
        end else begin
          outstanding = 1;
        end
      end
    end

    // Handler reset acts: a partial packet and its response are dropped
    if (!cfg_rst_n && cfg_fall_count == 3) begin
      cfg_drops++;
      cfg_reset_done   = 1;
      expect_data_word = 0;
      outstanding      = 0;
      rsp_offered      = 0;
    end

    -> cfg_edge_done;
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  function automatic bit data_register(int address);
    return (address >= ADDRESS_CTRL && address <= ADDRESS_LMS);
  endfunction

  function automatic bit coef_register(int address);
    return address >= ADDRESS_COEF && address < ADDRESS_COEF + 8;
  endfunction

  function automatic void apply_write(int address, logic [31:0] value, longint low, longint high,
                                      bit met_engine);
    case (address)
      ADDRESS_CTRL: begin
        // Capture may have stopped anywhere in the access
        if (model.lms_en && !value[1]) begin
          while (model.accept_edges.size() > 0 && model.accept_edges[$] >= low)
            accept_maybe.push_back(model.accept_edges.pop_back());
        end
        ctrl_value    = value & 32'h3F;
        model.corr_en = value[0];
        model.set_lms_enable(value[1]);
        model.align_s = value[3:2];
        model.align_n = value[5:4];
        drive_align_s = value[3:2];
        drive_align_n = value[5:4];
      end
      ADDRESS_DELAY: begin
        delay_value = (value[7:0] > DELAY_MAX) ? DELAY_MAX : value[7:0];
        model.delay = delay_value;
        drive_delay = delay_value;
      end
      ADDRESS_ERRSCALE: begin
        errscale_value  = value & 32'hF;
        model.err_scale = value[3:0];
      end
      ADDRESS_LMS: begin
        lms_value        = {16'h0, (value[15:8] == 0) ? 8'd1 : value[15:8], 3'b000, value[4:0]};
        model.step       = value[4:0];
        model.decimation = lms_value[15:8];
      end
      ADDRESS_STATUS: begin
        for (int index = 0; index < 3; index++) begin
          if (value[index]) sticky_clear(index, low, high);
        end
      end
      default: begin
        if (coef_register(address))
          model.write_coefficient(address - ADDRESS_COEF, coefficient(value), met_engine);
      end
    endcase
  endfunction

  function automatic void finish_write(int address, logic [31:0] value, logic [31:0] header,
                                       logic [31:0] response, bit completed, real start_time,
                                       longint last_edge, longint response_edge, bit met_engine);
    complex_t old_coef;
    bit       core_reset_met;

    // Configuration registers: a configuration reset during the access
    // leaves their reset values, and a core reset leaves them alone.
    if (data_register(address)) begin
      if (completed && response !== header)
        fail($sformatf("write response %h, expected the header %h", response, header));
      if (completed && !(cfg_fall_time > start_time))
        apply_write(address, value, last_edge, response_edge, met_engine);
      return;
    end

    // Dropped by a configuration reset: the write may or may not have
    // reached the core.
    if (!completed) begin
      if (coef_register(address)) begin
        if (model.coefficient_exact(address - ADDRESS_COEF, old_coef) && !model.engine_running) begin
          model.coef_state[address - ADDRESS_COEF] = COEF_CHOICES;
          model.choices[address - ADDRESS_COEF].delete();
          model.choices[address - ADDRESS_COEF].push_back(old_coef);
          model.choices[address - ADDRESS_COEF].push_back(coefficient(value));
        end else begin
          model.coef_state[address - ADDRESS_COEF] = COEF_UNKNOWN;
        end
      end
      return;
    end

    if (response !== header)
      fail($sformatf("write response %h, expected the header %h", response, header));

    // A core reset that began during the access either clears the effect
    // (response before the reset was seen) or sees the access issued again.
    core_reset_met = core_fall_time > start_time && !(rst_n && core_rise_time > core_fall_time);
    if (core_fall_time > start_time) begin
      if (core_reset_met) writes_cleared++;
      else writes_repeated++;
    end
    if (!core_reset_met)
      apply_write(address, value, last_edge, response_edge, met_engine || model.engine_running);
  endfunction

  function automatic void finish_read(int address, logic [31:0] value, bit completed, real start_time,
                                      longint header_edge, longint response_edge, int swaps_before);
    if (!completed) return;
    if (core_fall_time > start_time && (!rst_n || core_rise_time < core_fall_time)) begin
      check_read_around_reset(address, value, header_edge, response_edge, swaps_before);
      return;
    end
    check_read(address, value, header_edge, response_edge, swaps_before);
  endfunction

  function automatic void check_simple(int address, logic [31:0] value, logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("register %h read %h, expected %h", address, value, expected));
  endfunction

  // A read answered while the core was being reset returns the value before
  // or after the reset, so only the registers that the reset keeps are known.
  function automatic void check_read_around_reset(int address, logic [31:0] value, longint low,
                                                  longint high, int swaps_before);
    if (address <= ADDRESS_LMS) check_read(address, value, low, high, swaps_before);
  endfunction

  function automatic void check_read(int address, logic [31:0] value, longint low, longint high,
                                     int swaps_before);
    bit       must_one;
    bit       may_one;
    longint   lowest;
    longint   highest;
    logic [15:0] count_low;
    logic [15:0] count_high;
    case (address)
      ADDRESS_ID:       if (value !== ID_VALUE) fail($sformatf("ID read %h", value));
      ADDRESS_CTRL:     check_simple(address, value, ctrl_value);
      ADDRESS_DELAY:    check_simple(address, value, delay_value);
      ADDRESS_ERRSCALE: check_simple(address, value, errscale_value);
      ADDRESS_LMS:      check_simple(address, value, lms_value);
      ADDRESS_STATUS: begin
        if (value[31:9] !== '0 || value[7:3] !== '0)
          fail($sformatf("STATUS reserved bits set: %h", value));
        for (int index = 0; index < 3; index++) begin
          must_one = sticky_first_after[index] != NO_EVENT && sticky_first_after[index] + STICKY_SLACK < low;
          may_one  = sticky_latest[index] + STICKY_SLACK >= sticky_clear_low[index];
          if (must_one && value[index] !== 1'b1)
            fail($sformatf("STATUS bit %0d clear after an event at edge %0d", index, sticky_first_after[index]));
          if (!may_one && value[index] !== 1'b0)
            fail($sformatf("STATUS bit %0d set with no event since edge %0d", index, sticky_clear_low[index]));
        end
        check_busy(value[8], low, high, swaps_before);
      end
      ADDRESS_SNAPSHOTS: begin
        lowest  = 0;
        highest = 0;
        foreach (model.accept_edges[index]) begin
          if (model.accept_edges[index] + 4 < low) lowest++;
          if (model.accept_edges[index] - 2 <= high) highest++;
        end
        foreach (accept_maybe[index]) begin
          if (accept_maybe[index] - 2 <= high) highest++;
        end
        count_low  = lowest[15:0];
        count_high = highest[15:0];
        if (value[31:16] !== '0 || 16'(value[15:0] - count_low) > 16'(count_high - count_low))
          fail($sformatf("SNAPSHOTS read %h, expected %0d to %0d", value, lowest, highest));
      end
      default: begin
        if (coef_register(address)) begin
          if (!model.read_coefficient(address - ADDRESS_COEF, coefficient(value)))
            fail($sformatf("coefficient %0d read %h (state %s, model %h)", address - ADDRESS_COEF, value,
                           model.coef_state[address - ADDRESS_COEF].name(),
                           coefficient_word(model.coef[address - ADDRESS_COEF])));
        end else if (value !== '0) begin
          fail($sformatf("unmapped address %h read %h", address, value));
        end
      end
    endcase
  endfunction

  function automatic void check_busy(bit busy, longint low, longint high, int swaps_before);
    if (swap_count != swaps_before) return;
    if (!busy_maybe) begin
      if (busy) fail("STATUS.LMS_BUSY set with no buffer handed to the engine");
      return;
    end
    if (busy) begin
      busy_seen = 1;
    end else if (busy_seen) begin
      model.finish_engine();
      busy_maybe     = 0;
      last_coef_edge = high;
    end else if (low >= swap_edge + ENGINE_START && high <= swap_edge + ENGINE_CYCLES) begin
      fail($sformatf("STATUS.LMS_BUSY clear %0d to %0d edges after the buffer was handed",
                     low - swap_edge, high - swap_edge));
    end
  endfunction

  // ==========================================================================
  // Configuration driver
  // ==========================================================================

  // Every access goes through the one process below, so that the packet
  // driver and its checks are compiled once however many calls the runs make.
  bit          queued_write   [$];
  int          queued_address [$];
  logic [31:0] queued_value   [$];
  logic [31:0] access_result  [int];
  int          accesses_issued = 0;
  int          accesses_done   = 0;

  task automatic register_access(bit write, int address, logic [31:0] value, output logic [31:0] result);
    int ticket;
    ticket = accesses_issued;
    accesses_issued++;
    queued_write.push_back(write);
    queued_address.push_back(address);
    queued_value.push_back(value);
    wait (accesses_done > ticket);
    result = access_result[ticket];
    access_result.delete(ticket);
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    logic [31:0] unused;
    register_access(1, address, value, unused);
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    register_access(0, address, '0, value);
  endtask

  task automatic read_register(int address);
    logic [31:0] value;
    register_access(0, address, '0, value);
  endtask

  // One packet per queued access. completed stays low when a configuration
  // reset dropped the packet.
  initial begin : access_server
    bit          write;
    int          address;
    logic [31:0] value;
    logic [31:0] header;
    logic [31:0] response;
    bit          completed;
    longint      header_edge;
    longint      last_edge;
    longint      response_edge;
    real         start_time;
    int          swaps_before;
    bit          engine_before;
    int          drops;
    int          waited;

    forever begin
      wait (queued_write.size() > 0);
      write   = queued_write.pop_front();
      address = queued_address.pop_front();
      value   = queued_value.pop_front();
      header  = {write, 23'($urandom), 8'(address)};

      // ERRSCALE enters only the error, never eq_out, so its writes leave
      // the outputs judged.
      if (write && data_register(address) && address != ADDRESS_ERRSCALE) config_in_flight++;
      if (write && coef_register(address)) coef_in_flight++;
      if (write && address == ADDRESS_ERRSCALE) begin
        scale_write_on = 1;
        scale_written  = value[3:0];
      end
      swaps_before  = swap_count;
      engine_before = model.engine_running;

      // Request words
      completed     = 0;
      response      = '0;
      drops         = cfg_drops;
      @(negedge cfg_clk);
      start_time    = $realtime;
      header_edge   = edge_count;
      last_edge     = edge_count;
      response_edge = edge_count;
      for (int index = 0; index < (write ? 2 : 1); index++) begin
        cfg_req_valid = 1'b1;
        cfg_req_data  = (index == 0) ? header : value;
        waited = 0;
        do begin
          @(cfg_edge_done);
          waited++;
        end while (!word_accepted && cfg_drops == drops && waited <= CFG_TIMEOUT);
        if (waited > CFG_TIMEOUT) fail($sformatf("request word %h not accepted", cfg_req_data));
        if (index == 0) header_edge = edge_count;
        last_edge = edge_count;
        @(negedge cfg_clk);
        cfg_req_valid = 1'b0;
        cfg_req_data  = 32'($urandom);
        if (cfg_drops != drops || waited > CFG_TIMEOUT) break;
      end

      // Response word
      if (cfg_drops == drops && waited <= CFG_TIMEOUT) begin
        waited = 0;
        do begin
          @(cfg_edge_done);
          waited++;
        end while (!rsp_taken && cfg_drops == drops && waited <= CFG_TIMEOUT);
        if (waited > CFG_TIMEOUT) fail($sformatf("no response to %h", header));
        if (rsp_taken) begin
          response      = rsp_taken_data;
          response_edge = edge_count;
          completed     = 1;
        end
      end

      if (write && data_register(address) && address != ADDRESS_ERRSCALE) begin
        config_in_flight--;
        last_config_edge = edge_count;
      end
      if (write && address == ADDRESS_ERRSCALE) begin
        scale_write_on = 0;
        scale_before   = model.err_scale;
        scale_settled  = edge_count + SETTLE_EDGES;
      end
      if (write && coef_register(address)) begin
        coef_in_flight--;
        last_coef_edge = edge_count;
      end

      if (write) finish_write(address, value, header, response, completed, start_time, last_edge,
                              response_edge, engine_before || swap_count != swaps_before);
      else finish_read(address, response, completed, start_time, header_edge, response_edge,
                       swaps_before);
      access_result[accesses_done] = response;
      accesses_done++;
    end
  end

  // ==========================================================================
  // Stream and reset tasks
  // ==========================================================================

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // Time to the next change of an asynchronous input, kept clear of both
  // clock edges so that the edge counts above are exact.
  task automatic clear_of_edges();
    real phase;
    for (int attempt = 0; attempt < 8; attempt++) begin
      phase = $realtime - last_posedge_time;
      if (phase < 0.03 || (phase > period_ns / 2.0 - 0.03 && phase < period_ns / 2.0 + 0.03) ||
          phase > period_ns - 0.03) #0.061;
      else break;
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    clear_of_edges();
    rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic clear_of_cfg_edges();
    real phase;
    for (int attempt = 0; attempt < 4; attempt++) begin
      phase = $realtime - last_cfg_posedge;
      if (phase < 0.05 || (phase > cfg_period_ns / 2.0 - 0.05 && phase < cfg_period_ns / 2.0 + 0.05) ||
          phase > cfg_period_ns - 0.05) #0.11;
      else break;
    end
  endtask

  task automatic cfg_reset_pulse(real length_ns);
    clear_of_cfg_edges();
    cfg_rst_n = 1'b0;
    #(length_ns);
    clear_of_cfg_edges();
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns);
    clear_of_edges();
    clear_of_cfg_edges();
    clear_of_edges();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    clear_of_cfg_edges();
    clear_of_edges();
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Waits until no transfer of the streams is in flight
  task automatic quiet_streams();
    traffic_on = 0;
    wait_edges(drive_delay + 24);
  endtask

  // DELAY changes only while the streams are idle, from 256 cycles before
  // the request to 256 cycles after the response.
  task automatic quiet_for_delay();
    traffic_on = 0;
    wait_edges(280);
  endtask

  task automatic write_delay(logic [31:0] value);
    quiet_for_delay();
    reg_write(ADDRESS_DELAY, value);
    wait_edges(260);
  endtask

  // Polls STATUS until the engine has been seen to finish its buffer
  task automatic wait_engine();
    int polls;
    polls = 0;
    while (busy_maybe) begin
      read_register(ADDRESS_STATUS);
      polls++;
      if (polls > 200) begin
        fail("engine never seen to finish");
        break;
      end
    end
  endtask

  task automatic wait_buffers(int count);
    int target;
    longint limit;
    target = swap_count + count;
    limit  = edge_count + longint'(count) * 4000 + 2000;
    while (swap_count < target) begin
      @(posedge clk);
      if (edge_count > limit) begin
        fail($sformatf("buffer %0d not filled", target));
        break;
      end
    end
  endtask

  task automatic read_coefficients();
    for (int index = 0; index < 8; index++) read_register(ADDRESS_COEF + index);
  endtask

  task automatic write_coefficients(coefficients_t values);
    for (int index = 0; index < 8; index++)
      reg_write(ADDRESS_COEF + index, coefficient_word(values[index]));
  endtask

  function automatic coefficients_t random_coefficients(int magnitude);
    coefficients_t values;
    for (int index = 0; index < 8; index++) begin
      values[index] = make_complex(random_signed(-magnitude, magnitude), random_signed(-magnitude, magnitude));
    end
    return values;
  endfunction

  function automatic logic [31:0] ctrl_word(bit corr_en, bit lms_en, int align_s, int align_n);
    return {26'h0, 2'(align_n), 2'(align_s), lms_en, corr_en};
  endfunction

  function automatic logic [31:0] lms_word(int decimation, int step);
    return {16'h0, 8'(decimation), 3'b000, 5'(step)};
  endfunction

  // Both resets at start, from whatever state the registers hold. With the
  // resets low from time 0 the synchronizers see no falling edge and are
  // cleared by the first clock edge instead, so nothing is judged before the
  // release.
  task automatic power_up();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #40.0;
    clear_of_edges();
    rst_n      = 1'b1;
    powered_up = 1;
    #(real'($urandom_range(0, 4000)) / 1000.0);
    clear_of_cfg_edges();
    cfg_rst_n = 1'b1;
    read_register(ADDRESS_ID);
  endtask

  // Keeps STATUS polled while the engine may run, and reads other
  // registers in between.
  bit poll_on;

  task automatic poll_loop();
    int choice;
    while (poll_on) begin
      if (busy_maybe) begin
        read_register(ADDRESS_STATUS);
      end else begin
        choice = $urandom_range(0, 9);
        if (choice < 5) read_register(ADDRESS_STATUS);
        else if (choice < 7) read_register(ADDRESS_SNAPSHOTS);
        else read_register(ADDRESS_COEF + $urandom_range(0, 7));
      end
    end
  endtask

  // ==========================================================================
  // Model self-test from hand-computed values
  // ==========================================================================

  function automatic void expect_value(string name, longint value, longint expected);
    if (value != expected) fail($sformatf("model self-test %s: %0d, expected %0d", name, value, expected));
  endfunction

  function automatic void expect_complex(string name, complex_t value, longint re, longint im);
    expect_value({name, " I"}, value.re, re);
    expect_value({name, " Q"}, value.im, im);
  endfunction

  function automatic void model_self_test();
    logic [111:0]  window;
    group_sums_t   sums;
    coefficients_t coefficients;
    logic [31:0]   z;
    complex_t      step;

    // Window X0 = 3+2j, X1 = -2+1j, Y0 = -1+4j, Y-1 = 2+2j, all else zero
    window = '0;
    window[16*3 +: 16] = symbol_word(make_complex(3, 2), make_complex(-1, 4));
    window[16*4 +: 16] = symbol_word(make_complex(-2, 1), make_complex(0, 0));
    window[16*2 +: 16] = symbol_word(make_complex(0, 0), make_complex(2, 2));

    // Pair S3 = X0 conj(X1) = -4-7j, triple T3X = S3 X1 = 15+10j
    expect_complex("pair S3", multiply_conjugate(make_complex(3, 2), make_complex(-2, 1)), -4, -7);
    expect_complex("triple T3X", multiply(make_complex(-4, -7), make_complex(-2, 1)), 15, 10);

    // Group sums: group 0 43 X0 and 43 Y0, group 1 Y -8+32j, group 2 -2+26j and -22+6j
    sums = scaled_sums(window);
    expect_complex("R'0X", sums[0], 4, 2);
    expect_complex("R'0Y", sums[1], -2, 5);
    expect_complex("R'1X", sums[2], 0, 0);
    expect_complex("R'1Y", sums[3], -1, 1);
    expect_complex("R'2X", sums[4], -1, 0);
    expect_complex("R'2Y", sums[5], -1, 0);
    expect_complex("R'3X", sums[6], 0, 0);
    expect_complex("R'3Y", sums[7], 0, 0);

    // Correction: X (8192 + 10000j) / 4096, Y (-5792 - 10800j) / 4096
    coefficients    = '0;
    coefficients[0] = make_complex(1000, 2000);
    coefficients[1] = make_complex(-2000, 300);
    coefficients[3] = make_complex(4096, 4096);
    coefficients[4] = make_complex(-8192, 0);
    coefficients[5] = make_complex(100, 200);
    expect_complex("D X", correction(coefficients, sums, 0), 2, 2);
    expect_complex("D Y", correction(coefficients, sums, 1), -2, -3);

    // Corrected sample with saturation both ways
    z = corrected(sample_word(make_complex(120, -127), make_complex(127, -126)), coefficients, sums, 1);
    expect_complex("z X", sample(z, 0), 118, -128);
    expect_complex("z Y", sample(z, 1), 127, -123);
    z = corrected(sample_word(make_complex(10, -20), make_complex(-5, 40)), coefficients, sums, 0);
    expect_complex("z off", sample(z, 0), 10, -20);

    // Error, saturated both ways at k = 15, and plain at k = 3
    expect_complex("e X sat", error(sample_word(make_complex(118, -128), make_complex(127, -123)),
                                    window[16*3 +: 16], 15, 0), 63, -64);
    expect_complex("e Y sat", error(sample_word(make_complex(118, -128), make_complex(127, -123)),
                                    window[16*3 +: 16], 15, 1), 63, -64);
    expect_complex("e X", error(z, window[16*3 +: 16], 3, 0), 1, -26);
    expect_complex("e Y", error(z, window[16*3 +: 16], 3, 1), -2, 28);

    // LMS step: (1 - 26j) conj(4 + 2j) = -48 - 106j, shift 3 gives -6 and -13
    step = lms_step(make_complex(1, -26), sums[0], 3);
    expect_complex("LMS step", step, -6, -13);
    expect_complex("LMS add", lms_apply(make_complex(1000, 2000), step), 994, 1987);
    expect_complex("LMS saturation", lms_apply(make_complex(32760, -32760), make_complex(100, -100)),
                   32767, -32768);

    // Rounding to nearest, ties to even
    expect_value("rne -1.5", round_even(-12, 3), -2);
    expect_value("rne -2.5", round_even(-20, 3), -2);
    expect_value("rne 2.5", round_even(20, 3), 2);
    expect_value("rne 1.5", round_even(12, 3), 2);
    expect_value("rne 3.5", round_even(7, 1), 4);
    expect_value("rne -0.5", round_even(-1, 1), 0);
    expect_value("rne 0.5", round_even(1, 1), 0);
    expect_value("rne -13.25", round_even(-106, 3), -13);
    expect_value("rne shift 0", round_even(100, 0), 100);
    expect_value("rne shift 31", round_even(-5, 31), 0);
    expect_value("rne -0.5 at 20", round_even(-524288, 20), 0);
    expect_value("rne 0.75 at 20", round_even(786432, 20), 1);
    expect_value("half up -0.5", round_half_up(-1, 1), 0);
    expect_value("half up 0.5", round_half_up(1, 1), 1);

    if (errors == 0) $display("model self-test passed");
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained traffic through a nonlinear channel, LMS adapting with the
  // correction applied
  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint window_outputs;

    channel_coef  = random_coefficients(3000);
    channel_scale = 4;
    channel_noise = 1;
    symbol_mode   = SYMBOLS_QAM;
    sample_mode   = SAMPLES_CHANNEL;

    reg_write(ADDRESS_ERRSCALE, 4);
    write_delay(24);
    reg_write(ADDRESS_LMS, lms_word(1, 6));
    reg_write(ADDRESS_CTRL, ctrl_word(1, 1, 1, 1));

    measure_on = 1;
    traffic_on = 1;
    poll_on    = 1;
    fork
      poll_loop();
    join_none

    wait_buffers(4);
    wait (!busy_maybe);
    wait_edges(300);
    measure_on     = 0;
    window_end     = measured_edge;
    window_outputs = valid_outputs;
    poll_on        = 0;
    wait (accesses_done == accesses_issued);
    read_coefficients();

    foreach (buffer_error_power[index])
      $display("buffer %0d: mean squared error %0.1f", index, buffer_error_power[index]);
    if (buffer_error_power.size() < 2 ||
        buffer_error_power[buffer_error_power.size() - 1] >= buffer_error_power[0])
      fail("the adaptation did not reduce the error");

    window_start = first_out_edge;
    report_figures(window_start, window_end, window_outputs);
    quiet_streams();
  endtask

  function automatic void report_figures(longint window_start, longint window_end, longint outputs);
    $display("FIGURE positions_per_cycle %0.3f",
             4.0 * real'(outputs) / real'(window_end - window_start + 1));
    $display("FIGURE latency_cycles %0d", first_out_edge - first_sym_edge);
    $display("%0d valid outputs in the window, %0d outputs checked bit-exactly in the run",
             outputs, checked_outputs);
    if (first_out_edge - first_sym_edge != OUTPUT_LATENCY)
      fail($sformatf("latency %0d cycles", first_out_edge - first_sym_edge));
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // One access of the reset sweeps: a write of ERRSCALE, a read of CTRL or a
  // write of a coefficient
  task automatic sweep_access(int kind);
    case (kind % 3)
      0: reg_write(ADDRESS_ERRSCALE, $urandom_range(1, 15));
      1: read_register(ADDRESS_CTRL);
      default: reg_write(ADDRESS_COEF + $urandom_range(0, 7), 32'($urandom));
    endcase
  endtask

  task automatic check_after_reset();
    read_register(ADDRESS_ERRSCALE);
    read_register(ADDRESS_CTRL);
    read_register(ADDRESS_STATUS);
    for (int index = 0; index < 8; index++) read_register(ADDRESS_COEF + index);
  endtask

  task automatic test_resets();
    real offset;

    symbol_mode = SYMBOLS_RANDOM;
    sample_mode = SAMPLES_RANDOM;
    gap_percent = 10;
    traffic_on  = 1;
    wait_edges(30);

    // Core reset at each cfg_clk phase of a request
    for (int index = 0; index < 45; index++) begin
      offset = -2.0 + 1.37 * real'(index);
      fork
        sweep_access(index);
        begin
          #(offset > 0.0 ? offset : 0.001);
          core_reset_pulse(index % 4 == 3 ? RESET_NS + 12.0 : RESET_NS);
        end
      join
      check_after_reset();
      wait_edges($urandom_range(0, 20));
    end

    // Configuration reset before each edge of a packet, responses held back
    // at random
    rsp_backpressure = 1;
    for (int index = 0; index < 36; index++) begin
      fork
        sweep_access(index);
        begin
          @(negedge cfg_clk);
          repeat (index / 3) @(posedge cfg_clk);
          #(0.2 + real'($urandom_range(0, 3500)) / 1000.0);
          cfg_reset_pulse(RESET_NS);
        end
      join
      check_after_reset();
      reg_write(ADDRESS_ERRSCALE, 5);
      read_register(ADDRESS_ERRSCALE);
    end
    rsp_backpressure = 0;

    // Configuration reset in mid-traffic with the correction applied and
    // both alignments changed: the registers return to their reset values at
    // the third clk edge, the coefficients stay.
    write_coefficients(random_coefficients(4000));
    quiet_streams();
    reg_write(ADDRESS_CTRL, ctrl_word(1, 0, 0, 2));
    traffic_on = 1;
    wait_edges(80);
    cfg_reset_pulse(RESET_NS);
    wait_edges(60);
    check_after_reset();

    // Both resets together, mid-traffic and mid-access
    for (int index = 0; index < 8; index++) begin
      fork
        sweep_access(index);
        begin
          #(real'($urandom_range(0, 40000)) / 1000.0);
          both_reset_pulse(RESET_NS);
        end
      join
      check_after_reset();
    end

    quiet_streams();
  endtask

  // --------------------------------------------------------------------------
  // Decoder latency and valid rules
  // --------------------------------------------------------------------------

  task automatic latency_phase(int delay, int written);
    write_delay(written);
    read_register(ADDRESS_DELAY);

    first_sym_edge = -1;
    first_out_edge = -1;
    measure_on     = 1;
    gap_percent      = 0;
    mismatch_percent = 0;
    traffic_on       = 1;
    for (int count = 0; count < 800 && first_out_edge < 0; count++) @(posedge clk);
    wait_edges(40);
    measure_on = 0;
    $display("DELAY %0d: latency %0d cycles", delay, first_out_edge - first_sym_edge);
    if (first_out_edge - first_sym_edge != OUTPUT_LATENCY)
      fail($sformatf("latency %0d cycles at DELAY %0d", first_out_edge - first_sym_edge, delay));

    // Valid gaps on both streams together, then on each alone
    gap_percent = 12;
    wait_edges(200);
    read_register(ADDRESS_STATUS);
    gap_percent      = 5;
    mismatch_percent = 12;
    wait_edges(delay + 200);
    read_register(ADDRESS_STATUS);
    reg_write(ADDRESS_STATUS, 32'h4);
    read_register(ADDRESS_STATUS);
    mismatch_percent = 0;
    wait_edges(delay + 40);
    reg_write(ADDRESS_STATUS, 32'h7);
    read_register(ADDRESS_STATUS);
  endtask

  // Each valid pattern held for L + 160 cycles at one L: both streams, the
  // soft symbols alone, both again, then gaps on each stream alone
  task automatic valid_pattern_phase(int delay);
    write_delay(delay);
    gap_percent      = 0;
    mismatch_percent = 0;
    traffic_on       = 1;
    wait_edges(delay + 160);
    smp_mask = 0;
    wait_edges(delay + 160);
    smp_mask = 1;
    wait_edges(delay + 160);
    mismatch_percent = 30;
    wait_edges(delay + 160);
    mismatch_percent = 0;
  endtask

  task automatic test_latency();
    int pattern_delays [10] = '{5, 18, 37, 50, 71, 90, 109, 127, 128, 200};

    symbol_mode = SYMBOLS_RANDOM;
    sample_mode = SAMPLES_RANDOM;
    write_coefficients(random_coefficients(6000));
    reg_write(ADDRESS_CTRL, ctrl_word(1, 0, 1, 1));
    reg_write(ADDRESS_ERRSCALE, 7);

    latency_phase(0, 0);
    latency_phase(240, 240);
    latency_phase(240, 255);
    latency_phase(97, 97);

    // Samples without soft symbols and soft symbols without samples
    quiet_streams();
    sym_mask   = 0;
    traffic_on = 1;
    wait_edges(150);
    read_register(ADDRESS_STATUS);
    sym_mask = 1;
    smp_mask = 0;
    wait_edges(150);
    smp_mask = 1;
    read_register(ADDRESS_STATUS);
    quiet_streams();

    // Sample valid delay, one L in each span of 16 below 128 and two above
    foreach (pattern_delays[index]) valid_pattern_phase(pattern_delays[index]);
    read_register(ADDRESS_STATUS);
    quiet_streams();
  endtask

  // --------------------------------------------------------------------------
  // Neighbor windows and the stream wrap
  // --------------------------------------------------------------------------

  task automatic neighbor_buffer(int align_s, int align_n);
    quiet_streams();
    reg_write(ADDRESS_CTRL, ctrl_word(0, 1, align_s, align_n));
    traffic_on = 1;
    wait_buffers(1);
    wait_engine();
    read_coefficients();
    read_register(ADDRESS_SNAPSHOTS);
    read_register(ADDRESS_STATUS);
    quiet_streams();
    reg_write(ADDRESS_CTRL, ctrl_word(0, 0, align_s, align_n));
  endtask

  task automatic test_neighbors();
    symbol_mode = SYMBOLS_RANDOM;
    sample_mode = SAMPLES_RANDOM;
    write_coefficients(random_coefficients(8000));
    reg_write(ADDRESS_ERRSCALE, 3);

    // Every setting on each side, 3 acting as 2
    for (int align_s = 0; align_s < 4; align_s++) begin
      for (int align_n = 0; align_n < 4; align_n++) begin
        quiet_streams();
        reg_write(ADDRESS_CTRL, ctrl_word(1, 0, align_s, align_n));
        traffic_on = 1;
        wait_edges(60);
      end
    end

    // Each overlap valid dropped in mid-traffic
    quiet_streams();
    reg_write(ADDRESS_CTRL, ctrl_word(1, 0, 1, 1));
    reg_write(ADDRESS_STATUS, 32'h7);
    traffic_on = 1;
    wait_edges(40);
    north_mask = 0;
    wait_edges(25);
    north_mask = 1;
    wait_edges(40);
    read_register(ADDRESS_STATUS);
    reg_write(ADDRESS_STATUS, 32'h1);
    read_register(ADDRESS_STATUS);
    south_mask = 0;
    wait_edges(25);
    south_mask = 1;
    wait_edges(40);
    read_register(ADDRESS_STATUS);
    reg_write(ADDRESS_STATUS, 32'h3);
    north_drop_percent = 8;
    south_drop_percent = 8;
    wait_edges(120);
    read_register(ADDRESS_STATUS);

    // Snapshots skip windows with a neighbor missing, at block 0 and block 31
    // settings and an ordinary one
    reg_write(ADDRESS_LMS, lms_word(1, 10));
    neighbor_buffer(1, 1);
    neighbor_buffer(2, 1);
    neighbor_buffer(1, 0);
    north_drop_percent = 0;
    south_drop_percent = 0;

    // Outputs through the adapted coefficients
    reg_write(ADDRESS_CTRL, ctrl_word(1, 0, 2, 0));
    traffic_on = 1;
    wait_edges(150);
    quiet_streams();
  endtask

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------

  function automatic coefficients_t extreme_coefficients();
    coefficients_t values;
    for (int index = 0; index < 8; index++) begin
      values[index] = make_complex($urandom_range(0, 1) ? 32767 : -32768,
                                   $urandom_range(0, 1) ? 32767 : -32768);
    end
    return values;
  endfunction

  task automatic test_saturation();
    coefficients_t start;

    // Corrected sample, widest products
    symbol_mode = SYMBOLS_MINIMUM;
    sample_mode = SAMPLES_EXTREME;
    reg_write(ADDRESS_CTRL, ctrl_word(1, 0, 1, 1));
    for (int round = 0; round < 4; round++) begin
      write_coefficients(extreme_coefficients());
      traffic_on = 1;
      wait_edges(60);
    end
    symbol_mode = SYMBOLS_RANDOM;
    write_coefficients(extreme_coefficients());
    wait_edges(100);

    // Error at k = 15, LMS add from near both limits
    quiet_streams();
    for (int index = 0; index < 8; index++) begin
      start[index] = make_complex((index % 2) ? -32700 : 32700, (index % 4 < 2) ? 32700 : -32700);
    end
    write_coefficients(start);
    reg_write(ADDRESS_ERRSCALE, 15);
    reg_write(ADDRESS_LMS, lms_word(1, 0));
    reg_write(ADDRESS_CTRL, ctrl_word(0, 1, 1, 1));
    traffic_on = 1;
    wait_buffers(1);
    wait_engine();
    read_coefficients();

    // Widest products in the engine, errors at both limits
    quiet_streams();
    symbol_mode = SYMBOLS_MINIMUM;
    reg_write(ADDRESS_ERRSCALE, 0);
    traffic_on = 1;
    wait_buffers(1);
    wait_engine();
    read_coefficients();

    // Corrected samples through the saturated coefficients
    quiet_streams();
    reg_write(ADDRESS_CTRL, ctrl_word(1, 0, 1, 1));
    traffic_on = 1;
    wait_edges(100);
    quiet_streams();

    $display("saturations: z %0d high %0d low, e %0d high %0d low, coefficient %0d high %0d low",
             model.saturations[0], model.saturations[1], model.saturations[2],
             model.saturations[3], model.saturations[4], model.saturations[5]);
    foreach (model.saturations[index]) begin
      if (model.saturations[index] == 0) fail("a saturation limit was never reached");
    end
  endtask

  // --------------------------------------------------------------------------
  // Rounding to nearest, ties to even
  // --------------------------------------------------------------------------

  task automatic test_rounding();
    int       ties;
    int       updates;
    longint   even_drift;
    longint   up_drift;
    complex_t product;

    symbol_mode = SYMBOLS_SPARSE;
    sample_mode = SAMPLES_TIES;
    write_coefficients(random_coefficients(200));
    reg_write(ADDRESS_ERRSCALE, 0);
    reg_write(ADDRESS_LMS, lms_word(1, 1));
    reg_write(ADDRESS_CTRL, ctrl_word(0, 1, 1, 1));
    traffic_on = 1;

    ties       = 0;
    updates    = 0;
    even_drift = 0;
    up_drift   = 0;
    for (int buffer = 0; buffer < 3; buffer++) begin
      wait_buffers(1);
      for (int index = 0; index < 8; index++) begin
        for (int address = 0; address < BUFFER_SIZE; address++) begin
          product = model.products[index][address];
          if (product.re != 0 || product.im != 0) begin
            updates++;
            if (product.re % 2 != 0 && product.im % 2 != 0) ties++;
            even_drift += round_even(product.re, 1) + round_even(product.im, 1);
            up_drift   += round_half_up(product.re, 1) + round_half_up(product.im, 1);
          end
        end
      end
      wait_engine();
      read_coefficients();
    end

    $display("rounding: %0d updates, %0d exact ties; sum of steps %0d with ties to even, %0d with ties up",
             updates, ties, even_drift, up_drift);
    if (updates == 0 || ties != updates) fail("the rounding run did not make every update a tie");
    quiet_streams();
  endtask

  // --------------------------------------------------------------------------
  // Decimation and buffer handling
  // --------------------------------------------------------------------------

  task automatic test_decimation();
    int decimations [4] = '{1, 2, 4, 13};
    logic [31:0] count;

    symbol_mode        = SYMBOLS_QAM;
    sample_mode        = SAMPLES_RANDOM;
    gap_percent        = 15;
    north_drop_percent = 3;
    south_drop_percent = 3;
    reg_write(ADDRESS_ERRSCALE, 3);
    write_coefficients(random_coefficients(1000));

    foreach (decimations[choice]) begin
      quiet_streams();
      reg_write(ADDRESS_LMS, lms_word(decimations[choice], 9));
      reg_write(ADDRESS_CTRL, ctrl_word(0, 1, 1, 1));
      traffic_on = 1;
      for (int buffer = 0; buffer < (choice == 3 ? 1 : 2); buffer++) begin
        wait_buffers(1);
        wait_engine();
        read_coefficients();
        read_register(ADDRESS_SNAPSHOTS);
      end
      quiet_streams();
      reg_write(ADDRESS_CTRL, ctrl_word(0, 0, 1, 1));
    end

    // LMS_EN cleared while the engine works: the buffer is finished, capture
    // stops
    reg_write(ADDRESS_LMS, lms_word(1, 9));
    reg_write(ADDRESS_CTRL, ctrl_word(0, 1, 1, 1));
    traffic_on = 1;
    wait_buffers(1);
    reg_write(ADDRESS_CTRL, ctrl_word(0, 0, 1, 1));
    wait_engine();
    read_coefficients();
    reg_read(ADDRESS_SNAPSHOTS, count);
    wait_edges(300);
    read_register(ADDRESS_SNAPSHOTS);

    // Read-back coefficients against the slices
    gap_percent = 5;
    read_coefficients();
    reg_write(ADDRESS_CTRL, ctrl_word(1, 0, 1, 1));
    wait_edges(300);
    quiet_streams();
  endtask

  // --------------------------------------------------------------------------
  // Configuration writes meeting LMS updates
  // --------------------------------------------------------------------------

  task automatic test_coefficients();
    real offset;

    symbol_mode      = SYMBOLS_RANDOM;
    sample_mode      = SAMPLES_RANDOM;
    rsp_backpressure = 1;
    reg_write(ADDRESS_ERRSCALE, 2);
    write_coefficients(random_coefficients(3000));
    reg_write(ADDRESS_LMS, lms_word(1, 9));
    reg_write(ADDRESS_CTRL, ctrl_word(0, 1, 1, 1));
    traffic_on = 1;

    for (int buffer = 0; buffer < 3; buffer++) begin
      wait_buffers(1);
      read_register(ADDRESS_COEF + 0);
      reg_write(ADDRESS_COEF + 3, 32'($urandom));
      read_register(ADDRESS_COEF + 1);
      reg_write(ADDRESS_COEF + 6 - buffer, 32'($urandom));
      read_register(ADDRESS_COEF + 3);
      read_register(ADDRESS_COEF + 0);
      wait_engine();
      read_coefficients();
    end

    // Store and slices agree: outputs through the read-back values
    quiet_streams();
    reg_write(ADDRESS_CTRL, ctrl_word(1, 0, 1, 1));
    traffic_on = 1;
    wait_edges(200);

    // Writes during traffic with the correction applied
    for (int round = 0; round < 6; round++) begin
      reg_write(ADDRESS_COEF + $urandom_range(0, 7), 32'($urandom));
      wait_edges(40);
    end
    read_coefficients();
    wait_edges(60);

    // Configuration reset while a coefficient write waits for the engine,
    // and a new packet right after it. LMS and ERRSCALE are kept at their
    // reset values, because the reset would otherwise change the step while
    // the engine works.
    for (int index = 0; index < 15; index++) begin
      quiet_streams();
      reg_write(ADDRESS_ERRSCALE, 0);
      reg_write(ADDRESS_LMS, LMS_RESET);
      reg_write(ADDRESS_CTRL, ctrl_word(0, 1, 1, 1));
      traffic_on = 1;
      wait_buffers(1);
      read_register(ADDRESS_STATUS);
      offset = 10.0 + 7.0 * real'(index) + real'($urandom_range(0, 4000)) / 1000.0;
      fork
        begin
          reg_write(ADDRESS_COEF + index % 8, 32'($urandom));
          packet_after_reset(index % 5, ADDRESS_COEF + (index + 3) % 8);
        end
        begin
          #(offset);
          cfg_reset_pulse(RESET_NS);
        end
      join
      wait_engine();
      read_coefficients();
      read_register(ADDRESS_ERRSCALE);
    end
    rsp_backpressure = 0;
    quiet_streams();
  endtask

  // First packet after a configuration reset
  task automatic packet_after_reset(int kind, int coef_address);
    case (kind)
      0: read_register(ADDRESS_ERRSCALE);
      1: read_register(coef_address);
      2: begin
        reg_write(coef_address, 32'($urandom));
        read_register(coef_address);
      end
      3: read_register(ADDRESS_ID);
      default: begin
        reg_write(ADDRESS_ERRSCALE, 6);
        read_register(ADDRESS_ERRSCALE);
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Review cases
  // --------------------------------------------------------------------------

  task automatic test_review();
    real offset;

    // Core reset in mid-traffic with the LMS at decimation 4 and L = 240.
    // The configuration registers keep their values, so both streams resume
    // at once and the delayed sample valid stays low for 240 cycles.
    channel_coef  = random_coefficients(2000);
    channel_scale = 4;
    symbol_mode   = SYMBOLS_QAM;
    sample_mode   = SAMPLES_CHANNEL;
    reg_write(ADDRESS_ERRSCALE, 4);
    write_delay(240);
    reg_write(ADDRESS_LMS, lms_word(4, 8));
    reg_write(ADDRESS_CTRL, ctrl_word(0, 1, 1, 1));
    traffic_on = 1;
    wait_buffers(1);
    wait_engine();
    read_coefficients();
    while (model.fill < 30) @(posedge clk);
    core_reset_pulse(RESET_NS);
    read_register(ADDRESS_SNAPSHOTS);
    wait_buffers(1);
    wait_engine();
    read_coefficients();
    read_register(ADDRESS_SNAPSHOTS);
    read_register(ADDRESS_STATUS);
    quiet_streams();
    write_delay(0);

    // Core reset at each stage of a coefficient write
    symbol_mode = SYMBOLS_RANDOM;
    sample_mode = SAMPLES_RANDOM;
    traffic_on  = 1;
    writes_cleared  = 0;
    writes_repeated = 0;
    reg_write(ADDRESS_CTRL, ctrl_word(1, 0, 1, 1));
    for (int index = 0; index < 64; index++) begin
      wait_edges(20);
      offset = 0.3 + 0.6 * real'(index) + real'($urandom_range(0, 300)) / 1000.0;
      fork
        reg_write(ADDRESS_COEF + index % 8, 32'($urandom));
        begin
          #(offset);
          core_reset_pulse(RESET_NS);
        end
      join
      for (int slot = 0; slot < 8; slot++) read_register(ADDRESS_COEF + slot);
      wait_edges(40);
    end
    $display("coefficient writes met by a core reset: %0d cleared, %0d issued again after it",
             writes_cleared, writes_repeated);
    quiet_streams();
  endtask

  // --------------------------------------------------------------------------
  // ERRSCALE changed while snapshots are captured
  // --------------------------------------------------------------------------

  task automatic wait_fill(int target);
    longint limit;
    limit = edge_count + 4000;
    while (model.fill < target && edge_count < limit) @(posedge clk);
  endtask

  // One buffer after the writes of its setup, read back once the engine has
  // finished. A clean buffer has no snapshot near a write and must match the
  // model exactly, a mixed one must hold at least one.
  typedef enum int {BUFFER_CLEAN, BUFFER_MIXED, BUFFER_EITHER} buffer_kind_t;

  task automatic errscale_buffer(buffer_kind_t kind);
    wait_buffers(1);
    if (mixed_snapshots.size() == 0) begin
      fail("no buffer was handed");
    end else if (kind == BUFFER_CLEAN && mixed_snapshots[$] != 0) begin
      fail($sformatf("buffer meant to be clean has %0d snapshots near an ERRSCALE write", mixed_snapshots[$]));
    end else if (kind == BUFFER_MIXED && mixed_snapshots[$] == 0) begin
      fail("buffer meant to straddle an ERRSCALE write has no snapshot near it");
    end
    if (kind == BUFFER_CLEAN && !(model.engine_running && model.coef_state[0] == COEF_ADAPTING))
      fail("clean buffer started from coefficients that the model does not know");
    wait_engine();
    read_coefficients();
    check_scale_outcome();
  endtask

  task automatic test_errscale();
    string buffers;

    channel_coef  = random_coefficients(1500);
    channel_scale = 4;
    channel_noise = 2;
    symbol_mode   = SYMBOLS_QAM;
    sample_mode   = SAMPLES_CHANNEL;
    write_delay(31);
    write_coefficients(random_coefficients(3000));
    reg_write(ADDRESS_ERRSCALE, 4);
    reg_write(ADDRESS_LMS, lms_word(32, 7));
    reg_write(ADDRESS_CTRL, ctrl_word(0, 1, 1, 1));
    traffic_on = 1;

    // Correction off: a change in mid-buffer, then a clean buffer
    wait_fill(20);
    reg_write(ADDRESS_ERRSCALE, 11);
    errscale_buffer(BUFFER_MIXED);
    wait_fill(4);
    read_register(ADDRESS_ERRSCALE);
    errscale_buffer(BUFFER_CLEAN);

    // A change at the last snapshot of a buffer, which may reach the first
    // of the next
    wait_fill(63);
    reg_write(ADDRESS_ERRSCALE, 1);
    errscale_buffer(BUFFER_MIXED);
    errscale_buffer(BUFFER_EITHER);
    errscale_buffer(BUFFER_CLEAN);

    // Correction on, two changes in one buffer, then a clean buffer
    reg_write(ADDRESS_CTRL, ctrl_word(1, 1, 1, 1));
    errscale_buffer(BUFFER_CLEAN);
    wait_fill(12);
    reg_write(ADDRESS_ERRSCALE, 15);
    wait_fill(40);
    reg_write(ADDRESS_ERRSCALE, 6);
    errscale_buffer(BUFFER_MIXED);
    errscale_buffer(BUFFER_CLEAN);

    buffers = "";
    foreach (mixed_snapshots[index]) buffers = {buffers, $sformatf(" %0d", mixed_snapshots[index])};
    $display("ERRSCALE run: snapshots near a write in each buffer:%s", buffers);
    $display("ERRSCALE run: %0d corrected outputs compared while a change was on its way", scale_outputs);
    if (scale_outputs == 0) fail("no corrected output was compared around an ERRSCALE write");
    quiet_streams();
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic write_and_read(int address, logic [31:0] value);
    reg_write(address, value);
    read_register(address);
  endtask

  task automatic read_all_registers();
    int unmapped [12] = '{8'h07, 8'h08, 8'h0F, 8'h18, 8'h1F, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hAA, 8'hFE, 8'hFF};
    for (int address = 0; address <= ADDRESS_SNAPSHOTS; address++) read_register(address);
    for (int index = 0; index < 8; index++) read_register(ADDRESS_COEF + index);
    foreach (unmapped[index]) read_register(unmapped[index]);
  endtask

  task automatic test_registers();
    int unmapped [6] = '{8'h07, 8'h0F, 8'h18, 8'h55, 8'h80, 8'hFF};

    rsp_backpressure = 1;

    // Reset values
    read_all_registers();

    // Read and write, reserved bits, clamps
    foreach (unmapped[index]) reg_write(unmapped[index], 32'hFFFFFFFF);
    reg_write(ADDRESS_ID, 32'h0);
    reg_write(ADDRESS_SNAPSHOTS, 32'hFFFF);
    reg_write(ADDRESS_STATUS, 32'hFFFFFFF8);
    read_all_registers();

    write_and_read(ADDRESS_CTRL, 32'hFFFFFFFF);
    write_and_read(ADDRESS_CTRL, 32'h0);
    write_and_read(ADDRESS_CTRL, 32'($urandom));
    write_and_read(ADDRESS_DELAY, 32'hFFFFFF05);
    write_and_read(ADDRESS_DELAY, 240);
    write_and_read(ADDRESS_DELAY, 241);
    write_and_read(ADDRESS_DELAY, 32'hFF);
    write_and_read(ADDRESS_DELAY, 1);
    write_and_read(ADDRESS_ERRSCALE, 32'hFFFFFFF7);
    write_and_read(ADDRESS_ERRSCALE, 32'($urandom));
    write_and_read(ADDRESS_LMS, 32'hFFFFFFFF);
    write_and_read(ADDRESS_LMS, 32'hFFFF00E0);
    write_and_read(ADDRESS_LMS, 32'($urandom));
    for (int index = 0; index < 8; index++) begin
      write_and_read(ADDRESS_COEF + index, 32'($urandom));
      write_and_read(ADDRESS_COEF + index, (index % 2) ? 32'h80008000 : 32'h7FFF7FFF);
    end
    read_all_registers();

    // Sticky bits: set, cleared one at a time, and held by an event in the
    // cycle of the clearing write
    write_delay(3);
    reg_write(ADDRESS_CTRL, ctrl_word(0, 0, 1, 1));
    reg_write(ADDRESS_STATUS, 32'h7);
    read_register(ADDRESS_STATUS);
    symbol_mode        = SYMBOLS_RANDOM;
    sample_mode        = SAMPLES_RANDOM;
    mismatch_percent   = 10;
    north_drop_percent = 10;
    south_drop_percent = 10;
    traffic_on         = 1;
    wait_edges(100);
    mismatch_percent   = 0;
    north_drop_percent = 0;
    south_drop_percent = 0;
    wait_edges(40);
    read_register(ADDRESS_STATUS);
    reg_write(ADDRESS_STATUS, 32'h1);
    read_register(ADDRESS_STATUS);
    reg_write(ADDRESS_STATUS, 32'h2);
    read_register(ADDRESS_STATUS);
    reg_write(ADDRESS_STATUS, 32'h4);
    read_register(ADDRESS_STATUS);

    north_mask = 0;
    south_mask = 0;
    smp_mask   = 0;
    wait_edges(30);
    reg_write(ADDRESS_STATUS, 32'h7);
    wait_edges(30);
    read_register(ADDRESS_STATUS);
    north_mask = 1;
    south_mask = 1;
    smp_mask   = 1;
    wait_edges(40);
    reg_write(ADDRESS_STATUS, 32'h7);
    read_register(ADDRESS_STATUS);
    read_all_registers();
    rsp_backpressure = 0;
    quiet_streams();

    // Each reset alone, every register read against the model
    set_registers();
    core_reset_pulse(RESET_NS);
    read_all_registers();
    set_registers();
    cfg_reset_pulse(RESET_NS);
    read_all_registers();
  endtask

  task automatic set_registers();
    reg_write(ADDRESS_CTRL, 32'h2D);
    write_delay(77);
    reg_write(ADDRESS_ERRSCALE, 9);
    reg_write(ADDRESS_LMS, lms_word(10, 7));
    write_coefficients(random_coefficients(30000));
    mismatch_percent = 20;
    traffic_on       = 1;
    wait_edges(120);
    quiet_for_delay();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "resets":       test_resets();
      "latency":      test_latency();
      "neighbors":    test_neighbors();
      "saturation":   test_saturation();
      "rounding":     test_rounding();
      "decimation":   test_decimation();
      "coefficients": test_coefficients();
      "review":       test_review();
      "registers":    test_registers();
      "errscale":     test_errscale();
      default:        fail({"unknown test ", test_name});
    endcase
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin
    errors      = 0;
    swap_count  = 0;
    poll_on     = 0;
    watchdog_ns = 100000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    model_self_test();
    power_up();
    run_test();
    wait_edges(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1.0;
    #(watchdog_ns);
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
