module bin_bank_merge_tb;

  localparam int ADDRESSES = 512;
  localparam logic [8:0] SPARE = 9'h1ff;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic update_valid = 1'b0;
  logic update_ready;
  logic [8:0] update_address = '0;
  logic scan_valid = 1'b0;
  logic [8:0] scan_address = '0;
  logic scan_data_valid;
  logic [31:0] scan_data;
  logic idle;

  bin_bank u_bank (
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
    repeat (200000) @(posedge clk);
    $fatal(1, "bin_bank_merge_tb timed out");
  end

  // counts sent and counts scanned out, per address
  longint sent [ADDRESSES];
  longint scanned [ADDRESSES];
  bit counting = 1'b0;
  logic [2:0] scan_pipe_valid = '0;
  logic [2:0][8:0] scan_pipe_address;

  always @(posedge clk) begin
    scan_pipe_valid <= {scan_pipe_valid[1:0], scan_valid};
    scan_pipe_address <= {scan_pipe_address[1:0], scan_address};
    if (scan_pipe_valid[2] && scan_data_valid && counting) begin
      scanned[scan_pipe_address[2]] += longint'(scan_data);
    end
    if (update_valid && update_ready && counting) begin
      sent[update_address] += 1;
    end
  end

  // one cycle with an optional scan of the spare address and an optional update;
  // an update is held until the queue takes it
  task automatic step(input bit scan, input bit update, input logic [8:0] address);
    @(negedge clk);
    scan_valid = scan;
    scan_address = SPARE;
    update_valid = update;
    update_address = address;
    #1;
    while (update_valid && !update_ready) begin
      @(negedge clk);
      scan_valid = 1'b0;
      #1;
    end
  endtask

  task automatic wait_idle();
    @(negedge clk);
    scan_valid = 1'b0;
    update_valid = 1'b0;
    repeat (4) @(negedge clk);
    while (!idle) begin
      @(negedge clk);
    end
  endtask

  task automatic scan_range(input int first, input int last);
    for (int a = first; a <= last; a++) begin
      @(negedge clk);
      scan_valid = 1'b1;
      scan_address = 9'(a);
      update_valid = 1'b0;
    end
    @(negedge clk);
    scan_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // the readout issues its scans in pairs with three free cycles between
  // pairs while rows release at once, so the bank sees S S I I I
  function automatic bit readout_scan(input int cycle);
    return (cycle % 5) < 2;
  endfunction

  localparam logic [8:0] ADDRESS_A = {4'd2, 5'd0};
  localparam logic [8:0] ADDRESS_B = {4'd2, 5'd1};
  localparam logic [8:0] ADDRESS_C = {4'd2, 5'd2};
  localparam logic [8:0] ADDRESS_D = {4'd2, 5'd3};
  localparam logic [8:0] ADDRESS_E = {4'd2, 5'd4};

  initial begin
    bit counts_match;
    logic [8:0] pick;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // memories are unknown after power-up
    scan_range(0, ADDRESSES - 1);
    counting = 1'b1;

    // directed: three new addresses fill the queue behind two scans, and the
    // fourth arrives while the entry ahead of it issues and again in the next
    // scan; every head position is tried by issuing single updates first
    for (int warm = 0; warm < 4; warm++) begin
      for (int w = 0; w < warm; w++) begin
        step(1'b0, 1'b1, ADDRESS_E);
        wait_idle();
      end
      step(1'b1, 1'b1, ADDRESS_A);
      step(1'b1, 1'b1, ADDRESS_C);
      step(1'b0, 1'b1, ADDRESS_D);
      step(1'b0, 1'b1, ADDRESS_B);
      step(1'b0, 1'b1, ADDRESS_B);
      step(1'b1, 1'b1, ADDRESS_B);
      step(1'b1, 1'b0, '0);
      wait_idle();
    end

    // random: an update nearly every cycle on five addresses under the
    // readout's scan pattern
    for (int cycle = 0; cycle < 20000; cycle++) begin
      case ($urandom_range(4))
        0: pick = ADDRESS_A;
        1: pick = ADDRESS_B;
        2: pick = ADDRESS_C;
        3: pick = ADDRESS_D;
        default: pick = ADDRESS_E;
      endcase
      step(readout_scan(cycle), $urandom_range(99) < 90, pick);
    end
    wait_idle();

    // read the used addresses out and compare
    scan_range(ADDRESS_A, ADDRESS_E);
    counts_match = 1'b1;
    for (int a = 0; a < ADDRESSES; a++) begin
      if (a != SPARE && scanned[a] != sent[a]) begin
        counts_match = 1'b0;
        $display("address %0d: scanned %0d, sent %0d", a, scanned[a], sent[a]);
      end
    end
    check(sent[ADDRESS_B] > 0, "updates sent");
    check(counts_match, "every count sent is in exactly one scan result");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bin_bank_merge_tb failed");
    end
    $finish;
  end

endmodule
