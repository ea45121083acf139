module core_clock_root (
  input  logic clk_free,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic stop_async,
  output logic clk_gated,
  output logic stopped
);

  logic enable;

  // resets to stopped, so a core reset while the clock is stopped gives no
  // gated edge and the links stay down until the stop is lifted
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_stop_sync (
    .clk      (clk_free),
    .rst_n    (rst_n),
    .async_in (stop_async),
    .sync_out (stopped)
  );

  assign enable = ~stopped;

  clock_gate u_root_gate (
    .clk_in      (clk_free),
    .enable      (enable),
    .test_enable (scan_mode),
    .clk_out     (clk_gated)
  );

endmodule
