module spectrum_readout_tb;

  localparam int BANKS = 8;
  localparam int ADDRESSES = 512;
  localparam int STALL_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // readout
  logic clear_start = 1'b0;
  logic clear_done;
  logic readout_start = 1'b0;
  logic [15:0] readout_number = '0;
  logic [15:0] readout_frame = '0;
  logic readout_busy;
  logic readout_done;
  logic [BANKS-1:0] scan_valid;
  logic [8:0] scan_address;
  logic [BANKS-1:0] scan_data_valid;
  logic [BANKS-1:0][31:0] scan_data;
  logic word_valid;
  logic word_ready;
  logic [63:0] word;

  // arbiter and event source
  logic event_valid = 1'b0;
  logic event_ready;
  logic [63:0] event_word = '0;
  logic fifo_valid;
  logic fifo_ready = 1'b0;
  logic [63:0] fifo_word;

  spectrum_readout #(
    .BANKS (BANKS)
  ) u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear_start     (clear_start),
    .clear_done      (clear_done),
    .readout_start   (readout_start),
    .readout_number  (readout_number),
    .readout_frame   (readout_frame),
    .readout_busy    (readout_busy),
    .readout_done    (readout_done),
    .scan_valid      (scan_valid),
    .scan_address    (scan_address),
    .scan_data_valid (scan_data_valid),
    .scan_data       (scan_data),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word            (word)
  );

  output_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .event_word    (event_word),
    .readout_valid (word_valid),
    .readout_ready (word_ready),
    .readout_word  (word),
    .fifo_valid    (fifo_valid),
    .fifo_ready    (fifo_ready),
    .fifo_word     (fifo_word)
  );

  // banks: read-and-clear with the data three cycles after the scan
  logic [31:0] counts [BANKS][ADDRESSES];
  logic [2:0] pipe_valid;
  logic [2:0][BANKS-1:0][31:0] pipe_data;
  int scans_issued = 0;

  always @(posedge clk) begin
    pipe_valid <= {pipe_valid[1:0], scan_valid[0]};
    pipe_data[2] <= pipe_data[1];
    pipe_data[1] <= pipe_data[0];
    for (int b = 0; b < BANKS; b++) begin
      pipe_data[0][b] <= counts[b][scan_address];
      if (scan_valid[b]) begin
        counts[b][scan_address] <= '0;
      end
    end
    if (scan_valid[0]) begin
      scans_issued <= scans_issued + 1;
    end
  end

  assign scan_data_valid = {BANKS{pipe_valid[2]}};
  assign scan_data = pipe_data[2];

  // bytewise reference crc
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 32'hedb8_8320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      value = crc_byte(value, data[8*i +: 8]);
    end
    return value;
  endfunction

  // combinational crc under test
  logic [31:0] crc_in = '0;
  logic [63:0] crc_data = '0;
  logic [31:0] crc_out;

  crc32_word u_crc (
    .crc      (crc_in),
    .word     (crc_data),
    .next_crc (crc_out)
  );

  int passed = 0;
  int failed = 0;

  // a hang fails
  initial begin
    repeat (200000) @(posedge clk);
    $fatal(1, "spectrum_readout_tb timed out");
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // sink: random ready, with a long stall on request
  bit stall = 1'b0;
  int ready_percent = 70;
  logic [63:0] readout_words [$];
  logic [63:0] event_words [$];
  int run_events = 0;
  int longest_event_run = 0;

  always @(posedge clk) begin
    fifo_ready <= !stall && ($urandom_range(99) < ready_percent);
    if (fifo_valid && fifo_ready) begin
      if (fifo_word[63:62] == 2'b10) begin
        readout_words.push_back(fifo_word);
        run_events <= 0;
      end else begin
        event_words.push_back(fifo_word);
        if (u_arbiter.readout_held) begin
          run_events <= run_events + 1;
          if (run_events + 1 > longest_event_run) begin
            longest_event_run <= run_events + 1;
          end
        end else begin
          run_events <= 0;
        end
      end
    end
  end

  // events: a counting source that keeps its word until taken
  bit events_on = 1'b0;
  int events_sent = 0;

  always @(posedge clk) begin
    if (event_valid && event_ready) begin
      events_sent <= events_sent + 1;
    end
    if (!event_valid || event_ready) begin
      event_valid <= events_on && ($urandom_range(99) < 60);
      event_word <= {2'b01, 30'd0, 32'(events_sent + ((event_valid && event_ready) ? 1 : 0))};
    end
  end

  // readout protocol checks
  int done_pulses = 0;

  always @(posedge clk) begin
    if (readout_done) begin
      done_pulses <= done_pulses + 1;
    end
  end

  logic [31:0] expected [BANKS][ADDRESSES];

  task automatic fill(input int kind);
    for (int a = 0; a < ADDRESSES; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        case (kind)
          0: counts[b][a] = '0;
          1: counts[b][a] = ($urandom_range(99) < 10) ? 32'($urandom_range(1, 1000)) : 32'd0;
          default: counts[b][a] = ($urandom_range(99) < 90) ? $urandom : 32'd0;
        endcase
      end
    end
    if (kind != 0) begin
      counts[0][0] = 32'hffff_ffff;
      counts[7][511] = 32'd1;
      counts[3][255] = 32'h8000_0000;
    end
    for (int a = 0; a < ADDRESSES; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        expected[b][a] = counts[b][a];
      end
    end
  endtask

  task automatic run_readout(input logic [15:0] number, input logic [15:0] frame, input bit with_stall, input string name);
    int first_word;
    int bin_words;
    int index;
    logic [31:0] crc;
    logic [63:0] header;
    logic [63:0] trailer;
    int scans_at_stall;
    bit busy_held;
    int cycles;

    first_word = readout_words.size();
    @(negedge clk);
    readout_number = number;
    readout_frame = frame;
    readout_start = 1'b1;
    @(negedge clk);
    readout_start = 1'b0;
    readout_number = 16'hdead;
    readout_frame = 16'hbeef;
    check(readout_busy, {name, ": busy after start"});

    if (with_stall) begin
      repeat (200) @(posedge clk);
      stall = 1'b1;
      repeat (20) @(posedge clk);
      scans_at_stall = scans_issued;
      repeat (STALL_CYCLES) @(posedge clk);
      check(scans_issued - scans_at_stall <= 2, {name, ": scans stop while the output is held"});
      check(readout_busy, {name, ": still busy while the output is held"});
      stall = 1'b0;
    end

    busy_held = 1'b1;
    cycles = 0;
    while (!readout_done) begin
      @(posedge clk);
      busy_held &= readout_busy || readout_done;
      cycles++;
    end
    check(busy_held, {name, ": busy until done"});
    @(negedge clk);
    check(!readout_busy, {name, ": not busy after done"});
    while (u_arbiter.readout_held) begin
      @(negedge clk);
    end

    // header
    header = readout_words[first_word];
    check(header == {2'b10, 2'b00, number, frame, 28'd0}, {name, ": header word"});
    crc = crc_word(32'hffff_ffff, header);

    // bins in address then bank order
    index = first_word + 1;
    bin_words = 0;
    for (int a = 0; a < ADDRESSES; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (expected[b][a] != 0) begin
          if (index < readout_words.size()) begin
            check(readout_words[index] == {2'b10, 2'b01, 4'(a >> 5), 5'(a), 3'(b), 16'd0, expected[b][a]}, $sformatf("%s: bin word %0d %0d", name, a, b));
            crc = crc_word(crc, readout_words[index]);
          end else begin
            check(1'b0, {name, ": bin word missing"});
          end
          index++;
          bin_words++;
        end
      end
    end

    // trailer
    check(readout_words.size() == index + 1, $sformatf("%s: word total %0d against %0d", name, readout_words.size(), index + 1));
    trailer = readout_words[index];
    check(trailer[63:60] == 4'b1010, {name, ": trailer kind"});
    check(trailer[59:45] == '0, {name, ": trailer zero field"});
    check(trailer[44:32] == 13'(bin_words + 1), $sformatf("%s: trailer count %0d against %0d", name, trailer[44:32], bin_words + 1));
    check(trailer[31:0] == ~crc, $sformatf("%s: trailer crc %08h against %08h", name, trailer[31:0], ~crc));

    // banks cleared
    for (int a = 0; a < ADDRESSES; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (counts[b][a] != 0) begin
          check(1'b0, $sformatf("%s: bank %0d address %0d not cleared", name, b, a));
        end
      end
    end
    $display("%s: %0d bin words, done %0d cycles after the start", name, bin_words, cycles);
  endtask

  initial begin
    logic [31:0] reference;
    logic [63:0] data;
    bit crc_ok;
    int clear_cycles;
    int events_expected;

    // crc: reference check value, then the word update
    reference = 32'hffff_ffff;
    for (int i = 0; i < 9; i++) begin
      reference = crc_byte(reference, 8'(8'h31 + i));
    end
    check(~reference == 32'hcbf4_3926, "bytewise reference gives the check value");

    crc_in = 32'hffff_ffff;
    crc_data = {8'h38, 8'h37, 8'h36, 8'h35, 8'h34, 8'h33, 8'h32, 8'h31};
    #1;
    check(~crc_byte(crc_out, 8'h39) == 32'hcbf4_3926, "crc32_word on 12345678, then 9, gives the check value");

    // both updates are linear, so agreement on every unit vector covers
    // every input
    crc_ok = 1'b1;
    for (int j = 0; j < 96; j++) begin
      {data, crc_in} = 96'd1 << j;
      crc_data = data;
      #1;
      if (crc_out != crc_word(crc_in, data)) begin
        crc_ok = 1'b0;
      end
    end
    check(crc_ok, "crc32_word against the bytewise reference on every unit vector");

    crc_ok = 1'b1;
    for (int i = 0; i < 2000; i++) begin
      crc_in = $urandom;
      data = {$urandom, $urandom};
      crc_data = data;
      #1;
      if (crc_out != crc_word(crc_in, data)) begin
        crc_ok = 1'b0;
      end
    end
    check(crc_ok, "crc32_word against the bytewise reference on random words");

    // clear after reset, with junk in the banks
    fill(2);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!clear_done, "clear_done low after reset");
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    clear_cycles = 1;
    while (!clear_done) begin
      @(negedge clk);
      clear_cycles++;
    end
    check(scans_issued == ADDRESSES, $sformatf("clear scans %0d", scans_issued));
    check(clear_cycles <= ADDRESSES + 8, $sformatf("clear takes %0d cycles", clear_cycles));
    for (int a = 0; a < ADDRESSES; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (counts[b][a] != 0) begin
          check(1'b0, "clear left a count");
        end
      end
    end
    check(readout_words.size() == 0, "clear sends no words");

    // sparse readout with a long output stall and competing events
    events_on = 1'b1;
    fill(1);
    run_readout(16'h0001, 16'h1234, 1'b1, "sparse");

    // dense readout, output always ready
    ready_percent = 100;
    fill(2);
    run_readout(16'h0002, 16'hfffe, 1'b0, "dense");

    // empty readout
    ready_percent = 70;
    fill(0);
    run_readout(16'h0003, 16'h0000, 1'b0, "empty");

    // events kept their order and never starved the readout
    events_on = 1'b0;
    repeat (50) @(posedge clk);
    events_expected = events_sent;
    check(event_words.size() == events_expected, $sformatf("events %0d against %0d", event_words.size(), events_expected));
    crc_ok = 1'b1;
    foreach (event_words[i]) begin
      if (event_words[i] != {2'b01, 30'd0, 32'(i)}) begin
        crc_ok = 1'b0;
      end
    end
    check(crc_ok, "events in order");
    check(longest_event_run <= 3, $sformatf("longest run of events while a readout word waits: %0d", longest_event_run));
    check(done_pulses == 3, "one done pulse for each readout");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "spectrum_readout_tb failed");
    end
    $finish;
  end

endmodule
