// ============================================================================
// nle_coef_store.sv : coefficient store and coefficient write bus
// ============================================================================

module nle_coef_store
  import nle_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst,

  input  logic                     update_valid,
  input  logic [1:0]               update_group,
  input  logic [2*COEF_BITS-1:0]   update_data,
  output logic [2*COEF_BITS-1:0]   group_data,

  input  logic                     coef_request,
  input  logic [2:0]               coef_index,
  input  logic [COEF_BITS-1:0]     coef_write_data,
  output logic                     coef_grant,
  output logic [COEF_BITS-1:0]     coef_read_data,

  output logic                     bus_valid,
  output logic [1:0]               bus_group,
  output logic [1:0]               bus_wen,
  output logic [2*COEF_BITS-1:0]   bus_data
);

  // --------------------------------------------------------------------------
  // Store, index 2g + P
  // --------------------------------------------------------------------------

  logic [COEF_BITS-1:0] coefficient [2*GROUPS];

  assign group_data     = {coefficient[{update_group, 1'b1}], coefficient[{update_group, 1'b0}]};
  assign coef_read_data = coefficient[coef_index];

  // An LMS update goes first, and a configuration write waits for a cycle
  // without one.
  assign coef_grant = coef_request && !update_valid && !core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int index = 0; index < 2*GROUPS; index++) begin
        coefficient[index] <= '0;
      end
    end else if (update_valid) begin
      coefficient[{update_group, 1'b0}] <= update_data[COEF_BITS-1:0];
      coefficient[{update_group, 1'b1}] <= update_data[2*COEF_BITS-1:COEF_BITS];
    end else if (coef_grant) begin
      coefficient[coef_index] <= coef_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Write bus, first stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bus_valid <= 1'b0;
      bus_group <= '0;
      bus_wen   <= '0;
    end else if (update_valid) begin
      bus_valid <= 1'b1;
      bus_group <= update_group;
      bus_wen   <= 2'b11;
    end else begin
      bus_valid <= coef_request;
      bus_group <= coef_index[2:1];
      bus_wen   <= {coef_index[0], !coef_index[0]};
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= update_valid ? update_data : {coef_write_data, coef_write_data};
  end

endmodule
