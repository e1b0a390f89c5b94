// ============================================================================
// nle_window.sv : soft-symbol input, overlap exchange and block window
// ============================================================================

module nle_window
  import nle_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst,
  input  logic                                 sym_in_valid,
  input  logic [POSITIONS*SYMBOL_BITS-1:0]     sym_in_data,
  input  logic                                 ovl_n_in_valid,
  input  logic [WINDOW_HALF*SYMBOL_BITS-1:0]   ovl_n_in_data,
  input  logic                                 ovl_s_in_valid,
  input  logic [WINDOW_HALF*SYMBOL_BITS-1:0]   ovl_s_in_data,
  output logic                                 ovl_n_out_valid,
  output logic [WINDOW_HALF*SYMBOL_BITS-1:0]   ovl_n_out_data,
  output logic                                 ovl_s_out_valid,
  output logic [WINDOW_HALF*SYMBOL_BITS-1:0]   ovl_s_out_data,
  input  logic [1:0]                           ctl_align_n,
  input  logic [1:0]                           ctl_align_s,
  output logic                                 window_valid,
  output logic                                 window_north_valid,
  output logic                                 window_south_valid,
  output logic [BLOCK_WINDOW*SYMBOL_BITS-1:0]  window_data,
  output logic                                 event_ovl_n_lost,
  output logic                                 event_ovl_s_lost
);

  localparam int OWN_BITS     = POSITIONS * SYMBOL_BITS;
  localparam int OVERLAP_BITS = WINDOW_HALF * SYMBOL_BITS;

  // --------------------------------------------------------------------------
  // Stage 1: soft-symbol input register
  // --------------------------------------------------------------------------

  logic                input_valid;
  logic [OWN_BITS-1:0] input_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sym_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= sym_in_data;
  end

  // --------------------------------------------------------------------------
  // Stage 1: overlap output registers
  // --------------------------------------------------------------------------

  // Each overlap output has a stage-1 register of its own, which the layout
  // places beside its pins, so that the neighbor's input budget holds over a
  // direct link. They repeat the soft-symbol input register and must not be
  // merged with it.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ovl_n_out_valid <= 1'b0;
      ovl_s_out_valid <= 1'b0;
    end else begin
      ovl_n_out_valid <= sym_in_valid;
      ovl_s_out_valid <= sym_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ovl_n_out_data <= sym_in_data[OWN_BITS-1 -: OVERLAP_BITS];
    ovl_s_out_data <= sym_in_data[OVERLAP_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: own symbols
  // --------------------------------------------------------------------------

  logic                spine_valid;
  logic [OWN_BITS-1:0] spine_data;
  logic [OWN_BITS-1:0] own_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      spine_valid  <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      spine_valid  <= input_valid;
      window_valid <= spine_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_data <= input_data;
    own_data   <= spine_data;
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: neighbor symbols
  // --------------------------------------------------------------------------

  logic [OVERLAP_BITS-1:0] north_data;
  logic [OVERLAP_BITS-1:0] south_data;

  nle_neighbor u_north (
    .clk          (clk),
    .core_rst     (core_rst),
    .in_valid     (ovl_n_in_valid),
    .in_data      (ovl_n_in_data),
    .align        (ctl_align_n),
    .window_valid (window_north_valid),
    .window_data  (north_data)
  );

  nle_neighbor u_south (
    .clk          (clk),
    .core_rst     (core_rst),
    .in_valid     (ovl_s_in_valid),
    .in_data      (ovl_s_in_data),
    .align        (ctl_align_s),
    .window_valid (window_south_valid),
    .window_data  (south_data)
  );

  // Positions -3 to 6 from the least significant bits up
  assign window_data = {north_data, own_data, south_data};

  // --------------------------------------------------------------------------
  // Lost overlap events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_ovl_n_lost <= 1'b0;
      event_ovl_s_lost <= 1'b0;
    end else begin
      event_ovl_n_lost <= window_valid && !window_north_valid;
      event_ovl_s_lost <= window_valid && !window_south_valid;
    end
  end

endmodule
