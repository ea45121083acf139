module spectrum_dispatch #(
  parameter int unsigned BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // only the region and bin of a record are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  cpr_pkg::cluster_t      cluster,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   cluster_valid,
  output logic                   dispatch_ready,
  input  logic                   fire,
  output logic [BANKS-1:0]       update_valid,
  output logic [BANKS-1:0][8:0]  update_address,
  input  logic [BANKS-1:0]       update_ready
);

  localparam int unsigned BANK_W = $clog2(BANKS);

  logic take;
  logic handed_over;
  logic [BANK_W-1:0] bank;
  logic [8:0] address;
  logic [8:0] held_address;

  assign bank = cluster.bin[BANK_W-1:0];
  assign address = {cluster.region, cluster.bin[7:3]};

  // one-entry hand-over register
  assign handed_over = |(update_valid & update_ready);
  assign dispatch_ready = ~(|update_valid) | handed_over;
  assign take = cluster_valid & fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
      held_address <= '0;
    end else if (take) begin
      update_valid <= BANKS'(1) << bank;
      held_address <= address;
    end else if (handed_over) begin
      update_valid <= '0;
    end
  end

  assign update_address = {BANKS{held_address}};

endmodule
