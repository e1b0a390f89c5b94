// ============================================================================
// nle_cfg_handler.sv : configuration packet handler, cfg_clk domain
// ============================================================================

module nle_cfg_handler (
  input  logic        cfg_clk,
  input  logic        cfg_ready_clear,
  input  logic        cfg_rst,
  input  logic        core_rst,

  input  logic        cfg_req_valid,
  input  logic [31:0] cfg_req_data,
  output logic        cfg_req_ready,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,
  input  logic        cfg_rsp_ready,

  output logic        access_request,
  output logic [7:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data
);

  // --------------------------------------------------------------------------
  // Levels from the core domain
  // --------------------------------------------------------------------------

  logic core_reset_seen;
  logic acknowledge_seen;

  nle_sync u_core_reset_flag_sync (
    .clk      (cfg_clk),
    .data_in  (core_rst),
    .data_out (core_reset_seen)
  );

  nle_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic data_expected;
  logic header_accept;
  logic data_accept;
  logic access_done;
  logic response_done;
  logic data_expected_next;
  logic access_request_next;
  logic response_valid_next;
  logic ready_next;

  // An acknowledge seen while the core is in reset may belong to an access
  // that the reset then undid, so it is ignored and the held request is
  // served again once the core is out of reset.
  assign header_accept = cfg_req_valid && cfg_req_ready && !data_expected;
  assign data_accept   = cfg_req_valid && cfg_req_ready && data_expected;
  assign access_done   = access_request && acknowledge_seen && !core_reset_seen;
  assign response_done = cfg_rsp_valid && cfg_rsp_ready;

  always_comb begin
    data_expected_next  = data_expected;
    access_request_next = access_request;
    response_valid_next = cfg_rsp_valid;

    if (header_accept) begin
      data_expected_next  = cfg_req_data[31];
      access_request_next = !cfg_req_data[31];
    end

    if (data_accept) begin
      data_expected_next  = 1'b0;
      access_request_next = 1'b1;
    end

    if (access_done) begin
      access_request_next = 1'b0;
      response_valid_next = 1'b1;
    end

    if (response_done) begin
      response_valid_next = 1'b0;
    end
  end

  assign ready_next = !access_request_next
                   && !response_valid_next
                   && !acknowledge_seen
                   && !core_reset_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      data_expected  <= 1'b0;
      access_request <= 1'b0;
      cfg_rsp_valid  <= 1'b0;
    end else begin
      data_expected  <= data_expected_next;
      access_request <= access_request_next;
      cfg_rsp_valid  <= response_valid_next;
    end
  end

  // The handler state is already reset when cfg_ready_clear falls, so ready
  // may rise at the last edge of cfg_rst.
  always_ff @(posedge cfg_clk) begin
    if (cfg_ready_clear) begin
      cfg_req_ready <= 1'b0;
    end else begin
      cfg_req_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Held words
  // --------------------------------------------------------------------------

  // The header stays in the response register during the access, because a
  // write echoes it and a read overwrites it only when the access is done.
  logic [31:0] response_word;

  always_ff @(posedge cfg_clk) begin
    if (header_accept) begin
      response_word <= cfg_req_data;
    end else if (access_done && !response_word[31]) begin
      response_word <= access_read_data;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (data_accept) begin
      access_write_data <= cfg_req_data;
    end
  end

  assign access_address = response_word[7:0];
  assign access_write   = response_word[31];
  assign cfg_rsp_data   = response_word;

endmodule
