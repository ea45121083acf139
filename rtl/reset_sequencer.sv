module reset_sequencer (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_port_n,
  output logic warn,
  output logic busy,
  output logic assert_n
);

  localparam int unsigned STAGES = 14;

  logic              port_sync_n;
  logic [STAGES-1:0] delay_line;

  // no reset in this module: it watches the reset port itself, and the
  // minimum reset length flushes the synchronizer and every delay stage
  sync_2ff u_port_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_port_n),
    .sync_out (port_sync_n)
  );

  assign warn = ~port_sync_n;

  // delay line
  always_ff @(posedge clk) begin
    delay_line <= {delay_line[STAGES-2:0], port_sync_n};
  end

  // these flip-flops shift with the scan chains, so in scan mode the port
  // itself resets the domain
  assign assert_n = scan_mode ? rst_port_n : delay_line[STAGES-1];
  assign busy = warn | ~(&delay_line);

endmodule
