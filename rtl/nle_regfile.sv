// ============================================================================
// nle_regfile.sv : configuration registers, core side of the crossing
// ============================================================================

module nle_regfile (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        config_rst,
  input  logic [7:0]  revision,

  input  logic        access_request,
  input  logic [7:0]  access_address,
  input  logic        access_write,
  input  logic [31:0] access_write_data,
  output logic        access_acknowledge,
  output logic [31:0] access_read_data,

  output logic        ctl_corr_en,
  output logic        ctl_lms_en,
  output logic [1:0]  ctl_align_n,
  output logic [1:0]  ctl_align_s,
  output logic [7:0]  ctl_delay,
  output logic [3:0]  ctl_err_scale,
  output logic [4:0]  ctl_step,
  output logic [7:0]  ctl_decimation,

  input  logic        event_ovl_n_lost,
  input  logic        event_ovl_s_lost,
  input  logic        event_valid_mismatch,
  input  logic        lms_busy,
  input  logic        snapshot_accepted,

  output logic        coef_request,
  output logic [2:0]  coef_index,
  output logic [31:0] coef_write_data,
  input  logic        coef_grant,
  input  logic [31:0] coef_read_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_ID        = 8'h00;
  localparam logic [7:0]  ADDRESS_CTRL      = 8'h01;
  localparam logic [7:0]  ADDRESS_DELAY     = 8'h02;
  localparam logic [7:0]  ADDRESS_ERRSCALE  = 8'h03;
  localparam logic [7:0]  ADDRESS_LMS       = 8'h04;
  localparam logic [7:0]  ADDRESS_STATUS    = 8'h05;
  localparam logic [7:0]  ADDRESS_SNAPSHOTS = 8'h06;
  localparam logic [4:0]  ADDRESS_COEF_BASE = 5'b00010;
  localparam logic [23:0] BLOCK_ID          = 24'h4E4C45;

  // --------------------------------------------------------------------------
  // Access handshake
  // --------------------------------------------------------------------------

  logic request_seen;
  logic serve;
  logic request_lost;
  logic coef_selected;
  logic access_start;
  logic coef_write_start;

  nle_sync u_request_sync (
    .clk      (clk),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  assign coef_selected    = access_address[7:3] == ADDRESS_COEF_BASE;
  assign access_start     = request_seen && !serve && !coef_request && !access_acknowledge;
  assign coef_write_start = access_start && access_write && coef_selected;

  // A coefficient write holds coef_request until its grant, which can take
  // hundreds of cycles. If the request drops meanwhile (configuration
  // reset), request_lost keeps the grant from acknowledging a later request
  // that the core has not served.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      serve              <= 1'b0;
      coef_request       <= 1'b0;
      request_lost       <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      if (access_start) begin
        serve        <= !coef_write_start;
        coef_request <= coef_write_start;
      end

      if (serve) begin
        serve              <= 1'b0;
        access_acknowledge <= request_seen;
      end

      if (coef_request && coef_grant) begin
        coef_request       <= 1'b0;
        request_lost       <= 1'b0;
        access_acknowledge <= request_seen && !request_lost;
      end else if (coef_request && !request_seen) begin
        request_lost <= 1'b1;
      end

      if (access_acknowledge && !request_seen) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

  // The core keeps its own copy of the coefficient index and data, because
  // after a configuration reset the handler may load new words while a write
  // still waits for its grant. Other accesses are served one cycle after the
  // start, once coef_index selects the store's read data.
  always_ff @(posedge clk) begin
    if (access_start) begin
      coef_index <= access_address[2:0];
    end
    if (coef_write_start) begin
      coef_write_data <= access_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Write strobes
  // --------------------------------------------------------------------------

  logic       register_write;
  logic       write_ctrl;
  logic       write_delay;
  logic       write_err_scale;
  logic       write_lms;
  logic       write_status;
  logic [7:0] delay_value;
  logic [7:0] decimation_value;

  assign register_write   = serve && request_seen && access_write;
  assign write_ctrl       = register_write && access_address == ADDRESS_CTRL;
  assign write_delay      = register_write && access_address == ADDRESS_DELAY;
  assign write_err_scale  = register_write && access_address == ADDRESS_ERRSCALE;
  assign write_lms        = register_write && access_address == ADDRESS_LMS;
  assign write_status     = register_write && access_address == ADDRESS_STATUS;

  assign delay_value      = access_write_data[7:0] > 8'(nle_pkg::DELAY_MAX) ? 8'(nle_pkg::DELAY_MAX) : access_write_data[7:0];
  assign decimation_value = access_write_data[15:8] == 8'd0 ? 8'd1 : access_write_data[15:8];

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (config_rst) begin
      ctl_corr_en    <= 1'b0;
      ctl_lms_en     <= 1'b0;
      ctl_align_s    <= 2'd1;
      ctl_align_n    <= 2'd1;
      ctl_delay      <= 8'd0;
      ctl_err_scale  <= 4'd0;
      ctl_step       <= 5'd16;
      ctl_decimation <= 8'd1;
    end else begin
      if (write_ctrl) begin
        ctl_corr_en <= access_write_data[0];
        ctl_lms_en  <= access_write_data[1];
        ctl_align_s <= access_write_data[3:2];
        ctl_align_n <= access_write_data[5:4];
      end

      if (write_delay) begin
        ctl_delay <= delay_value;
      end

      if (write_err_scale) begin
        ctl_err_scale <= access_write_data[3:0];
      end

      if (write_lms) begin
        ctl_step       <= access_write_data[4:0];
        ctl_decimation <= decimation_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status and snapshot count
  // --------------------------------------------------------------------------

  // An event in the cycle of a clearing write leaves its bit set.
  logic [2:0]  status_sticky;
  logic [2:0]  status_event;
  logic [2:0]  status_clear;
  logic [15:0] snapshot_count;

  assign status_event = {event_valid_mismatch, event_ovl_s_lost, event_ovl_n_lost};
  assign status_clear = write_status ? access_write_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_sticky  <= 3'b000;
      snapshot_count <= 16'd0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_event;
      if (snapshot_accepted) begin
        snapshot_count <= snapshot_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_address)
      ADDRESS_ID:        read_value = {BLOCK_ID, revision};
      ADDRESS_CTRL:      read_value[5:0] = {ctl_align_n, ctl_align_s, ctl_lms_en, ctl_corr_en};
      ADDRESS_DELAY:     read_value[7:0] = ctl_delay;
      ADDRESS_ERRSCALE:  read_value[3:0] = ctl_err_scale;
      ADDRESS_LMS:       read_value[15:0] = {ctl_decimation, 3'b000, ctl_step};
      ADDRESS_STATUS:    read_value[8:0] = {lms_busy, 5'b00000, status_sticky};
      ADDRESS_SNAPSHOTS: read_value[15:0] = snapshot_count;
      default: begin
        if (coef_selected) begin
          read_value = coef_read_data;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve && request_seen) begin
      access_read_data <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  grant_follows_request: assert property (@(posedge clk) disable iff (core_rst) coef_grant |-> coef_request);

endmodule
