// ============================================================================
// nle_neighbor.sv : overlap input register and neighbor alignment
// ============================================================================

module nle_neighbor
  import nle_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              in_valid,
  input  logic [WINDOW_HALF*SYMBOL_BITS-1:0] in_data,
  input  logic [1:0]                        align,
  output logic                              window_valid,
  output logic [WINDOW_HALF*SYMBOL_BITS-1:0] window_data
);

  localparam int OVERLAP_BITS = WINDOW_HALF * SYMBOL_BITS;

  // --------------------------------------------------------------------------
  // Input register and further alignment stage
  // --------------------------------------------------------------------------

  logic                    input_valid;
  logic [OVERLAP_BITS-1:0] input_data;
  logic                    delayed_valid;
  logic [OVERLAP_BITS-1:0] delayed_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      input_valid   <= 1'b0;
      delayed_valid <= 1'b0;
    end else begin
      input_valid   <= in_valid;
      delayed_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data   <= in_data;
    delayed_data <= input_data;
  end

  // --------------------------------------------------------------------------
  // Stage 3 window part
  // --------------------------------------------------------------------------

  // At setting 0 the window register itself takes the pins, because the
  // neighbor symbols arrive two cycles after the own ones. Setting 3 acts
  // as 2.
  logic                    selected_valid;
  logic [OVERLAP_BITS-1:0] selected_data;

  always_comb begin
    case (align)
      2'd0: begin
        selected_valid = in_valid;
        selected_data  = in_data;
      end
      2'd1: begin
        selected_valid = input_valid;
        selected_data  = input_data;
      end
      default: begin
        selected_valid = delayed_valid;
        selected_data  = delayed_data;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= selected_valid;
    end
  end

  // Invalid neighbor symbols enter as zero
  always_ff @(posedge clk) begin
    window_data <= selected_valid ? selected_data : '0;
  end

endmodule
