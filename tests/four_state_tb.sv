// ============================================================================
// four_state_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD     = 0.9756;
  localparam real CFG_CLK_PERIOD = 4.0;
  localparam real RESET_LENGTH   = 20.0;
  localparam int  RUN_CYCLES     = 1000;

  // Each reset acts from the third edge of its clock after it is asserted.
  localparam int  RESET_EDGES    = 3;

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
  always #(CFG_CLK_PERIOD / 2) cfg_clk = ~cfg_clk;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Every register starts unknown. Both resets are asserted together from
  // the start for exactly their minimum length. An unknown reset pin is not
  // driven, because the synchronizers would take it as released.
  logic traffic;
  logic released = 1'b0;
  int   seed = 1;

  initial begin
    traffic = $test$plusargs("traffic");
    void'($value$plusargs("seed=%d", seed));
    scan_en   = 1'b0;
    scan_in   = 'x;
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

  // Inputs stay unknown through the reset, and data is unknown whenever its
  // valid is low.
  function automatic logic [127:0] random_bits();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic draw_valid();
    return traffic && ($urandom_range(3) != 0);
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
      smp_in_valid   = draw_valid();
      smp_in_data    = smp_in_valid ? random_bits() : 'x;
      sym_in_valid   = draw_valid();
      sym_in_data    = sym_in_valid ? random_bits() : 'x;
      ovl_n_in_valid = draw_valid();
      ovl_n_in_data  = ovl_n_in_valid ? random_bits() : 'x;
      ovl_s_in_valid = draw_valid();
      ovl_s_in_data  = ovl_s_in_valid ? random_bits() : 'x;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration packets
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDRESSES [16] = '{
    8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h10,
    8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h20
  };

  int words_taken = 0;

  // Ready is a register output, so its value at a falling edge holds until
  // the next rising edge, where the word is taken.
  task automatic send_word(input logic [31:0] word);
    logic accepted;
    cfg_req_valid = 1'b1;
    cfg_req_data  = word;
    do begin
      accepted = cfg_req_ready;
      @(negedge cfg_clk);
    end while (accepted !== 1'b1);
    words_taken++;
    cfg_req_valid = 1'b0;
    cfg_req_data  = 'x;
  endtask

  initial begin
    logic write;
    cfg_req_valid = 1'bx;
    cfg_req_data  = 'x;
    wait (released);
    process::self().srandom(seed + 1);
    @(negedge cfg_clk);
    cfg_req_valid = 1'b0;
    while (traffic) begin
      repeat ($urandom_range(3)) @(negedge cfg_clk);
      write = $urandom_range(1);
      send_word({write, 23'd0, ADDRESSES[$urandom_range(15)]});
      if (write) begin
        send_word($urandom);
      end
    end
  end

  initial begin
    cfg_rsp_ready = 1'bx;
    wait (released);
    process::self().srandom(seed + 2);
    forever begin
      @(negedge cfg_clk);
      cfg_rsp_ready = traffic ? $urandom_range(1) : 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int core_checked   = 0;
  int config_checked = 0;
  int unknown        = 0;
  int outputs_valid  = 0;

  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $error("%s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endtask

  initial begin
    wait (rst_n === 1'b0);
    repeat (RESET_EDGES) @(posedge clk);
    forever begin
      @(negedge clk);
      report_unknown("eq_out_valid", eq_out_valid);
      report_unknown("ovl_n_out_valid", ovl_n_out_valid);
      report_unknown("ovl_s_out_valid", ovl_s_out_valid);
      outputs_valid += (eq_out_valid === 1'b1);
      core_checked++;
    end
  end

  initial begin
    wait (cfg_rst_n === 1'b0);
    repeat (RESET_EDGES) @(posedge cfg_clk);
    forever begin
      @(negedge cfg_clk);
      report_unknown("cfg_req_ready", cfg_req_ready);
      report_unknown("cfg_rsp_valid", cfg_rsp_valid);
      config_checked++;
    end
  end

  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk);
    if (unknown == 0) begin
      $display("FOUR STATE PASS: %0d clk and %0d cfg_clk cycles checked, %0d outputs valid, %0d request words taken",
               core_checked, config_checked, outputs_valid, words_taken);
    end else begin
      $display("FOUR STATE FAIL: %0d unknown control outputs in %0d clk and %0d cfg_clk cycles",
               unknown, core_checked, config_checked);
    end
    $finish;
  end

endmodule
