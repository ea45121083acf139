module cluster_pipeline_tb;

  import cpr_pkg::*;

  parameter int unsigned LANES = 8;
  parameter int unsigned SEED = 1;

  localparam int unsigned SLOTS = 4;
  localparam int unsigned FLUSH_BEATS = 9;
  localparam int unsigned DECISION_DELAY = 9;
  localparam int unsigned LIMIT_CYCLES = 400000;

  logic          clk;
  logic          rst_n;
  logic          scan_mode;
  logic          scan_en;
  logic          memory_hold;
  logic          command_valid;
  logic          command_ready;
  beat_command_t command;
  logic          mailbox_valid;
  logic          mailbox_write;
  logic [11:0]   mailbox_pixel;
  logic [31:0]   mailbox_write_data;
  logic          mailbox_done;
  logic [31:0]   mailbox_read_data;
  logic          cluster_valid;
  logic          cluster_ready;
  cluster_t      cluster;
  logic          marker_passed;
  logic [2:0]    accepted_count;
  logic [2:0]    rejected_count;

  cluster_pipeline #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .memory_hold        (memory_hold),
    .command_valid      (command_valid),
    .command_ready      (command_ready),
    .command            (command),
    .mailbox_valid      (mailbox_valid),
    .mailbox_write      (mailbox_write),
    .mailbox_pixel      (mailbox_pixel),
    .mailbox_write_data (mailbox_write_data),
    .mailbox_done       (mailbox_done),
    .mailbox_read_data  (mailbox_read_data),
    .cluster_valid      (cluster_valid),
    .cluster_ready      (cluster_ready),
    .cluster            (cluster),
    .marker_passed      (marker_passed),
    .accepted_count     (accepted_count),
    .rejected_count     (rejected_count)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // reference state
  typedef struct packed {
    logic     marker;
    cluster_t record;
  } expected_t;

  logic [31:0]   calibration [4096];
  logic [31:0]   snapshot [SLOTS][4096];
  logic [127:0]  beats [SLOTS][512];
  settings_t     frame_settings [SLOTS];
  expected_t     expected [$];
  int            frame_number;
  int            expected_accepted;
  int            expected_rejected;
  int            seen_accepted;
  int            seen_rejected;
  int            received;
  int            markers_passed;
  int            errors;
  int            checks;
  int            cycle;
  int            ready_percent;
  int            gap_percent;
  int            marker_percent;
  int            energy_checks;
  int            most_used;
  int            spot_checks;
  bit            verbose;

  // calibration as the interface defines it
  function automatic logic [15:0] calibrate(logic [13:0] sample, logic [31:0] word);
    longint difference;
    longint value;
    difference = longint'(sample) - longint'(word[15:0]);
    value = (difference * longint'(word[31:16]) + 128) >>> 8;
    if (value < 0) begin
      return 16'd0;
    end
    if (value > 65535) begin
      return 16'hffff;
    end
    return value[15:0];
  endfunction

  // {high gain, energy}, with pixels outside the tile at zero in high gain
  function automatic logic [16:0] pixel_value(int slot, int row, int column);
    logic [15:0] raw;
    if (row < 0 || row > 63 || column < 0 || column > 63) begin
      return {1'b1, 16'd0};
    end
    raw = beats[slot][8 * row + column / 8][16 * (column % 8) +: 16];
    return {raw[15:14] == 2'b00, calibrate(raw[13:0], snapshot[slot][64 * row + column])};
  endfunction

  // decisions of one beat, pushed in column order
  task automatic model_decide(int slot, int index, int number);
    settings_t settings;
    int row;
    settings = frame_settings[slot];
    row = index / 8;
    for (int column = 8 * (index % 8); column < 8 * (index % 8) + 8; column++) begin
      logic [16:0] p [3][3];
      int e [3][3];
      int centre;
      bit seed;
      bit high_gain;
      int sum3;
      int quadrant_sum [4];
      int best;
      int quadrant;
      int offset_sum;
      int bin;
      expected_t item;
      high_gain = 1'b1;
      sum3 = 0;
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 3; c++) begin
          p[r][c] = pixel_value(slot, row - 1 + r, column - 1 + c);
          e[r][c] = int'(p[r][c][15:0]);
          high_gain = high_gain & p[r][c][16];
          sum3 += e[r][c];
        end
      end
      centre = e[1][1];
      seed = centre > int'(settings.seed_threshold)
          && centre > e[0][0] && centre > e[0][1] && centre > e[0][2] && centre > e[1][0]
          && centre >= e[1][2] && centre >= e[2][0] && centre >= e[2][1] && centre >= e[2][2];
      if (!seed) begin
        continue;
      end
      quadrant_sum[0] = e[0][0] + e[0][1] + e[1][0] + e[1][1];
      quadrant_sum[1] = e[0][1] + e[0][2] + e[1][1] + e[1][2];
      quadrant_sum[2] = e[1][0] + e[1][1] + e[2][0] + e[2][1];
      quadrant_sum[3] = e[1][1] + e[1][2] + e[2][1] + e[2][2];
      best = quadrant_sum[0];
      quadrant = 0;
      for (int q = 1; q < 4; q++) begin
        if (quadrant_sum[q] > best) begin
          best = quadrant_sum[q];
          quadrant = q;
        end
      end
      if (!high_gain || sum3 - best > int'(settings.pileup_limit)) begin
        expected_rejected++;
        continue;
      end
      offset_sum = sum3 - int'(settings.bin_offset);
      if (offset_sum < 0) begin
        bin = 0;
      end else begin
        bin = offset_sum >> settings.bin_shift;
        if (bin > 255) begin
          bin = 255;
        end
      end
      item.marker = 1'b0;
      item.record.frame = 16'(number);
      item.record.row = 6'(row);
      item.record.column = 6'(column);
      item.record.sum3 = 20'(sum3);
      item.record.sum2 = 18'(best);
      item.record.quadrant = 2'(quadrant);
      item.record.region = 4'(4 * (row / 16) + column / 16);
      item.record.bin = 8'(bin);
      expected.push_back(item);
      expected_accepted++;
    end
  endtask

  // one command, offered at a falling edge and taken at the next rising edge with ready
  task automatic send_command(logic [1:0] kind, int row, int beat, settings_t settings, logic [127:0] pixels);
    @(negedge clk);
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
    end
    command.kind = kind;
    command.row = 7'(row);
    command.beat = 3'(beat);
    command.frame = 16'(frame_number);
    command.settings = settings;
    command.pixels = pixels;
    command_valid = 1'b1;
    while (!command_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    command_valid = 1'b0;
    command = 'x;
  endtask

  task automatic send_marker(settings_t settings);
    expected_t item;
    item = '0;
    item.marker = 1'b1;
    expected.push_back(item);
    send_command(COMMAND_MARKER, 0, 0, settings, '0);
  endtask

  task automatic mailbox_access(bit write, int pixel, logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk);
    mailbox_valid = 1'b1;
    mailbox_write = write;
    mailbox_pixel = 12'(pixel);
    mailbox_write_data = data;
    do begin
      @(negedge clk);
    end while (!mailbox_done);
    read_data = mailbox_read_data;
    mailbox_valid = 1'b0;
    mailbox_write = 1'bx;
    mailbox_pixel = 'x;
    mailbox_write_data = 'x;
  endtask

  task automatic write_calibration(int pixel, logic [31:0] word);
    logic [31:0] unused;
    mailbox_access(1'b1, pixel, word, unused);
    calibration[pixel] = word;
  endtask

  task automatic check_calibration(int pixel);
    logic [31:0] word;
    mailbox_access(1'b0, pixel, 'x, word);
    checks++;
    if (word !== calibration[pixel]) begin
      $error("mailbox read of pixel %0d gave %h, expected %h", pixel, word, calibration[pixel]);
      errors++;
    end
  endtask

  // a frame of beats already placed in its slot; a frame with fewer than 512 beats ends in an abort
  task automatic run_frame(int length, settings_t settings, bit mailbox_inside);
    int slot;
    int started;
    slot = frame_number % SLOTS;
    snapshot[slot] = calibration;
    frame_settings[slot] = settings;
    started = cycle;
    for (int index = 0; index < length + ((length == 512) ? FLUSH_BEATS : 0); index++) begin
      // flush beats carry noise, which the pipeline must ignore
      if (index < length) begin
        send_command(COMMAND_PIXEL, index / 8, index % 8, settings, beats[slot][index]);
      end else begin
        send_command(COMMAND_FLUSH, index / 8, index % 8, settings, {$urandom, $urandom, $urandom, $urandom});
      end
      if (index >= DECISION_DELAY) begin
        model_decide(slot, index - DECISION_DELAY, frame_number);
      end
      if ($urandom_range(999) < marker_percent) begin
        send_marker(settings);
      end

      // mailbox reads inside a frame break the contract on purpose, to show that they never meet a pixel read
      if (mailbox_inside && index % 37 == 5) begin
        check_calibration($urandom_range(4095));
      end
    end
    if (length < 512) begin
      send_command(COMMAND_ABORT, 0, 0, settings, '0);
      $display("frame %0d: %0d beats then abort, %0d cycles", frame_number, length, cycle - started);
    end else begin
      $display("frame %0d: %0d beats and flush, %0d cycles", frame_number, length, cycle - started);
    end
    frame_number++;
  endtask

  // frame contents
  function automatic void clear_frame(int slot);
    for (int b = 0; b < 512; b++) begin
      beats[slot][b] = '0;
    end
  endfunction

  function automatic void set_pixel(int slot, int row, int column, int value, int stage = 0);
    beats[slot][8 * row + column / 8][16 * (column % 8) +: 16] = {2'(stage), 14'(value)};
  endfunction

  // a photon shares its charge over the 2 x 2 block below and right of (row, column)
  function automatic void add_photon(int slot, int row, int column, int charge);
    int share [4];
    share[0] = charge / 2 + int'($urandom_range(charge / 2));
    share[1] = (charge - share[0]) / 2;
    share[2] = (charge - share[0] - share[1]) / 2;
    share[3] = charge - share[0] - share[1] - share[2];
    for (int k = 0; k < 4; k++) begin
      int r;
      int c;
      int total;
      r = row + k / 2;
      c = column + k % 2;
      if (r < 64 && c < 64) begin
        total = int'(beats[slot][8 * r + c / 8][16 * (c % 8) +: 14]) + share[k];
        if (total > 16383) begin
          total = 16383;
        end
        beats[slot][8 * r + c / 8][16 * (c % 8) +: 14] = 14'(total);
      end
    end
  endfunction

  function automatic void random_frame(int slot, int photons, int noise, int low_gain_permille);
    for (int p = 0; p < 4096; p++) begin
      set_pixel(slot, p / 64, p % 64, int'($urandom_range(noise)), ($urandom_range(999) < low_gain_permille) ? int'($urandom_range(1, 3)) : 0);
    end
    for (int n = 0; n < photons; n++) begin
      add_photon(slot, int'($urandom_range(63)), int'($urandom_range(63)), int'($urandom_range(200, 3000)));
    end
  endfunction

  // cases named in the plan of the test
  function automatic void directed_frame(int slot);
    clear_frame(slot);

    // corner of columns 7 and 8
    set_pixel(slot, 10, 7, 300);
    set_pixel(slot, 10, 8, 280);
    set_pixel(slot, 11, 7, 250);
    set_pixel(slot, 11, 8, 200);

    // corner of columns 15 and 16, seed on 16
    set_pixel(slot, 20, 15, 400);
    set_pixel(slot, 20, 16, 500);
    set_pixel(slot, 21, 15, 300);
    set_pixel(slot, 21, 16, 450);

    // seed below a beat boundary corner
    set_pixel(slot, 30, 7, 200);
    set_pixel(slot, 30, 8, 210);
    set_pixel(slot, 31, 7, 220);
    set_pixel(slot, 31, 8, 600);

    // rows 0 and 63, columns 0 and 63, and the four corners
    set_pixel(slot, 0, 30, 400);
    set_pixel(slot, 0, 31, 100);
    set_pixel(slot, 1, 30, 150);
    set_pixel(slot, 63, 40, 350);
    set_pixel(slot, 62, 40, 120);
    set_pixel(slot, 30, 0, 300);
    set_pixel(slot, 30, 1, 100);
    set_pixel(slot, 40, 63, 310);
    set_pixel(slot, 40, 62, 90);
    set_pixel(slot, 0, 0, 220);
    set_pixel(slot, 0, 63, 230);
    set_pixel(slot, 63, 0, 240);
    set_pixel(slot, 63, 63, 250);

    // diagonal ties, one seed each
    set_pixel(slot, 50, 20, 260);
    set_pixel(slot, 50, 21, 240);
    set_pixel(slot, 51, 20, 240);
    set_pixel(slot, 51, 21, 260);
    set_pixel(slot, 50, 30, 240);
    set_pixel(slot, 50, 31, 260);
    set_pixel(slot, 51, 30, 260);
    set_pixel(slot, 51, 31, 240);

    // at the threshold and one above it
    set_pixel(slot, 5, 50, 100);
    set_pixel(slot, 5, 54, 101);

    // gain-stage rejections, a neighbour and a seed
    set_pixel(slot, 33, 33, 800);
    set_pixel(slot, 34, 34, 300, 1);
    set_pixel(slot, 36, 10, 900, 2);

    // pileup rejection
    for (int r = 44; r <= 46; r++) begin
      for (int c = 44; c <= 46; c++) begin
        set_pixel(slot, r, c, 1500);
      end
    end
    set_pixel(slot, 45, 45, 2000);

    // equal right neighbour, equal left neighbour across a beat boundary, larger right across one
    set_pixel(slot, 12, 40, 300);
    set_pixel(slot, 12, 41, 300);
    set_pixel(slot, 27, 7, 300);
    set_pixel(slot, 27, 8, 300);
    set_pixel(slot, 25, 7, 300);
    set_pixel(slot, 25, 8, 301);

    // quadrant ties
    set_pixel(slot, 15, 25, 500);
    set_pixel(slot, 14, 24, 100);
    set_pixel(slot, 14, 26, 100);
    set_pixel(slot, 16, 24, 100);
    set_pixel(slot, 16, 26, 100);
    set_pixel(slot, 18, 50, 500);
    set_pixel(slot, 18, 51, 200);

    // four seeds in one beat, two of them rejected
    set_pixel(slot, 60, 8, 400);
    set_pixel(slot, 60, 10, 400);
    set_pixel(slot, 60, 12, 400);
    set_pixel(slot, 60, 14, 400);
    set_pixel(slot, 61, 12, 100, 3);
    set_pixel(slot, 58, 16, 500);
    set_pixel(slot, 58, 18, 500);
    set_pixel(slot, 58, 20, 500);
    set_pixel(slot, 58, 22, 500);

    // large sums
    set_pixel(slot, 55, 55, 16383);
    set_pixel(slot, 55, 56, 16000);
    set_pixel(slot, 56, 55, 16000);
    set_pixel(slot, 56, 56, 16000);
  endfunction

  // a mailbox write during memory hold must leave the macro untouched
  task automatic hold_test();
    logic [31:0] word;
    int pixel;
    repeat (20) @(negedge clk);
    pixel = int'($urandom_range(4095));
    memory_hold = 1'b1;
    repeat (2) @(negedge clk);
    mailbox_access(1'b1, pixel, 32'hdead_beef, word);
    repeat (4) @(negedge clk);
    memory_hold = 1'b0;
    check_calibration(pixel);
  endtask

  task automatic random_calibration();
    for (int p = 0; p < 4096; p++) begin
      case ($urandom_range(9))
        0: write_calibration(p, {16'($urandom), 16'($urandom)});
        1: write_calibration(p, {16'($urandom_range(60000, 65535)), 16'($urandom_range(200))});
        default: write_calibration(p, {16'($urandom_range(128, 768)), 16'($urandom_range(300))});
      endcase
    end
    for (int k = 0; k < spot_checks; k++) begin
      check_calibration(int'($urandom_range(4095)));
    end
  endtask

  // output side
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      seen_accepted <= seen_accepted + int'(accepted_count);
      seen_rejected <= seen_rejected + int'(rejected_count);
      if (cluster_valid && cluster_ready) begin
        if (expected.size() == 0) begin
          $error("unexpected cluster frame %0d row %0d column %0d", cluster.frame, cluster.row, cluster.column);
          errors <= errors + 1;
        end else if (expected[0].marker) begin
          $error("cluster frame %0d row %0d column %0d came before a marker", cluster.frame, cluster.row, cluster.column);
          errors <= errors + 1;
          void'(expected.pop_front());
        end else begin
          if (verbose) begin
            $display("cluster frame %0d row %0d column %0d sum3 %0d sum2 %0d quadrant %0d region %0d bin %0d",
                     cluster.frame, cluster.row, cluster.column, cluster.sum3, cluster.sum2, cluster.quadrant, cluster.region, cluster.bin);
          end
          if (cluster !== expected[0].record) begin
            $error("cluster frame %0d row %0d column %0d sum3 %0d sum2 %0d quadrant %0d bin %0d, expected frame %0d row %0d column %0d sum3 %0d sum2 %0d quadrant %0d bin %0d",
                   cluster.frame, cluster.row, cluster.column, cluster.sum3, cluster.sum2, cluster.quadrant, cluster.bin,
                   expected[0].record.frame, expected[0].record.row, expected[0].record.column, expected[0].record.sum3,
                   expected[0].record.sum2, expected[0].record.quadrant, expected[0].record.bin);
            errors <= errors + 1;
          end
          void'(expected.pop_front());
        end
        received <= received + 1;
        checks <= checks + 1;
      end
      if (marker_passed) begin
        if (expected.size() == 0 || !expected[0].marker) begin
          $error("marker passed ahead of its clusters");
          errors <= errors + 1;
        end else begin
          void'(expected.pop_front());
        end
        markers_passed <= markers_passed + 1;
        checks <= checks + 1;
      end
    end
  end

  always @(negedge clk) begin
    cluster_ready <= $urandom_range(99) < ready_percent;
  end

  // energies against the reference at the lane outputs
  always @(posedge clk) begin
    if (rst_n && dut.calibrated_valid && (dut.calibrated_kind == COMMAND_PIXEL || dut.calibrated_kind == COMMAND_FLUSH)) begin
      for (int j = 0; j < LANES; j++) begin
        int column;
        logic [16:0] value;
        column = 8 * int'(dut.calibrated_beat) + (dut.calibrated_half ? LANES : 0) + j;
        if (dut.calibrated_kind == COMMAND_FLUSH) begin
          value = {1'b1, 16'd0};
        end else begin
          value = pixel_value(int'(dut.calibrated_frame) % SLOTS, int'(dut.calibrated_row), column);
        end
        if ({dut.calibrated_high_gain[j], dut.calibrated_energy[j]} !== value) begin
          $error("energy of frame %0d row %0d column %0d is %h, expected %h", dut.calibrated_frame, dut.calibrated_row, column,
                 {dut.calibrated_high_gain[j], dut.calibrated_energy[j]}, value);
          errors <= errors + 1;
        end
      end
      energy_checks <= energy_checks + 1;
      checks <= checks + LANES;
    end
  end

  // credit, lane pacing and memory hold
  logic accepted_before;
  logic hold_before;

  always @(posedge clk) begin
    accepted_before <= command_valid & command_ready;
    hold_before <= memory_hold;
    if (rst_n) begin
      if (int'(dut.u_cluster_queue.used) > most_used) begin
        most_used <= int'(dut.u_cluster_queue.used);
      end
      if (dut.u_cluster_queue.used > 32 || 4 * int'(dut.in_flight) + int'(dut.u_cluster_queue.used) + int'(dut.reserved) > 32) begin
        $error("credit broken: %0d in flight, %0d entries used, %0d reserved", dut.in_flight, dut.u_cluster_queue.used, dut.reserved);
        errors <= errors + 1;
      end
      if (LANES == 4 && accepted_before && command_ready) begin
        $error("command_ready high right after a command at four lanes");
        errors <= errors + 1;
      end
      if (hold_before && memory_hold && dut.u_calibration.memory_enable != '0) begin
        $error("macro enabled during memory hold");
        errors <= errors + 1;
      end
    end
  end

  initial begin
    settings_t settings;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    errors = 0;
    checks = 0;
    cycle = 0;
    frame_number = 0;
    expected_accepted = 0;
    expected_rejected = 0;
    seen_accepted = 0;
    seen_rejected = 0;
    received = 0;
    markers_passed = 0;
    energy_checks = 0;
    most_used = 0;
    spot_checks = 32;
    ready_percent = 100;
    gap_percent = 0;
    marker_percent = 0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    memory_hold = 1'b0;
    command_valid = 1'b0;
    command = 'x;
    mailbox_valid = 1'b0;
    mailbox_write = 1'bx;
    mailbox_pixel = 'x;
    mailbox_write_data = 'x;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // unit gain and no pedestal, so energies equal samples
    for (int p = 0; p < 4096; p++) begin
      write_calibration(p, {16'd256, 16'd0});
    end
    for (int k = 0; k < spot_checks; k++) begin
      check_calibration(int'($urandom_range(4095)));
    end

    for (int step = 0; step < 16; step++) begin
      int slot;
      int length;
      bit mailbox_inside;
      slot = frame_number % SLOTS;
      length = 512;
      mailbox_inside = 1'b0;
      case (step)

        // directed cases
        0: begin
          settings.seed_threshold = 16'd100;
          settings.pileup_limit = 16'd1024;
          settings.bin_offset = 20'd0;
          settings.bin_shift = 4'd4;
          directed_frame(slot);
        end

        // sparse photons with other settings and some low gain
        1: begin
          settings.seed_threshold = 16'd50;
          settings.pileup_limit = 16'd200;
          settings.bin_offset = 20'd300;
          settings.bin_shift = 4'd2;
          random_frame(slot, 150, 20, 10);
        end

        // abort mid-row, then a frame with photons on its first rows
        2: begin
          random_frame(slot, 300, 20, 5);
          length = 8 * 37 + 4;
        end
        3: begin
          random_frame(slot, 100, 20, 5);
          for (int c = 1; c < 63; c += 5) begin
            add_photon(slot, 0, c, 1500);
          end
          settings.seed_threshold = 16'd80;
        end

        // aborts early, on a row boundary, one beat past it and one beat short of a frame
        4: length = 5;
        5: length = 80;
        6: length = 81;
        7: length = 511;

        // markers inside frames, back pressure and gaps
        8: begin
          marker_percent = 20;
          ready_percent = 40;
          gap_percent = 20;
          random_frame(slot, 250, 20, 5);
          mailbox_inside = 1'b1;
        end

        // random calibration, clamping at both ends
        9, 10, 11, 12: begin
          if (step == 9) begin
            hold_test();
            random_calibration();
            marker_percent = 5;
            ready_percent = 70;
            gap_percent = 5;
          end
          settings.seed_threshold = 16'($urandom_range(20, 400));
          settings.pileup_limit = 16'($urandom_range(0, 3000));
          settings.bin_offset = (step == 12) ? 20'($urandom_range(600000, 1048575)) : 20'($urandom_range(0, 4000));
          settings.bin_shift = 4'($urandom);
          random_frame(slot, 200, 400, 5);
          if (step == 11) begin
            length = 8 * 50 + 6;
          end
          mailbox_inside = step == 10;
        end

        // four clusters in every beat of the even rows against a slow consumer, so the credit throttles
        14: begin
          ready_percent = 15;
          marker_percent = 10;
          settings.seed_threshold = 16'd200;
          settings.pileup_limit = 16'd1024;
          for (int p = 0; p < 4096; p++) begin
            set_pixel(slot, p / 64, p % 64, ((p / 64) % 2 == 0 && p % 2 == 0) ? 1000 + p / 64 + p % 64 : 100);
          end
        end

        // full rate with no back pressure
        default: begin
          marker_percent = 0;
          ready_percent = 100;
          gap_percent = 0;
          settings.seed_threshold = 16'd200;
          random_frame(slot, 100, 30, 0);
        end
      endcase
      if (step >= 4 && step <= 7) begin
        random_frame(slot, 200, 20, 5);
      end
      run_frame(length, settings, mailbox_inside);
      if (step == 0 || step == 15) begin
        send_marker(settings);
      end
    end

    // drain
    for (int k = 0; k < 2000 && expected.size() != 0; k++) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d expected records never came", expected.size());
      errors++;
    end
    if (seen_accepted != expected_accepted || received != expected_accepted) begin
      $error("accepted %0d counted, %0d received, %0d expected", seen_accepted, received, expected_accepted);
      errors++;
    end
    if (seen_rejected != expected_rejected) begin
      $error("rejected %0d counted, %0d expected", seen_rejected, expected_rejected);
      errors++;
    end
    if (energy_checks == 0 || expected_accepted == 0 || expected_rejected == 0 || markers_passed == 0) begin
      $error("test exercised nothing");
      errors++;
    end
    $display("LANES=%0d seed %0d: %0d clusters, %0d rejected, %0d markers, %0d energy checks, %0d cycles, at most %0d entries used",
             LANES, seed, received, seen_rejected, markers_passed, energy_checks, cycle, most_used);
    checks += 3;
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $display("cluster_pipeline: %0d passed, %0d failed", (checks > errors) ? checks - errors : 0, errors);
    $finish;
  end

  initial begin
    #(8 * LIMIT_CYCLES);
    $error("time limit reached");
    $display("FAIL: time limit");
    $display("cluster_pipeline: 0 passed, 1 failed");
    $finish;
  end

endmodule
