module reset_sync (
  input  logic clk,
  input  logic assert_n,
  output logic rst_sync_n
);

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_release_sync (
    .clk      (clk),
    .rst_n    (assert_n),
    .async_in (1'b1),
    .sync_out (rst_sync_n)
  );

endmodule
