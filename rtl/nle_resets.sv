// ============================================================================
// nle_resets.sv : reset synchronizers and retiming of both domains
// ============================================================================

module nle_resets (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  output logic core_rst,
  output logic config_rst,
  output logic cfg_ready_clear,
  output logic cfg_rst
);

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic core_retime;

  nle_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  // The synchronizer output is retimed twice without reset before it is
  // used, because its asynchronous edge could reach registers in different
  // cycles.
  always_ff @(posedge clk) begin
    core_retime <= !core_rst_sync_n;
    core_rst    <= core_retime;
  end

  // --------------------------------------------------------------------------
  // Configuration reset seen in the core domain
  // --------------------------------------------------------------------------

  // The configuration registers live in the core domain but belong to the
  // configuration reset, so that they keep their values through a core reset.
  logic config_rst_sync_n;
  logic config_retime;

  nle_reset_sync u_config_reset_sync (
    .clk        (clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (config_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    config_retime <= !config_rst_sync_n;
    config_rst    <= config_retime;
  end

  // --------------------------------------------------------------------------
  // Configuration domain
  // --------------------------------------------------------------------------

  logic cfg_rst_sync_n;

  nle_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // The first retiming flop clears cfg_req_ready one edge before the second
  // resets the handler, so no word is accepted at the edge that drops it.
  always_ff @(posedge cfg_clk) begin
    cfg_ready_clear <= !cfg_rst_sync_n;
    cfg_rst         <= cfg_ready_clear;
  end

endmodule
