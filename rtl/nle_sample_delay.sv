// ============================================================================
// nle_sample_delay.sv : sample delay line on the 128x64 memory
// ============================================================================

module nle_sample_delay
  import nle_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [7:0]             delay,
  input  logic [SAMPLE_BITS-1:0] sample_in,
  output logic [SAMPLE_BITS-1:0] sample_out
);

  localparam int ADDRESS_W = 7;

  // --------------------------------------------------------------------------
  // Sample pairs
  // --------------------------------------------------------------------------

  logic [SAMPLE_BITS-1:0] sample_new;
  logic [SAMPLE_BITS-1:0] sample_old;

  always_ff @(posedge clk) begin
    sample_new <= sample_in;
    sample_old <= sample_new;
  end

  // --------------------------------------------------------------------------
  // Write and read slots
  // --------------------------------------------------------------------------

  // Writes and reads alternate, and a word holds two samples. The read after
  // the write of word W fetches word W - 1 - floor(L / 2). For an even L the
  // output takes its lower and then its upper half. For an odd L it takes the
  // upper half of the word before (upper_held) and then the lower half.
  logic                 memory_write;
  logic [ADDRESS_W-1:0] word;
  logic [ADDRESS_W-1:0] memory_address;
  logic [ADDRESS_W-1:0] read_offset;

  assign read_offset = delay[ADDRESS_W:1] + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_write   <= 1'b0;
      word           <= '0;
      memory_address <= '0;
    end else begin
      memory_write <= !memory_write;
      if (memory_write) begin
        word           <= word + 1'b1;
        memory_address <= word - read_offset;
      end else begin
        memory_address <= word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  logic [2*SAMPLE_BITS-1:0] read_data;

  nle_sram_128x64 u_memory (
    .clk        (clk),
    .enable     (1'b1),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({sample_new, sample_old}),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Fine alignment, stage 10
  // --------------------------------------------------------------------------

  logic [SAMPLE_BITS-1:0] upper_held;

  always_ff @(posedge clk) begin
    upper_held <= read_data[2*SAMPLE_BITS-1:SAMPLE_BITS];
  end

  always_ff @(posedge clk) begin
    if (memory_write) begin
      sample_out <= delay[0] ? upper_held : read_data[SAMPLE_BITS-1:0];
    end else begin
      sample_out <= delay[0] ? read_data[SAMPLE_BITS-1:0] : read_data[2*SAMPLE_BITS-1:SAMPLE_BITS];
    end
  end

endmodule
