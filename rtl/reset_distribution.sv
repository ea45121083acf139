module reset_distribution #(
  parameter int unsigned REGIONS = 1
) (
  input  logic               clk,
  input  logic               assert_n,
  input  logic               rst_sync_n,
  input  logic               scan_mode,
  input  logic               rst_port_n,
  output logic [REGIONS-1:0] rst_region_n
);

  logic [REGIONS-1:0] region_q;

  // one stage per region
  always_ff @(posedge clk or negedge assert_n) begin
    if (!assert_n) begin
      region_q <= '0;
    end else begin
      region_q <= {REGIONS{rst_sync_n}};
    end
  end

  // the bypass sits behind the region stage, because that stage is a scan
  // flip-flop and would drive chain data onto the reset tree during shift
  assign rst_region_n = scan_mode ? {REGIONS{rst_port_n}} : region_q;

endmodule
