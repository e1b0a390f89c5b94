// ============================================================================
// power_up_tb.sv : LMS adaptation from power-up with unknown memories
// ============================================================================

`timescale 1ns/1ps

module power_up_tb;

  import nle_model::*;

  localparam real CLK_PERIOD     = 0.9756;
  localparam real CFG_CLK_PERIOD = 4.0;
  localparam real RESET_LENGTH   = 20.0;

  localparam logic [31:0] ID_VALUE = 32'h4E4C4501;

  // A later revision's RTL gives its own ID as +id=HEX (tests/fast.mk).
  logic [31:0] id_value = ID_VALUE;
  initial void'($value$plusargs("id=%h", id_value));

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL      = 8'h01;
  localparam logic [7:0] ADDRESS_DELAY     = 8'h02;
  localparam logic [7:0] ADDRESS_ERRSCALE  = 8'h03;
  localparam logic [7:0] ADDRESS_LMS       = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h05;
  localparam logic [7:0] ADDRESS_SNAPSHOTS = 8'h06;
  localparam logic [7:0] ADDRESS_COEF      = 8'h10;

  // DELAY changes only with the streams idle until 256 cycles after its
  // response. The engine is taken to start within 16 cycles of the hand-over,
  // as in the sign-off bench.
  localparam int DELAY_SETTLE  = 256;
  localparam int ENGINE_START  = 16;
  localparam int SETTLE_EDGES  = 16;
  localparam int BUFFERS       = 3;
  localparam int CFG_TIMEOUT   = 400;
  localparam int RUN_LIMIT     = 12000;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         smp_in_valid;
  logic [127:0] smp_in_data;
  logic         sym_in_valid;
  logic [63:0]  sym_in_data;
  logic         ovl_n_in_valid;
  logic [47:0]  ovl_n_in_data;
  logic         ovl_s_in_valid;
  logic [47:0]  ovl_s_in_data;
  logic         cfg_req_valid;
  logic [31:0]  cfg_req_data;
  logic         cfg_rsp_ready;
  logic         scan_en;
  logic [21:0]  scan_in;

  wire          ovl_n_out_valid;
  wire  [47:0]  ovl_n_out_data;
  wire          ovl_s_out_valid;
  wire  [47:0]  ovl_s_out_data;
  wire          eq_out_valid;
  wire  [127:0] eq_out_data;
  wire          cfg_req_ready;
  wire          cfg_rsp_valid;
  wire  [31:0]  cfg_rsp_data;
  wire  [21:0]  scan_out;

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

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(CFG_CLK_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  int seed = 1;
  int delay = 240;
  bit correction;
  bit gaps;

  nle_reference model = new();

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("delay=%d", delay));
    correction = $test$plusargs("correction");
    gaps = $test$plusargs("gaps");
  end

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 10) $error("%s at %0.3f ns", message, $realtime);
  endfunction

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  // Every register and memory word starts unknown. Both resets are held from
  // the start for their minimum length, and every input is unknown until they
  // are released.
  bit released = 1'b0;

  initial begin
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    released  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  // Data is unknown whenever its valid is low, so the idle cycles before the
  // streams start fill the sample memory with unknown words as well.
  longint edge_count  = 0;
  int     rise_count  = 0;
  bit     traffic     = 1'b0;
  longint start_edge  = -1;

  function automatic logic [127:0] random_bits();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic draw_valid();
    return traffic && (!gaps || $urandom_range(9) != 0);
  endfunction

  initial begin
    smp_in_valid   = 1'bx;
    smp_in_data    = 'x;
    sym_in_valid   = 1'bx;
    sym_in_data    = 'x;
    ovl_n_in_valid = 1'bx;
    ovl_n_in_data  = 'x;
    ovl_s_in_valid = 1'bx;
    ovl_s_in_data  = 'x;
    wait (released);
    process::self().srandom(seed);
    forever begin
      @(negedge clk);
      if (traffic && start_edge < 0) start_edge = edge_count + 1;
      smp_in_valid   = draw_valid();
      smp_in_data    = smp_in_valid ? random_bits() : 'x;
      sym_in_valid   = draw_valid();
      sym_in_data    = sym_in_valid ? random_bits() : 'x;
      ovl_n_in_valid = traffic;
      ovl_n_in_data  = traffic ? random_bits() : 'x;
      ovl_s_in_valid = traffic;
      ovl_s_in_data  = traffic ? random_bits() : 'x;
    end
  end

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  longint last_coef_edge = 0;
  longint handed_edge    = -1;
  int     handed         = 0;
  int     rejected       = 0;
  int     checked        = 0;
  bit     engine_due     = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    rise_count = rst_n ? rise_count + 1 : 0;
    model.record_inputs(edge_count, released && rise_count >= 6,
                        sym_in_valid === 1'b1, sym_in_data, smp_in_valid === 1'b1, smp_in_data,
                        ovl_n_in_valid === 1'b1, ovl_n_in_data, ovl_s_in_valid === 1'b1, ovl_s_in_data);
    model.process_window(edge_count - 2);
    if (model.engine_running) last_coef_edge = edge_count;
  end

  // Outputs due at the next edge. Unknown data is a failure even where the
  // coefficients are adapting and the data cannot be predicted.
  always @(negedge clk) begin
    longint       e;
    bit           valid;
    logic [127:0] sample_in;
    logic [159:0] window;
    logic [127:0] expected;

    e = edge_count + 1;
    void'(model.output_due(e, valid, sample_in, window));
    if (released && rise_count >= 6) begin
      if (eq_out_valid !== valid) begin
        fail($sformatf("eq_out_valid %b, expected %b", eq_out_valid, valid));
      end else if (!valid && eq_out_data !== '0) begin
        fail($sformatf("eq_out_data %h while eq_out_valid is low", eq_out_data));
      end else if (valid && $isunknown(eq_out_data)) begin
        fail($sformatf("eq_out_data %h unknown while valid", eq_out_data));
      end else if (valid && (!model.corr_en ||
                             (model.coefficients_known() && e - OUTPUT_LATENCY >= last_coef_edge + SETTLE_EDGES))) begin
        expected = model.expected_output(sample_in, window);
        checked++;
        if (eq_out_data !== expected) fail($sformatf("eq_out_data %h, expected %h", eq_out_data, expected));
      end
    end

    if (model.pending && model.pending_edge + OUTPUT_LATENCY == e && !valid && model.pending_edge < start_edge + delay)
      rejected++;
    if (model.observe_output(e, eq_out_data)) begin
      handed++;
      handed_edge = e;
      engine_due  = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration packets
  // --------------------------------------------------------------------------

  longint header_edge;

  // Ready is a register output, so its value at a falling edge holds until
  // the next rising edge, where the word is taken.
  task automatic send_word(input logic [31:0] word, output bit timed_out);
    logic accepted;
    int   waited;
    waited = 0;
    cfg_req_valid = 1'b1;
    cfg_req_data  = word;
    do begin
      accepted = cfg_req_ready;
      @(negedge cfg_clk);
      waited++;
    end while (accepted !== 1'b1 && waited < CFG_TIMEOUT);
    cfg_req_valid = 1'b0;
    cfg_req_data  = 'x;
    timed_out = accepted !== 1'b1;
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value,
                        output logic [31:0] response);
    bit   timed_out;
    int   waited;
    logic taken;
    response = 'x;
    @(negedge cfg_clk);
    send_word({write, 23'd0, address}, timed_out);
    header_edge = edge_count;
    if (!timed_out && write) send_word(value, timed_out);
    if (timed_out) begin
      fail($sformatf("request to %h not accepted", address));
      return;
    end
    waited = 0;
    do begin
      taken    = cfg_rsp_valid;
      response = cfg_rsp_data;
      @(negedge cfg_clk);
      waited++;
    end while (taken !== 1'b1 && waited < CFG_TIMEOUT);
    if (taken !== 1'b1) fail($sformatf("no response from %h", address));
    else if ($isunknown(response)) fail($sformatf("response %h from %h unknown", response, address));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] response;
    access(1'b1, address, value, response);
    if (response !== {1'b1, 23'd0, address}) fail($sformatf("write response %h", response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  bit exact_read [BUFFERS + 1][COEFFICIENT_COUNT];
  int coef_reads = 0;
  int rotation   = 0;

  task automatic read_coefficient(int index);
    logic [31:0] value;
    read_register(ADDRESS_COEF + 8'(index), value);
    coef_reads++;
    if (model.coef_state[index] == COEF_KNOWN && !model.engine_running && handed <= BUFFERS)
      exact_read[handed][index] = 1'b1;
    if (!model.read_coefficient(index, coefficient(value)))
      fail($sformatf("COEF %0d read %h, model %h (%s)", index, value,
                     coefficient_word(model.coef[index]), model.coef_state[index].name()));
  endtask

  // Each read is judged against the model: the exact value while the
  // coefficients are static, a point of the update sequence while the
  // engine works. While a buffer is due, one coefficient is read between
  // reads of STATUS, and the first STATUS begun after the engine start that
  // shows it idle ends the buffer.
  task automatic poll_coefficients();
    logic [31:0] value;
    if (engine_due) begin
      read_coefficient(rotation);
      rotation = (rotation + 1) % COEFFICIENT_COUNT;
    end else begin
      for (int index = 0; index < COEFFICIENT_COUNT; index++) read_coefficient(index);
    end
    read_register(ADDRESS_STATUS, value);
    if (engine_due && header_edge >= handed_edge + ENGINE_START && !value[8]) begin
      model.finish_engine();
      engine_due     = 1'b0;
      last_coef_edge = edge_count;
    end else if (engine_due && edge_count > handed_edge + 700) begin
      fail("engine still busy 700 cycles after its buffer was handed");
      engine_due = 1'b0;
    end
  endtask

  function automatic logic [31:0] random_coefficient();
    return {16'($urandom_range(0, 4000) - 2000), 16'($urandom_range(0, 4000) - 2000)};
  endfunction

  initial begin
    logic [31:0] value;
    longint      delay_edge;
    int          accepted;
    string       verdict;

    cfg_req_valid = 1'bx;
    cfg_req_data  = 'x;
    cfg_rsp_ready = 1'bx;
    wait (released);
    process::self().srandom(seed + 1);
    cfg_req_valid = 1'b0;
    cfg_rsp_ready = 1'b1;

    // Configuration after power-up, streams idle
    read_register(ADDRESS_ID, value);
    if (value !== id_value) fail($sformatf("ID read %h", value));
    write_register(ADDRESS_DELAY, delay);
    delay_edge  = edge_count;
    model.delay = delay;
    write_register(ADDRESS_ERRSCALE, 4);
    model.err_scale = 4;
    write_register(ADDRESS_LMS, {16'h0, 8'd1, 3'b000, 5'd9});
    model.step       = 9;
    model.decimation = 1;
    if (correction) begin
      for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
        value = random_coefficient();
        write_register(ADDRESS_COEF + 8'(index), value);
        model.write_coefficient(index, coefficient(value), 1'b0);
      end
    end
    write_register(ADDRESS_CTRL, {26'h0, 2'd1, 2'd1, 1'b1, correction});
    model.corr_en = correction;
    model.set_lms_enable(1'b1);
    while (edge_count < delay_edge + DELAY_SETTLE) @(posedge clk);

    // Both streams start at once, so that capture begins while the delay
    // line still returns the words of the idle cycles.
    traffic = 1'b1;
    while (handed < BUFFERS || engine_due) begin
      poll_coefficients();
      if (handed >= BUFFERS) traffic = 1'b0;
      if (edge_count > start_edge + RUN_LIMIT) begin
        fail($sformatf("%0d of %0d buffers adapted", handed, BUFFERS));
        break;
      end
    end
    poll_coefficients();

    // Accepted snapshots, with the streams stopped
    repeat (40) @(posedge clk);
    read_register(ADDRESS_SNAPSHOTS, value);
    accepted = model.accept_edges.size();
    if (value !== 32'(accepted[15:0])) fail($sformatf("SNAPSHOTS read %h, %0d accepted", value, accepted));

    // Every buffer must have been read back exactly, and capture must have
    // been attempted before the delay line was written through.
    for (int buffer = 1; buffer <= BUFFERS; buffer++) begin
      for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
        if (!exact_read[buffer][index])
          fail($sformatf("buffer %0d: COEF %0d not read while static", buffer, index));
      end
    end
    if (rejected == 0) fail("no snapshot was attempted before the delay line was written through");

    verdict = $sformatf("%0d buffers from edge %0d with DELAY %0d, %0d early snapshots rejected, %0d accepted, %0d coefficient reads, %0d outputs compared",
                        handed, start_edge, delay, rejected, accepted, coef_reads, checked);
    if (failures == 0) $display("FOUR STATE PASS: %s", verdict);
    else $display("FOUR STATE FAIL: %0d failures; %s", failures, verdict);
    $finish;
  end

endmodule
