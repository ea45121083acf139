module cluster_queue
  import cpr_pkg::*;
#(
  parameter int unsigned LANES = 8,
  parameter int unsigned ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // one decided beat or half beat, or one marker
  input  logic                          item_valid,
  input  logic                          item_marker,
  input  logic [LANES-1:0]              item_accepted,
  input  logic [FRAME_W-1:0]            item_frame,
  input  logic [5:0]                    item_row,
  input  logic [5:0]                    item_column,
  input  logic [LANES-1:0][SUM3_W-1:0]  item_sum3,
  input  logic [LANES-1:0][SUM2_W-1:0]  item_sum2,
  input  logic [LANES-1:0][1:0]         item_quadrant,
  input  logic [LANES-1:0][BIN_W-1:0]   item_bin,

  // entries in use, for the credit
  output logic [$clog2(ENTRIES):0] used,

  output logic     cluster_valid,
  input  logic     cluster_ready,
  output cluster_t cluster,
  output logic     marker_passed
);

  localparam int unsigned SLOTS = LANES / 2;
  localparam int unsigned POINTER_W = $clog2(ENTRIES);
  localparam int unsigned SLOT_COUNT_W = $clog2(LANES + 1);
  localparam int unsigned USED_W = POINTER_W + 1;
  localparam int unsigned SLOT_W = $clog2(SLOTS);

  typedef struct packed {
    logic               marker;
    logic [FRAME_W-1:0] frame;
    logic [5:0]         row;
    logic [5:0]         column;
    logic [SUM3_W-1:0]  sum3;
    logic [SUM2_W-1:0]  sum2;
    logic [1:0]         quadrant;
    logic [BIN_W-1:0]   bin;
  } entry_t;

  entry_t [LANES-1:0]      record;
  logic [SLOT_COUNT_W-1:0] prefix [LANES+1];
  entry_t [SLOTS-1:0]      slot;
  entry_t [SLOTS-1:0]      bus;
  logic [SLOT_COUNT_W-1:0] write_count;
  logic [ENTRIES-1:0]      write_enable;
  entry_t                  entry [ENTRIES];

  logic [POINTER_W-1:0]    tail;
  logic [POINTER_W-1:0]    head;
  entry_t                  head_entry;
  logic                    output_free;
  logic                    pop;
  logic                    cluster_load;
  logic                    cluster_clock;

  // records in column order
  for (genvar l = 0; l < LANES; l++) begin : g_record
    assign record[l].marker = 1'b0;
    assign record[l].frame = item_frame;
    assign record[l].row = item_row;
    assign record[l].column = item_column + 6'(l);
    assign record[l].sum3 = item_sum3[l];
    assign record[l].sum2 = item_sum2[l];
    assign record[l].quadrant = item_quadrant[l];
    assign record[l].bin = item_bin[l];
  end

  // compaction: the n-th accepted lane goes to slot n
  always_comb begin
    prefix[0] = '0;
    for (int l = 0; l < LANES; l++) begin
      prefix[l+1] = prefix[l] + SLOT_COUNT_W'(item_accepted[l]);
    end
  end

  always_comb begin
    slot = '0;
    if (item_marker) begin
      slot[0].marker = 1'b1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int n = 0; n < SLOTS; n++) begin
          if (item_accepted[l] && prefix[l] == SLOT_COUNT_W'(n)) begin
            slot[n] = slot[n] | record[l];
          end
        end
      end
    end
  end

  always_comb begin
    if (!item_valid) begin
      write_count = '0;
    end else if (item_marker) begin
      write_count = SLOT_COUNT_W'(1);
    end else begin
      write_count = prefix[LANES];
    end
  end

  // slot n goes to entry tail + n, so entries of one residue share a rotated bus
  for (genvar m = 0; m < SLOTS; m++) begin : g_bus
    logic [SLOT_W-1:0] slot_index;

    assign slot_index = SLOT_W'(m) - tail[SLOT_W-1:0];
    assign bus[m] = slot[slot_index];
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [POINTER_W-1:0] offset;

    assign offset = POINTER_W'(e) - tail;
    assign write_enable[e] = offset < POINTER_W'(write_count);

    gated_register #(
      .WIDTH ($bits(entry_t))
    ) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (write_enable[e]),
      .data_in  (bus[e % SLOTS]),
      .data_out (entry[e])
    );
  end

  // head into the output register; a marker leaves without a handshake, but only once the record ahead of it
  // has been taken, so every older cluster has been handed on when marker_passed rises
  assign head_entry = entry[head];
  assign output_free = ~cluster_valid | cluster_ready;
  assign pop = output_free & (used != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      used <= '0;
      cluster_valid <= 1'b0;
      marker_passed <= 1'b0;
    end else begin
      tail <= tail + POINTER_W'(write_count);
      head <= head + POINTER_W'(pop);
      used <= used + USED_W'(write_count) - USED_W'(pop);
      marker_passed <= pop & head_entry.marker;
      if (pop) begin
        cluster_valid <= ~head_entry.marker;
      end else if (output_free) begin
        cluster_valid <= 1'b0;
      end
    end
  end

  // output record
  assign cluster_load = pop & ~head_entry.marker;

  clock_gate u_cluster_gate (
    .clk_in      (clk),
    .enable      (cluster_load),
    .test_enable (scan_en),
    .clk_out     (cluster_clock)
  );

  always_ff @(posedge cluster_clock) begin
    cluster.frame <= head_entry.frame;
    cluster.row <= head_entry.row;
    cluster.column <= head_entry.column;
    cluster.sum3 <= head_entry.sum3;
    cluster.sum2 <= head_entry.sum2;
    cluster.quadrant <= head_entry.quadrant;
    cluster.region <= {head_entry.row[5:4], head_entry.column[5:4]};
    cluster.bin <= head_entry.bin;
  end

endmodule
