// ============================================================================
// nle_lane.sv : top registers beside one slice
// ============================================================================

module nle_lane
  import nle_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst,

  input  logic [SAMPLE_BITS-1:0]   sample_in,
  input  logic                     bus_valid,
  input  logic [1:0]               bus_group,
  input  logic [1:0]               bus_wen,
  input  logic [2*COEF_BITS-1:0]   bus_data,
  input  logic                     ctl_corr_en,
  input  logic [3:0]               ctl_err_scale,
  input  logic [7:0]               ctl_delay,

  output logic                     slice_rst,
  output logic [SAMPLE_BITS-1:0]   smp_data,
  output logic                     coef_valid,
  output logic [1:0]               coef_group,
  output logic [1:0]               coef_wen,
  output logic [2*COEF_BITS-1:0]   coef_data,
  output logic                     slice_corr_en,
  output logic [3:0]               slice_err_scale,
  output logic [7:0]               slice_delay,

  input  logic                     eq_valid,
  input  logic [SAMPLE_BITS-1:0]   eq_data,
  input  logic                     err_valid,
  input  logic [ERROR_BITS-1:0]    err_data,
  input  logic                     error_select,
  input  logic                     sample_valid,

  output logic                     out_valid,
  output logic [SAMPLE_BITS-1:0]   out_data,
  output logic                     error_valid,
  output logic [ERROR_BITS-1:0]    error_data
);

  // --------------------------------------------------------------------------
  // Slice reset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    slice_rst <= core_rst;
  end

  // --------------------------------------------------------------------------
  // Sample, stage 3
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    smp_data <= sample_in;
  end

  // --------------------------------------------------------------------------
  // Coefficient bus, second stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      coef_valid <= 1'b0;
      coef_group <= '0;
      coef_wen   <= '0;
    end else begin
      coef_valid <= bus_valid;
      coef_group <= bus_group;
      coef_wen   <= bus_wen;
    end
  end

  always_ff @(posedge clk) begin
    coef_data <= bus_data;
  end

  // --------------------------------------------------------------------------
  // Static controls
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slice_corr_en   <= 1'b0;
      slice_err_scale <= '0;
      slice_delay     <= '0;
    end else begin
      slice_corr_en   <= ctl_corr_en;
      slice_err_scale <= ctl_err_scale;
      slice_delay     <= ctl_delay;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 12: output retiming and error select
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid   <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      out_valid   <= eq_valid;
      error_valid <= error_select && err_valid && sample_valid;
    end
  end

  // An unselected lane drives zero, so the snapshot unit can OR the lanes
  always_ff @(posedge clk) begin
    out_data   <= eq_data;
    error_data <= error_select ? err_data : '0;
  end

endmodule
