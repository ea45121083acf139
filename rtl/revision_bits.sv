// The metal revision: ID bits 7:0, each from its own revision_bit pair.
module revision_bits #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    revision_bit #(
      .VALUE (REVISION[i])
    ) u_bit (
      .value (revision[i])
    );
  end

endmodule
