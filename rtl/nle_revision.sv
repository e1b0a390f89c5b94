// ============================================================================
// nle_revision.sv : revision byte from kit tie cells
// ============================================================================

module nle_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // One tie cell per bit, kept through synthesis, so that a metal change
  // can swap any bit to the other level.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_tie
      TIEHIx1_ASAP7_75t_R u_cell (
        .H (revision[bit_index])
      );
    end else begin : g_tie
      TIELOx1_ASAP7_75t_R u_cell (
        .L (revision[bit_index])
      );
    end
  end

endmodule
