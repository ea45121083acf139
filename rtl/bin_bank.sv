module bin_bank #(
  parameter int unsigned MERGE_W = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        update_valid,
  output logic        update_ready,
  input  logic [8:0]  update_address,
  input  logic        scan_valid,
  input  logic [8:0]  scan_address,
  output logic        scan_data_valid,
  output logic [31:0] scan_data,
  output logic        idle
);

  localparam int unsigned ENTRIES = 4;
  localparam logic [MERGE_W-1:0] MERGE_MAX = '1;
  localparam logic [31:0] COUNT_MAX = '1;
  localparam int unsigned LOW_W = MERGE_W;
  localparam int unsigned HIGH_W = 32 - MERGE_W;

  // merge queue
  logic [1:0] head;
  logic [2:0] occupancy;
  logic [1:0] tail;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_issuing;
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] entry_allocate;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_clock;
  logic [ENTRIES-1:0][8:0] entry_address;
  logic [ENTRIES-1:0][MERGE_W-1:0] entry_count;
  logic accept;
  logic merge;
  logic allocate;
  logic issue_update;

  // port a
  logic read_enable;
  logic [8:0] read_address;
  logic [31:0] read_data;

  // port b
  logic write_enable;
  logic [8:0] write_address;
  logic [31:0] write_data;

  // cycle 2
  logic stage2_valid;
  logic stage2_scan;
  logic [8:0] stage2_address;
  logic [MERGE_W-1:0] stage2_count;
  logic [31:0] read_captured;
  logic stage2_clock;

  // cycle 3
  logic stage3_valid;
  logic stage3_scan;
  logic [8:0] stage3_address;
  logic [MERGE_W-1:0] stage3_count;
  logic stage3_forward_recent;
  logic stage3_forward_older;
  logic stage3_clock;
  logic [31:0] base;
  logic [LOW_W:0] low_sum;
  logic [HIGH_W-1:0] recent_increment;
  logic [HIGH_W-1:0] older_increment;
  logic [HIGH_W-1:0] captured_increment;
  logic [HIGH_W-1:0] high_increment;
  logic high_full;
  logic [31:0] saturated;

  // writes of the last two cycles
  logic recent_valid;
  logic [8:0] recent_address;
  logic [31:0] recent_data;
  logic recent_clock;
  logic [31:0] older_data;
  logic older_clock;
  logic scan_data_clock;

  // queue occupancy and issue
  assign tail = head + occupancy[1:0];
  assign issue_update = (occupancy != 3'd0) & ~scan_valid;
  assign update_ready = ~occupancy[2];
  assign accept = update_valid & update_ready;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_valid[i] = {1'b0, 2'(i) - head} < occupancy;
      entry_issuing[i] = issue_update & (head == 2'(i));
      entry_match[i] = entry_valid[i] & ~entry_issuing[i] & (entry_address[i] == update_address) & (entry_count[i] != MERGE_MAX);
    end
  end

  // an update never adds to the entry that issues in the same cycle, because
  // that count has already gone to the pipeline, nor to a full entry; it then
  // takes a new entry
  assign merge = accept & (|entry_match);
  assign allocate = accept & ~(|entry_match);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_allocate[i] = allocate & (tail == 2'(i));
      entry_load[i] = entry_allocate[i] | (merge & entry_match[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      occupancy <= '0;
    end else begin
      head <= head + {1'b0, issue_update};
      occupancy <= occupancy + {2'b0, allocate} - {2'b0, issue_update};
    end
  end

  // queue entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .clk_out     (entry_clock[i])
    );

    logic [8:0] address;
    logic [MERGE_W-1:0] count;

    // a merge only happens on a matching address, so the address can load
    // without a select
    always_ff @(posedge entry_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
        count <= '0;
      end else begin
        address <= update_address;
        count <= entry_allocate[i] ? MERGE_W'(1) : count + MERGE_W'(1);
      end
    end

    assign entry_address[i] = address;
    assign entry_count[i] = count;
  end

  // cycle 1: read on port a, scan ahead of the queue
  assign read_enable = scan_valid | issue_update;
  assign read_address = scan_valid ? scan_address : entry_address[head];

  bin_mem u_memory (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_scan <= 1'b0;
    end else begin
      stage2_valid <= read_enable;
      stage2_scan <= scan_valid;
    end
  end

  clock_gate u_stage2_gate (
    .clk_in      (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .clk_out     (stage2_clock)
  );

  always_ff @(posedge stage2_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage2_address <= '0;
      stage2_count <= '0;
    end else begin
      stage2_address <= read_address;
      stage2_count <= entry_count[head];
    end
  end

  // cycle 2: capture at the macro pins
  // read data goes into these flip-flops with no logic ahead of them, because
  // the macro's clock-to-output takes about 6.5 ns of the period. The macro
  // holds its output between reads, so the capture needs a clock only after one.
  clock_gate u_stage3_gate (
    .clk_in      (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .clk_out     (stage3_clock)
  );

  always_ff @(posedge stage3_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_captured <= '0;
    end else begin
      read_captured <= read_data;
    end
  end

  // forwarding decided a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_scan <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_scan <= stage2_scan;
    end
  end

  always_ff @(posedge stage3_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage3_address <= '0;
      stage3_count <= '0;
      stage3_forward_recent <= 1'b0;
      stage3_forward_older <= 1'b0;
    end else begin
      stage3_address <= stage2_address;
      stage3_count <= stage2_count;
      stage3_forward_recent <= stage3_valid & (stage3_address == stage2_address);
      stage3_forward_older <= recent_valid & (recent_address == stage2_address);
    end
  end

  // cycle 3: add, saturate and write on port b
  // the upper bits of every source are incremented ahead of the forwarding
  // select, which keeps the select fanout off the carry path
  assign recent_increment = recent_data[31:LOW_W] + HIGH_W'(1);
  assign older_increment = older_data[31:LOW_W] + HIGH_W'(1);
  assign captured_increment = read_captured[31:LOW_W] + HIGH_W'(1);

  always_comb begin
    if (stage3_forward_recent) begin
      base = recent_data;
      high_increment = recent_increment;
    end else if (stage3_forward_older) begin
      base = older_data;
      high_increment = older_increment;
    end else begin
      base = read_captured;
      high_increment = captured_increment;
    end
  end

  assign high_full = &base[31:LOW_W];
  assign low_sum = {1'b0, base[LOW_W-1:0]} + {1'b0, stage3_count};

  always_comb begin
    if (low_sum[LOW_W] & high_full) begin
      saturated = COUNT_MAX;
    end else if (low_sum[LOW_W]) begin
      saturated = {high_increment, low_sum[LOW_W-1:0]};
    end else begin
      saturated = {base[31:LOW_W], low_sum[LOW_W-1:0]};
    end
  end

  assign write_enable = stage3_valid;
  assign write_address = stage3_address;
  assign write_data = stage3_scan ? '0 : saturated;

  // forwarding history
  // the two writes ahead of each read are kept, since the macro gives
  // undefined data for a read and a write of one address in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= stage3_valid;
    end
  end

  clock_gate u_recent_gate (
    .clk_in      (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .clk_out     (recent_clock)
  );

  always_ff @(posedge recent_clock or negedge rst_n) begin
    if (!rst_n) begin
      recent_address <= '0;
      recent_data <= '0;
    end else begin
      recent_address <= stage3_address;
      recent_data <= write_data;
    end
  end

  clock_gate u_older_gate (
    .clk_in      (clk),
    .enable      (recent_valid),
    .test_enable (scan_en),
    .clk_out     (older_clock)
  );

  always_ff @(posedge older_clock or negedge rst_n) begin
    if (!rst_n) begin
      older_data <= '0;
    end else begin
      older_data <= recent_data;
    end
  end

  // scan result
  clock_gate u_scan_data_gate (
    .clk_in      (clk),
    .enable      (stage3_scan),
    .test_enable (scan_en),
    .clk_out     (scan_data_clock)
  );

  always_ff @(posedge scan_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_data <= '0;
    end else begin
      scan_data <= base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_data_valid <= 1'b0;
    end else begin
      scan_data_valid <= stage3_valid & stage3_scan;
    end
  end

  assign idle = (occupancy == 3'd0) & ~stage2_valid & ~stage3_valid;

endmodule
