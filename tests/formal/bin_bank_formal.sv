module bin_bank_formal #(
  parameter int unsigned MERGE_W = 8
) (
  input  logic       rst_n,
  input  logic       update_valid,
  input  logic [8:0] update_address,
  input  logic       scan_valid,
  input  logic [8:0] scan_address
);

  localparam logic [MERGE_W-1:0] MERGE_MAX = '1;
  localparam logic [31:0] COUNT_MAX = '1;

  // clock from the solver's time step
  (* gclk *) wire global_clock;
  logic clk;
  logic first_step;

  initial first_step = 1'b1;

  always_ff @(posedge global_clock) begin
    first_step <= 1'b0;
    clk <= ~clk;
  end

  logic update_ready;
  logic scan_data_valid;
  logic [31:0] scan_data;
  logic idle;

  bin_bank #(
    .MERGE_W (MERGE_W)
  ) u_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .update_valid    (update_valid),
    .update_ready    (update_ready),
    .update_address  (update_address),
    .scan_valid      (scan_valid),
    .scan_address    (scan_address),
    .scan_data_valid (scan_data_valid),
    .scan_data       (scan_data),
    .idle            (idle)
  );

  // reset in the first step only, with no request during it
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
    if (!rst_n) begin
      assume (!update_valid);
      assume (!scan_valid);
    end
  end

  // the tracked address and what the design holds for it
  logic [8:0] tracked;
  logic [31:0] memory_value;

  assign tracked = u_bank.u_memory.tracked_address;
  assign memory_value = u_bank.u_memory.tracked_value;

  // queue state of the design
  logic [3:0] entry_valid;
  logic [3:0][8:0] entry_address;
  logic [3:0][MERGE_W-1:0] entry_count;
  logic [1:0] head;

  assign entry_valid = u_bank.entry_valid;
  assign entry_address = u_bank.entry_address;
  assign entry_count = u_bank.entry_count;
  assign head = u_bank.head;

  logic accepted;
  logic issued;
  logic [MERGE_W-1:0] head_count;
  logic [15:0] queued;

  assign accepted = update_valid & update_ready & (update_address == tracked);
  assign issued = u_bank.issue_update & (entry_address[head] == tracked);
  assign head_count = entry_count[head];

  always_comb begin
    queued = '0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && (entry_address[i] == tracked)) begin
        queued = queued + 16'(entry_count[i]);
      end
    end
  end

  // counts taken by the queue and not yet issued
  logic [15:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 16'(accepted) - (issued ? 16'(head_count) : 16'd0);
    end
  end

  // reference value of the tracked bin in issue order
  logic operation;
  logic [31:0] reference;
  logic [31:0] reference_next;
  logic [32:0] reference_sum;
  logic clipped;

  assign operation = u_bank.read_enable & (u_bank.read_address == tracked);
  assign reference_sum = {1'b0, reference} + 33'(head_count);

  always_comb begin
    reference_next = reference;
    if (operation && scan_valid) begin
      reference_next = '0;
    end else if (operation) begin
      reference_next = (reference_sum > 33'(COUNT_MAX)) ? COUNT_MAX : reference_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    reference <= reference_next;
  end

  // operations on the tracked bin in cycles 2 and 3 and at the output
  logic expect2_valid;
  logic expect2_scan;
  logic [31:0] expect2_before;
  logic [31:0] expect2_after;
  logic expect3_valid;
  logic expect3_scan;
  logic [31:0] expect3_before;
  logic [31:0] expect3_after;
  logic expect4_valid;
  logic [31:0] expect4_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect2_valid <= 1'b0;
      expect3_valid <= 1'b0;
      expect4_valid <= 1'b0;
    end else begin
      expect2_valid <= operation;
      expect3_valid <= expect2_valid;
      expect4_valid <= expect3_valid & expect3_scan;
    end
  end

  always_ff @(posedge clk) begin
    expect2_scan <= scan_valid;
    expect2_before <= reference;
    expect2_after <= reference_next;
    expect3_scan <= expect2_scan;
    expect3_before <= expect2_before;
    expect3_after <= expect2_after;
    expect4_value <= expect3_before;
  end

  // counts offered less counts taken out by scans, against what is queued or
  // held; a scan takes out the reference, which the checks below compare with
  // its result
  logic [34:0] balance;

  always_ff @(posedge clk) begin
    balance <= balance + 35'(accepted) - ((operation && scan_valid) ? 35'(reference) : 35'd0);
    if (operation && !scan_valid && (reference_sum > 33'(COUNT_MAX))) begin
      clipped <= 1'b1;
    end
  end

  logic stage2_tracked;
  logic stage3_tracked;
  logic recent_tracked;

  assign stage2_tracked = u_bank.stage2_valid & (u_bank.stage2_address == tracked);
  assign stage3_tracked = u_bank.stage3_valid & (u_bank.stage3_address == tracked);
  assign recent_tracked = u_bank.recent_valid & (u_bank.recent_address == tracked);

  // start from the memory contents
  always_comb begin
    if (first_step) begin
      assume (reference == memory_value);
      assume (balance == 35'(memory_value));
      assume (!clipped);
    end
  end

  always_comb begin
    if (!first_step) begin
      // queue
      assert (u_bank.occupancy <= 3'd4);
      for (int i = 0; i < 4; i++) begin
        if (entry_valid[i]) begin
          assert (entry_count[i] != '0);
        end
        for (int j = i + 1; j < 4; j++) begin
          if (entry_valid[i] && entry_valid[j] && (entry_address[i] == entry_address[j])) begin
            assert ((entry_count[i] == MERGE_MAX) || (entry_count[j] == MERGE_MAX));
          end
        end
      end
      assert (pending == queued);

      // pipeline against the reference
      assert (expect2_valid == stage2_tracked);
      assert (expect3_valid == stage3_tracked);
      if (expect2_valid) begin
        assert (expect2_scan == u_bank.stage2_scan);
      end
      if (expect2_valid && expect2_scan) begin
        assert (expect2_after == '0);
      end
      if (expect3_valid && expect3_scan) begin
        assert (expect3_after == '0);
      end
      if (expect3_valid) begin
        assert (expect3_scan == u_bank.stage3_scan);
        assert (u_bank.write_enable);
        assert (u_bank.write_data == (expect3_scan ? 32'd0 : expect3_after));
        assert (u_bank.base == expect3_before);
      end
      if (expect2_valid && expect3_valid) begin
        assert (expect2_before == expect3_after);
      end

      // where the base of each operation comes from
      if (expect3_valid) begin
        assert (u_bank.stage3_forward_recent == recent_tracked);
      end
      if (expect3_valid && recent_tracked) begin
        assert (u_bank.recent_data == expect3_before);
      end
      if (expect3_valid && !recent_tracked && u_bank.stage3_forward_older) begin
        assert (u_bank.older_data == expect3_before);
      end
      if (expect3_valid && !recent_tracked && !u_bank.stage3_forward_older) begin
        assert (u_bank.read_captured == expect3_before);
      end
      if (expect2_valid && !expect3_valid && recent_tracked) begin
        assert (u_bank.recent_data == expect2_before);
      end
      if (expect2_valid && !expect3_valid && !recent_tracked) begin
        assert (u_bank.u_memory.read_data == expect2_before);
      end
      if (expect2_valid) begin
        assert (reference == expect2_after);
      end else if (expect3_valid) begin
        assert (reference == expect3_after);
      end else begin
        assert (memory_value == reference);
      end

      // scan results
      if (expect4_valid) begin
        assert (scan_data_valid);
        assert (scan_data == expect4_value);
      end

      // an idle bank has written every count it took
      if (idle) begin
        assert (queued == '0);
        assert (memory_value == reference);
      end

      // conservation while no count has been clipped
      if (!clipped) begin
        assert (balance == 35'(reference) + 35'(queued));
      end
    end
  end

  // reachability: back-to-back and one-apart updates of the tracked bin between
  // two scans of it, and a count that saturates
  logic accepted_last;
  logic accepted_before_last;
  logic back_to_back;
  logic one_apart;
  logic scanned_back_to_back;
  logic scanned_one_apart;
  logic [1:0] scans;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_last <= 1'b0;
      accepted_before_last <= 1'b0;
      back_to_back <= 1'b0;
      one_apart <= 1'b0;
      scanned_back_to_back <= 1'b0;
      scanned_one_apart <= 1'b0;
      scans <= '0;
    end else begin
      accepted_last <= accepted;
      accepted_before_last <= accepted_last;
      if (operation && scan_valid) begin
        back_to_back <= 1'b0;
        one_apart <= 1'b0;
        scanned_back_to_back <= back_to_back;
        scanned_one_apart <= one_apart;
        if (scans != 2'd3) begin
          scans <= scans + 2'd1;
        end
      end else begin
        if (accepted && accepted_last) begin
          back_to_back <= 1'b1;
        end
        if (accepted && !accepted_last && accepted_before_last) begin
          one_apart <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (!first_step) begin
      cover (accepted && issued);
      cover (expect4_valid && (scans == 2'd2) && scanned_back_to_back && scanned_one_apart && (scan_data == 32'd3));
      cover (expect3_valid && !expect3_scan && (expect3_before != COUNT_MAX) && (u_bank.write_data == COUNT_MAX));
      cover (update_valid && update_ready && (entry_address[head] == update_address) && (entry_count[head] == MERGE_MAX) && !u_bank.issue_update && (u_bank.occupancy == 3'd1));
    end
  end

endmodule
