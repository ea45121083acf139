module gated_register #(
  parameter int unsigned WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clock;

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_out     (gated_clock)
  );

  // storage only, no reset
  always_ff @(posedge gated_clock) begin
    data_out <= data_in;
  end

endmodule
