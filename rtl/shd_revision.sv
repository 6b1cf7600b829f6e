// Metal-programmable revision

module shd_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // tie each bit on a cell of its own
  // Synthesis and the layout keep these cells and their nets, and the layout puts a spare tie cell of the other value
  // beside each one, so that a later revision changes metal and vias only.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_tie
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[bit_index])
      );
    end else begin : g_tie
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[bit_index])
      );
    end
  end

endmodule
