module bin_bank_tb;

  import cpr_pkg::*;

  localparam int BANKS = 8;
  localparam int ADDRESSES = 512;
  localparam int RECORDS = 21000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // cluster records into the dispatch
  cluster_t cluster;
  logic cluster_valid = 1'b0;
  logic dispatch_ready;
  logic event_accepted;
  logic fire;
  logic [63:0] event_word;
  logic [BANKS-1:0] update_valid;
  logic [BANKS-1:0][8:0] update_address;
  logic [BANKS-1:0] update_ready;

  // scans, all banks at once as the readout drives them
  logic scan_valid = 1'b0;
  logic [8:0] scan_address = '0;
  logic [BANKS-1:0] scan_data_valid;
  logic [BANKS-1:0][31:0] scan_data;
  logic [BANKS-1:0] idle;

  assign fire = cluster_valid & dispatch_ready & event_accepted;

  event_format u_format (
    .cluster (cluster),
    .word    (event_word)
  );

  spectrum_dispatch #(
    .BANKS (BANKS)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .cluster        (cluster),
    .cluster_valid  (cluster_valid),
    .dispatch_ready (dispatch_ready),
    .fire           (fire),
    .update_valid   (update_valid),
    .update_address (update_address),
    .update_ready   (update_ready)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bin_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_mode       (1'b0),
      .scan_en         (1'b0),
      .update_valid    (update_valid[b]),
      .update_ready    (update_ready[b]),
      .update_address  (update_address[b]),
      .scan_valid      (scan_valid),
      .scan_address    (scan_address),
      .scan_data_valid (scan_data_valid[b]),
      .scan_data       (scan_data[b]),
      .idle            (idle[b])
    );
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  initial begin
    repeat (400000) @(posedge clk);
    $fatal(1, "bin_bank_tb timed out");
  end

  // counts sent and counts read out, per bank and address
  longint sent [BANKS][ADDRESSES];
  longint scanned [BANKS][ADDRESSES];
  bit counting = 1'b0;
  logic [2:0] scan_pipe_valid;
  logic [2:0][8:0] scan_pipe_address;
  int fired = 0;
  bit event_words_match = 1'b1;
  bit latency_checked = 1'b0;
  bit scan_timing_match = 1'b1;

  always @(posedge clk) begin
    scan_pipe_valid <= {scan_pipe_valid[1:0], scan_valid};
    scan_pipe_address <= {scan_pipe_address[1:0], scan_address};
    if ((scan_data_valid != {BANKS{scan_pipe_valid[2]}})) begin
      scan_timing_match = 1'b0;
    end
    if (scan_pipe_valid[2] && counting) begin
      for (int b = 0; b < BANKS; b++) begin
        scanned[b][scan_pipe_address[2]] += longint'(scan_data[b]);
      end
    end
    if (fire) begin
      fired++;
      sent[cluster.bin[2:0]][{cluster.region, cluster.bin[7:3]}] += 1;
      if (event_word != {2'b01, cluster.frame[7:0], cluster.row, cluster.column, cluster.sum3, cluster.sum2, cluster.quadrant, 2'b00}) begin
        event_words_match = 1'b0;
      end
    end
  end

  // uncontended latency: bank 0 handshake to its write on port b
  int handshake_cycles [$];
  int cycle = 0;
  int worst_latency = 0;
  bit latency_order = 1'b1;

  always @(posedge clk) begin
    cycle++;
    if (latency_checked) begin
      if (update_valid[0] && update_ready[0]) begin
        handshake_cycles.push_back(cycle);
      end
      if (g_bank[0].u_bank.write_enable && !g_bank[0].u_bank.stage3_scan) begin
        if (handshake_cycles.size() == 0) begin
          latency_order = 1'b0;
        end else begin
          if (cycle - handshake_cycles[0] > worst_latency) begin
            worst_latency = cycle - handshake_cycles[0];
          end
          void'(handshake_cycles.pop_front());
        end
      end
    end
  end

  // queue cases reached in bank 5, where most records go
  int refused_at_top = 0;
  int held_off = 0;

  always @(posedge clk) begin
    if (!update_ready[5]) begin
      held_off++;
    end
    if (g_bank[5].u_bank.allocate) begin
      for (int i = 0; i < 4; i++) begin
        if (g_bank[5].u_bank.entry_valid[i] && !g_bank[5].u_bank.entry_issuing[i] && (g_bank[5].u_bank.entry_address[i] == update_address[5]) && (g_bank[5].u_bank.entry_count[i] == 8'hff)) begin
          refused_at_top++;
        end
      end
    end
  end

  // random records, most of them on a few bins so that updates meet
  bit focused = 1'b0;

  function automatic cluster_t random_cluster();
    cluster_t record;
    record.frame = 16'($urandom);
    record.row = 6'($urandom);
    record.column = 6'($urandom);
    record.sum3 = 20'($urandom);
    record.sum2 = 18'($urandom);
    record.quadrant = 2'($urandom);
    case (focused ? 0 : $urandom_range(9))
      0, 1, 2: begin
        record.region = 4'd3;
        record.bin = 8'd37;
      end
      3, 4: begin
        record.region = 4'd3;
        record.bin = 8'd45;
      end
      5: begin
        record.region = 4'd12;
        record.bin = 8'd37;
      end
      default: begin
        record.region = 4'($urandom);
        record.bin = 8'($urandom);
      end
    endcase
    return record;
  endfunction

  bit source_on = 1'b1;
  bit records_on = 1'b0;
  int ready_percent = 80;
  int records_sent = 0;
  logic ready_draw = 1'b0;

  assign event_accepted = ready_draw;

  always @(posedge clk) begin
    ready_draw <= ($urandom_range(99) < ready_percent);
    if (fire) begin
      records_sent <= records_sent + 1;
    end
    if (source_on && (!cluster_valid || fire)) begin
      cluster_valid <= records_on && (records_sent + (fire ? 1 : 0) < RECORDS) && ($urandom_range(99) < 90);
      cluster <= random_cluster();
    end
  end

  task automatic scan_all();
    for (int a = 0; a < ADDRESSES; a++) begin
      @(negedge clk);
      scan_valid = 1'b1;
      scan_address = 9'(a);
    end
    @(negedge clk);
    scan_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (idle != '1) begin
      @(negedge clk);
    end
  endtask

  initial begin
    bit counts_match;
    int bins_with_counts;
    logic [8:0] full_address;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(idle == '1, "banks idle after reset");

    // clear the memories, whose contents are unknown after power-up
    scan_all();
    counting = 1'b1;

    // uncontended: no scans, the queue never waits
    latency_checked = 1'b1;
    records_on = 1'b1;
    while (records_sent < RECORDS / 4) begin
      @(negedge clk);
    end
    records_on = 1'b0;
    repeat (10) @(negedge clk);
    wait_idle();
    latency_checked = 1'b0;
    check(latency_order, "every write on port b follows an update");
    check(handshake_cycles.size() == 0, "every update written");
    check(worst_latency <= 4, $sformatf("uncontended update written within %0d cycles", worst_latency));

    // contended: scans of random addresses, bursts that fill the queues
    records_on = 1'b1;
    ready_percent = 95;
    while (records_sent < RECORDS - 1000) begin
      @(negedge clk);
      if ($urandom_range(99) < 30) begin
        scan_valid = 1'b1;
        case ($urandom_range(3))
          0: scan_address = {4'd3, 5'd4};
          1: scan_address = {4'd3, 5'd5};
          default: scan_address = 9'($urandom);
        endcase
      end else begin
        scan_valid = 1'b0;
      end
      if ($urandom_range(999) == 0) begin
        repeat ($urandom_range(20, 700)) begin
          @(negedge clk);
          scan_valid = 1'b1;
          scan_address = 9'($urandom);
        end
      end
    end
    @(negedge clk);
    scan_valid = 1'b0;

    // one bin only while scans hold the queue, so that entries fill up
    focused = 1'b1;
    repeat (700) begin
      @(negedge clk);
      scan_valid = 1'b1;
      scan_address = 9'($urandom);
    end
    @(negedge clk);
    scan_valid = 1'b0;
    focused = 1'b0;
    while (records_sent < RECORDS) begin
      @(negedge clk);
    end
    records_on = 1'b0;
    repeat (10) @(negedge clk);
    wait_idle();

    // read everything out and compare
    scan_all();
    counts_match = 1'b1;
    bins_with_counts = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < ADDRESSES; a++) begin
        if (scanned[b][a] != sent[b][a]) begin
          counts_match = 1'b0;
          $display("bank %0d address %0d: scanned %0d, sent %0d", b, a, scanned[b][a], sent[b][a]);
        end
        if (sent[b][a] != 0) begin
          bins_with_counts++;
        end
      end
    end
    check(fired == RECORDS, $sformatf("records taken %0d", fired));
    check(counts_match, "every count sent is in exactly one scan result");
    check(event_words_match, "event words");
    check(scan_timing_match, "scan data three cycles after the scan");
    check(refused_at_top > 0, $sformatf("updates that found their entry full: %0d", refused_at_top));
    check(held_off > 0, $sformatf("cycles with a full queue: %0d", held_off));
    $display("%0d records over %0d bins, %0d of them on bank 5 address %0d", fired, bins_with_counts, sent[5][{4'd3, 5'd4}], {4'd3, 5'd4});
    $display("bank 5: %0d updates found their entry full, %0d cycles with a full queue", refused_at_top, held_off);

    // saturation at 2^32 - 1
    counting = 1'b0;
    source_on = 1'b0;
    ready_percent = 100;
    full_address = {4'd9, 5'd17};
    g_bank[2].u_bank.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[full_address] = 32'hffff_fffd;
    @(negedge clk);
    cluster = random_cluster();
    cluster.region = 4'd9;
    cluster.bin = {5'd17, 3'd2};
    cluster_valid = 1'b1;
    for (int i = 0; i < 5; i++) begin
      #1;
      while (!fire) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
    end
    cluster_valid = 1'b0;
    repeat (10) @(negedge clk);
    wait_idle();
    @(negedge clk);
    scan_valid = 1'b1;
    scan_address = full_address;
    @(negedge clk);
    scan_valid = 1'b0;
    repeat (2) @(negedge clk);
    check(scan_data_valid[2] && (scan_data[2] == 32'hffff_ffff), $sformatf("saturated count %08h", scan_data[2]));
    @(negedge clk);
    scan_valid = 1'b1;
    @(negedge clk);
    scan_valid = 1'b0;
    repeat (2) @(negedge clk);
    check(scan_data_valid[2] && (scan_data[2] == 32'd0), "read-and-clear left zero");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bin_bank_tb failed");
    end
    $finish;
  end

endmodule
