module async_fifo #(
  parameter int unsigned WIDTH = 8,
  parameter int unsigned DEPTH = 16
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_sync_clk,
  input  logic             wr_rst_n,
  input  logic             wr_open,
  input  logic             wr_clear,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_sync_clk,
  input  logic             rd_rst_n,
  input  logic             rd_open,
  input  logic             rd_clear,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int unsigned ADDR = $clog2(DEPTH);

  // full when the two top Gray bits differ and the rest agree
  localparam logic [ADDR:0] FULL_MASK = (ADDR + 1)'(3) << (ADDR - 1);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] row_enable;
  logic [DEPTH-1:0] row_clk;

  logic [ADDR:0] wr_bin;
  logic [ADDR:0] wr_bin_next;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] wr_gray_next;
  logic [ADDR:0] rd_gray_at_wr;
  logic          wr_active;
  logic          wr_push;
  logic          wr_full_next;

  logic [ADDR:0] rd_bin;
  logic [ADDR:0] rd_bin_next;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_gray_next;
  logic [ADDR:0] wr_gray_at_rd;
  logic          rd_active;
  logic          rd_pop;
  logic          rd_empty;
  logic          rd_load;

  // write side
  assign wr_active = wr_open & ~wr_clear;
  assign wr_push = wr_active & wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + {{ADDR{1'b0}}, wr_push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  assign wr_full_next = ((wr_gray_next ^ rd_gray_at_wr) == FULL_MASK);

  // the pointer synchronizers run on the ungated clock of their side, so the
  // value is current in the first cycle after a gated clock restarts
  sync_2ff #(
    .WIDTH (ADDR + 1)
  ) u_rd_gray_sync (
    .clk      (wr_sync_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_gray),
    .sync_out (rd_gray_at_wr)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
    end else if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_ready <= wr_active & ~wr_full_next;
    end
  end

  // storage rows
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic [WIDTH-1:0] word;

    assign row_enable[row] = wr_push & (wr_bin[ADDR-1:0] == ADDR'(row));

    clock_gate u_row_gate (
      .clk_in      (wr_clk),
      .enable      (row_enable[row]),
      .test_enable (scan_en),
      .clk_out     (row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      word <= wr_data;
    end

    assign storage[row] = word;
  end

  // read side
  assign rd_active = rd_open & ~rd_clear;
  assign rd_pop = rd_active & rd_valid & rd_ready;
  assign rd_empty = (rd_gray == wr_gray_at_rd);
  assign rd_load = rd_active & ~rd_empty & (~rd_valid | rd_pop);
  assign rd_bin_next = rd_bin + {{ADDR{1'b0}}, rd_load};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  sync_2ff #(
    .WIDTH (ADDR + 1)
  ) u_wr_gray_sync (
    .clk      (rd_sync_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray),
    .sync_out (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_valid <= rd_active & (rd_load | (rd_valid & ~rd_pop));
    end
  end

  // a row is read on the other clock only after its pointer has crossed,
  // so it has been still for at least two synchronizer cycles
  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= storage[rd_bin[ADDR-1:0]];
    end
  end

endmodule
