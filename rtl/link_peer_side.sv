module link_peer_side (
  input  logic clk,
  input  logic rst_n,
  input  logic core_down_async,
  output logic peer_down,
  output logic link_open,
  output logic link_clear
);

  logic core_down_sync;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_down_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_down_async),
    .sync_out (core_down_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_down <= 1'b1;
    end else begin
      peer_down <= core_down_sync;
    end
  end

  assign link_open = ~peer_down & ~core_down_sync;
  assign link_clear = ~link_open;

endmodule
