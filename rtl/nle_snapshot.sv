// ============================================================================
// nle_snapshot.sv : snapshot capture and ping-pong snapshot buffers
// ============================================================================

module nle_snapshot
  import nle_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst,
  input  logic                                 scan_en,
  input  logic                                 ctl_lms_en,
  input  logic [7:0]                           ctl_decimation,

  input  logic                                 window_valid,
  input  logic                                 window_north_valid,
  input  logic                                 window_south_valid,
  input  logic [BLOCK_WINDOW*SYMBOL_BITS-1:0]  window_data,

  output logic [POSITIONS-1:0]                 error_select,
  input  logic [POSITIONS-1:0]                 lane_error_valid,
  input  logic [POSITIONS*ERROR_BITS-1:0]      lane_error_data,

  output logic                                 snapshot_accepted,
  output logic                                 buffer_full,
  input  logic                                 engine_busy,
  input  logic                                 engine_read,
  input  logic [5:0]                           engine_address,
  output logic [BLOCK_WINDOW*SYMBOL_BITS-1:0]  engine_window,
  output logic [ERROR_BITS-1:0]                engine_error
);

  localparam int WINDOW_BITS = BLOCK_WINDOW * SYMBOL_BITS;
  localparam int WORD_BITS   = 256;

  // Cycles from the window write (stage 3) to the error write (stage 13),
  // and the count at which the error select loads for stage 12.
  localparam logic [3:0] ERROR_DISTANCE  = 4'd10;
  localparam logic [3:0] SELECT_DISTANCE = 4'd4;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The gate stays open for one cycle after LMS_EN falls, so that the
  // clearing edge reaches every register.
  logic lms_en_previous;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lms_en_previous <= 1'b0;
    end else begin
      lms_en_previous <= ctl_lms_en;
    end
  end

  nle_clock_gate u_gate (
    .clk         (clk),
    .enable      (ctl_lms_en || lms_en_previous || core_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Capture decision
  // --------------------------------------------------------------------------

  logic [7:0] gap;
  logic [3:0] remaining;
  logic [5:0] fill;
  logic       fill_buffer;
  logic       error_valid;
  logic       capture;
  logic       accept;
  logic       full;

  assign capture = ctl_lms_en && window_valid && window_north_valid && window_south_valid
                && gap == 8'd0 && remaining == 4'd0;
  assign accept  = ctl_lms_en && remaining == 4'd1 && error_valid;
  assign full    = accept && fill == 6'd63;

  always_ff @(posedge gated_clk) begin
    if (core_rst || !ctl_lms_en) begin
      gap <= '0;
    end else if (window_valid) begin
      if (gap != 8'd0) begin
        gap <= gap - 8'd1;
      end else if (capture) begin
        gap <= ctl_decimation - 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot in flight
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (core_rst || !ctl_lms_en) begin
      remaining    <= '0;
      error_select <= '0;
      fill         <= '0;
    end else begin
      if (capture) begin
        remaining <= ERROR_DISTANCE;
      end else if (remaining != 4'd0) begin
        remaining <= remaining - 4'd1;
      end

      if (remaining == SELECT_DISTANCE) begin
        error_select <= POSITIONS'(1) << fill[1:0];
      end else begin
        error_select <= '0;
      end

      if (accept) begin
        fill <= fill + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 13: error of the selected lane
  // --------------------------------------------------------------------------

  logic [ERROR_BITS-1:0] selected_error;
  logic [ERROR_BITS-1:0] error_word;

  always_comb begin
    selected_error = '0;
    for (int lane = 0; lane < POSITIONS; lane++) begin
      selected_error = selected_error | lane_error_data[lane*ERROR_BITS +: ERROR_BITS];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= |lane_error_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    error_word <= selected_error;
  end

  // --------------------------------------------------------------------------
  // Buffer swap
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      fill_buffer       <= 1'b0;
      buffer_full       <= 1'b0;
      snapshot_accepted <= 1'b0;
    end else begin
      if (full) begin
        fill_buffer <= !fill_buffer;
      end
      buffer_full       <= full;
      snapshot_accepted <= accept;
    end
  end

  swap_with_engine_idle: assert property (@(posedge clk) disable iff (core_rst) full |-> !engine_busy);

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  // The buffer that is not filling belongs to the engine.
  logic [WORD_BITS-1:0]  window_word;
  logic [WORD_BITS-1:0]  window_read [2];
  logic [ERROR_BITS-1:0] error_read  [2];

  assign window_word = WORD_BITS'(window_data);

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic       filling;
    logic [5:0] address;

    assign filling = fill_buffer == 1'(buffer);
    assign address = filling ? fill : engine_address;

    nle_sram_64x256 u_window (
      .clk        (clk),
      .enable     (filling ? capture : engine_read),
      .write      (filling),
      .address    (address),
      .write_data (window_word),
      .read_data  (window_read[buffer])
    );

    nle_sram_64x28 u_error (
      .clk        (clk),
      .enable     (filling ? accept : engine_read),
      .write      (filling),
      .address    (address),
      .write_data (error_word),
      .read_data  (error_read[buffer])
    );
  end

  assign engine_window = WINDOW_BITS'(window_read[!fill_buffer]);
  assign engine_error  = error_read[!fill_buffer];

endmodule
