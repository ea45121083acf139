// One metal-programmable bit: a tie-high and a tie-low cell side by side, with
// the bit wired to one of them. A metal-only revision moves that one short wire
// to the other cell. Both cells and the bit's net are kept through synthesis, so
// that no constant is folded into the logic that reads the bit.
module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  (* keep *) logic tie_high;
  (* keep *) logic tie_low;

  (* keep *) sg13g2_tiehi u_tie_high (
    .L_HI (tie_high)
  );

  (* keep *) sg13g2_tielo u_tie_low (
    .L_LO (tie_low)
  );

  if (VALUE) begin : g_high
    assign value = tie_high;
  end else begin : g_low
    assign value = tie_low;
  end

endmodule
