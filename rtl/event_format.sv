module event_format (
  // region and bin go to the spectra, not into the event word
  /* verilator lint_off UNUSEDSIGNAL */
  input  cpr_pkg::cluster_t cluster,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]       word
);

  assign word = {
    cpr_pkg::WORD_EVENT,
    cluster.frame[7:0],
    cluster.row,
    cluster.column,
    cluster.sum3,
    cluster.sum2,
    cluster.quadrant,
    2'b00
  };

endmodule
