`timescale 1ns / 1ps

module frame_control_tb;

  import cpr_pkg::*;

  localparam settings_t SETTINGS_RESET = '{16'h0100, 16'h0400, 20'h0, 4'h4};
  localparam settings_t SETTINGS_FIRST = '{16'h0222, 16'h0333, 20'h4_4444, 4'h5};

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   cycle = 0;

  always #4 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // pixel buffer stand-in
  logic [128:0]  fifo_memory [8192];
  int            fifo_head = 0;
  int            fifo_tail = 0;
  logic          rx_link_open = 1'b1;
  logic          fifo_valid;
  logic          fifo_ready;
  logic [128:0]  fifo_data;
  int            next_tag = 0;

  assign fifo_valid = fifo_head != fifo_tail;
  assign fifo_data = fifo_memory[fifo_head % 8192];

  always @(posedge clk) begin
    if (fifo_valid && fifo_ready) begin
      fifo_head <= fifo_head + 1;
    end
  end

  task automatic push_beats(input bit start_with_sof, input int count);
    for (int i = 0; i < count; i++) begin
      fifo_memory[fifo_tail % 8192] = {start_with_sof && i == 0, 96'h0, 32'(next_tag)};
      fifo_tail++;
      next_tag++;
    end
  endtask

  // command sink with optional back-pressure
  logic          command_valid;
  logic          command_ready;
  beat_command_t command;
  logic [15:0]   lfsr = 16'hACE1;
  logic          throttle = 1'b0;
  beat_command_t command_log [8192];
  int            command_cycle [8192];
  int            command_count = 0;

  always @(posedge clk) lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  assign command_ready = ~throttle | lfsr[0];

  always @(posedge clk) begin
    if (command_valid && command_ready) begin
      command_log[command_count] = command;
      command_cycle[command_count] = cycle;
      command_count++;
    end
  end

  // trigger
  logic frame_trigger = 1'b0;

  task automatic pulse_trigger();
    @(negedge clk);
    frame_trigger = 1'b1;
    repeat (3) @(negedge clk);
    frame_trigger = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // calibration mailbox stand-in
  logic        mailbox_valid;
  logic        mailbox_write;
  logic [11:0] mailbox_pixel;
  logic [31:0] mailbox_write_data;
  logic        mailbox_done = 1'b0;
  logic [31:0] mailbox_read_data = '0;
  int          mailbox_timer = 0;
  int          mailbox_starts = 0;
  int          mailbox_start_cycle = 0;
  int          mailbox_done_cycle = 0;
  logic [11:0] mailbox_seen_pixel;
  logic [31:0] mailbox_seen_data;
  logic        mailbox_seen_write;

  always @(posedge clk) begin
    mailbox_done <= 1'b0;
    if (mailbox_valid && !mailbox_done) begin
      if (mailbox_timer == 0) begin
        mailbox_starts <= mailbox_starts + 1;
        mailbox_start_cycle <= cycle;
        mailbox_seen_pixel <= mailbox_pixel;
        mailbox_seen_data <= mailbox_write_data;
        mailbox_seen_write <= mailbox_write;
      end
      mailbox_timer <= mailbox_timer + 1;
      if (mailbox_timer == 12) begin
        mailbox_done <= 1'b1;
        mailbox_read_data <= {20'h5A5A5, mailbox_pixel};
        mailbox_done_cycle <= cycle;
        mailbox_timer <= 0;
      end
    end
  end

  // cluster queue stand-in
  logic       marker_passed = 1'b0;
  logic [2:0] accepted_count = '0;
  logic [2:0] rejected_count = '0;
  int         marker_timer = -1;
  int         marker_passed_cycle = 0;

  always @(posedge clk) begin
    marker_passed <= 1'b0;
    if (marker_passed) begin
      marker_passed_cycle <= cycle;
    end
    if (command_valid && command_ready && command.kind == COMMAND_MARKER) begin
      marker_timer <= 20;
    end else if (marker_timer > 0) begin
      marker_timer <= marker_timer - 1;
    end else if (marker_timer == 0) begin
      marker_passed <= 1'b1;
      marker_timer <= -1;
    end
  end

  // spectrum readout stand-in
  logic        clear_start;
  logic        clear_done = 1'b0;
  logic        readout_start;
  logic [15:0] readout_number;
  logic [15:0] readout_frame;
  logic        readout_busy = 1'b0;
  logic        readout_done = 1'b0;
  int          clear_starts = 0;
  int          clear_start_cycle = 0;
  int          clear_timer = -1;
  int          readout_timer = -1;
  int          readout_starts = 0;
  int          readout_start_cycle = 0;
  logic [15:0] seen_readout_number;
  logic [15:0] seen_readout_frame;

  always @(posedge clk) begin
    readout_done <= 1'b0;
    if (clear_start) begin
      clear_starts <= clear_starts + 1;
      clear_start_cycle <= cycle;
      clear_timer <= 512;
    end else if (clear_timer > 0) begin
      clear_timer <= clear_timer - 1;
    end else if (clear_timer == 0) begin
      clear_done <= 1'b1;
      clear_timer <= -1;
    end
    if (readout_start) begin
      readout_starts <= readout_starts + 1;
      readout_start_cycle <= cycle;
      seen_readout_number <= readout_number;
      seen_readout_frame <= readout_frame;
      readout_busy <= 1'b1;
      readout_timer <= 40;
    end else if (readout_timer > 0) begin
      readout_timer <= readout_timer - 1;
    end else if (readout_timer == 0) begin
      readout_busy <= 1'b0;
      readout_done <= 1'b1;
      readout_timer <= -1;
    end
  end

  // core bridge stand-in
  logic        commit_pending = 1'b0;
  settings_t   pending_settings = SETTINGS_RESET;
  logic        commit_take;
  logic        readout_pending = 1'b0;
  logic        readout_take;
  logic        readout_complete;
  logic        cal_pending = 1'b0;
  logic        cal_pending_write = 1'b0;
  logic [11:0] cal_pending_pixel = '0;
  logic [31:0] cal_pending_data = '0;
  logic        cal_take;
  logic        cal_complete;
  logic [31:0] cal_complete_data;
  logic [15:0] status_frame_count;
  logic [15:0] status_commit_frame;
  logic [15:0] status_dropped_beats;
  logic [31:0] status_cluster_count;
  logic [31:0] status_reject_count;
  logic [15:0] status_readout_count;
  logic        status_clear_done;
  int          commit_takes = 0;
  int          readout_takes = 0;
  int          readout_completes = 0;
  int          cal_completes = 0;
  logic [31:0] seen_cal_data;

  always @(posedge clk) begin
    if (commit_take) begin
      commit_pending <= 1'b0;
      commit_takes <= commit_takes + 1;
    end
    if (readout_take) begin
      readout_pending <= 1'b0;
      readout_takes <= readout_takes + 1;
    end
    if (readout_complete) begin
      readout_completes <= readout_completes + 1;
    end
    if (cal_take) begin
      cal_pending <= 1'b0;
    end
    if (cal_complete) begin
      cal_completes <= cal_completes + 1;
      seen_cal_data <= cal_complete_data;
    end
  end

  frame_control #(
    .LANES (8)
  ) u_frame_control (
    .*
  );

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // no intake before the bin clear has ended
  int early_reads = 0;

  always @(posedge clk) begin
    if (fifo_ready && !status_clear_done) begin
      early_reads <= early_reads + 1;
    end
  end

  // no pixel beat accepted while a mailbox access runs
  int pixel_during_mailbox = 0;

  always @(posedge clk) begin
    if (mailbox_valid && command_valid && command_ready && command.kind == COMMAND_PIXEL) begin
      pixel_during_mailbox <= pixel_during_mailbox + 1;
    end
  end

  // accepted and rejected totals
  int accepted_total = 0;
  int rejected_total = 0;
  bit counting = 1'b0;

  always @(negedge clk) begin
    if (counting) begin
      accepted_count = 3'(lfsr[2:0] % 5);
      rejected_count = 3'(lfsr[5:3] % 3);
    end else begin
      accepted_count = '0;
      rejected_count = '0;
    end
  end

  always @(posedge clk) begin
    accepted_total <= accepted_total + int'(accepted_count);
    rejected_total <= rejected_total + int'(rejected_count);
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 30) begin
      @(posedge clk);
      #1;
      if (fifo_valid || command_valid || mailbox_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // one frame in the command log, markers skipped
  task automatic expect_frame(inout int position, input int frame, input settings_t settings,
                              input int first_tag, input int beats, input bit aborted,
                              input string what);
    int errors;
    int beat;
    beat_command_t entry;
    errors = 0;
    beat = 0;
    while (beat < beats) begin
      entry = command_log[position];
      position++;
      if (entry.kind == COMMAND_MARKER) begin
        continue;
      end
      if (entry.kind != COMMAND_PIXEL || entry.row != 7'(beat / 8) || entry.beat != 3'(beat % 8)
          || entry.frame != 16'(frame) || entry.settings != settings
          || entry.pixels[31:0] != 32'(first_tag + beat) || entry.pixels[127:32] != '0) begin
        if (errors < 3) begin
          $display("  %s: beat %0d gave kind %0d row %0d beat %0d frame %0d tag %0d", what, beat,
                   entry.kind, entry.row, entry.beat, entry.frame, entry.pixels[31:0]);
        end
        errors++;
      end
      beat++;
    end
    if (aborted) begin
      while (command_log[position].kind == COMMAND_MARKER) begin
        position++;
      end
      entry = command_log[position];
      position++;
      if (entry.kind != COMMAND_ABORT || entry.frame != 16'(frame)) begin
        errors++;
      end
    end else begin
      for (int flush = 0; flush < 9; flush++) begin
        while (command_log[position].kind == COMMAND_MARKER) begin
          position++;
        end
        entry = command_log[position];
        position++;
        if (entry.kind != COMMAND_FLUSH || entry.row != (flush < 8 ? 7'd64 : 7'd65)
            || entry.beat != (flush < 8 ? 3'(flush) : 3'd0) || entry.frame != 16'(frame)
            || entry.settings != settings || entry.pixels != '0) begin
          errors++;
        end
      end
    end
    check(errors == 0, $sformatf("%s: %0d wrong commands", what, errors));
  endtask

  int position;
  int tag;
  int marker_position;
  int last_flush_position;
  int next_frame_start;

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // bin clear and beats outside frames
    push_beats(1'b0, 3);
    push_beats(1'b1, 512);
    push_beats(1'b0, 2);
    readout_pending = 1'b1;
    repeat (20) @(posedge clk);
    #1;
    pulse_trigger();
    check(readout_takes == 0, "no readout taken before the bin clear ends");
    readout_pending = 1'b0;
    check(clear_starts == 1, "one clear_start after reset");
    wait (clear_done);
    wait_idle();
    check(clear_starts == 1, "clear_start only once");
    check(early_reads == 0, "no beat read before clear_done");
    check(status_clear_done, "CLEAR_DONE status");
    check(status_dropped_beats == 16'd5, $sformatf("dropped beats %0d, expected 5", status_dropped_beats));
    check(status_frame_count == 16'd1, "one frame started");
    position = 0;
    expect_frame(position, 0, SETTINGS_RESET, 3, 512, 1'b0, "frame 0");
    check(position == command_count, "frame 0 gives exactly 521 commands");

    // commit at a trigger inside frame 1, applied from frame 2
    throttle = 1'b1;
    commit_pending = 1'b1;
    pending_settings = SETTINGS_FIRST;
    tag = next_tag;
    push_beats(1'b1, 100);
    repeat (60) @(posedge clk);
    #1;
    pulse_trigger();
    check(commit_takes == 1, "commit taken at the trigger");
    check(status_commit_frame == 16'd2, $sformatf("COMMIT_FRAME %0d, expected 2", status_commit_frame));
    push_beats(1'b0, 412);
    push_beats(1'b1, 512);
    wait_idle();
    expect_frame(position, 1, SETTINGS_RESET, tag, 512, 1'b0, "frame 1 keeps its settings");
    expect_frame(position, 2, SETTINGS_FIRST, tag + 512, 512, 1'b0, "frame 2 takes the commit");
    check(position == command_count, "frames 1 and 2 complete");

    // early first beat aborts, then starts the next frame
    tag = next_tag;
    push_beats(1'b1, 200);
    push_beats(1'b1, 512);
    wait_idle();
    expect_frame(position, 3, SETTINGS_FIRST, tag, 200, 1'b1, "frame 3 aborted by a first beat");
    expect_frame(position, 4, SETTINGS_FIRST, tag + 200, 512, 1'b0, "frame 4 after the abort");
    check(position == command_count, "frames 3 and 4 complete");

    // pixel link closing mid-frame aborts
    tag = next_tag;
    push_beats(1'b1, 50);
    wait_idle();
    rx_link_open = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    rx_link_open = 1'b1;
    push_beats(1'b0, 3);
    wait_idle();
    check(status_dropped_beats == 16'd8, $sformatf("dropped beats %0d, expected 8", status_dropped_beats));
    expect_frame(position, 5, SETTINGS_FIRST, tag, 50, 1'b1, "frame 5 aborted by the link");
    check(position == command_count, "frame 5 ends with the abort");

    // mailbox between frames 6 and 7
    tag = next_tag;
    push_beats(1'b1, 300);
    repeat (100) @(posedge clk);
    #1;
    cal_pending = 1'b1;
    cal_pending_write = 1'b1;
    cal_pending_pixel = 12'h0ABC;
    cal_pending_data = 32'hCAFE_0001;
    repeat (200) @(posedge clk);
    #1;
    check(mailbox_starts == 0, "no mailbox access while a frame is read");
    push_beats(1'b0, 212);
    push_beats(1'b1, 512);
    wait_idle();
    check(mailbox_starts == 1, "mailbox access made between frames");
    check(mailbox_seen_write && mailbox_seen_pixel == 12'h0ABC && mailbox_seen_data == 32'hCAFE_0001,
          "mailbox operation as requested");
    check(cal_completes == 1, "mailbox completion passed to the bridge");
    check(pixel_during_mailbox == 0, "no pixel beat during the mailbox access");
    expect_frame(position, 6, SETTINGS_FIRST, tag, 512, 1'b0, "frame 6 before the mailbox");
    next_frame_start = position;
    expect_frame(position, 7, SETTINGS_FIRST, tag + 512, 512, 1'b0, "frame 7 after the mailbox");
    check(command_cycle[next_frame_start - 10] < mailbox_start_cycle,
          "mailbox starts after the last pixel beat of frame 6");
    check(command_cycle[next_frame_start] > mailbox_done_cycle,
          "first beat of frame 7 waits for the mailbox");

    // mailbox read while idle, with a first beat waiting behind it
    throttle = 1'b0;
    cal_pending = 1'b1;
    cal_pending_write = 1'b0;
    cal_pending_pixel = 12'h0123;
    tag = next_tag;
    next_frame_start = command_count;
    push_beats(1'b1, 512);
    wait_idle();
    check(cal_completes == 2 && seen_cal_data == 32'h5A5A_5123, "mailbox read data returned");
    check(command_cycle[next_frame_start] > mailbox_done_cycle, "first beat waits for a pending access");
    expect_frame(position, 8, SETTINGS_FIRST, tag, 512, 1'b0, "frame 8");

    // readout taken inside frame 9
    readout_pending = 1'b1;
    throttle = 1'b1;
    tag = next_tag;
    marker_position = command_count;
    push_beats(1'b1, 100);
    repeat (60) @(posedge clk);
    #1;
    pulse_trigger();
    check(readout_takes == 1, "readout taken at the trigger");
    push_beats(1'b0, 412);
    wait_idle();
    repeat (80) @(posedge clk);
    #1;
    check(readout_starts == 1, "readout started");
    check(readout_start_cycle - marker_passed_cycle == 8,
          $sformatf("readout_start %0d cycles after marker_passed", readout_start_cycle - marker_passed_cycle));
    check(seen_readout_number == 16'd0, "first readout number 0");
    check(seen_readout_frame == 16'd10, $sformatf("readout frame %0d, expected 10", seen_readout_frame));
    check(readout_completes == 1 && status_readout_count == 16'd1, "readout completion counted");
    for (int i = marker_position; i < command_count; i++) begin
      if (command_log[i].kind == COMMAND_MARKER) begin
        marker_position = i;
      end
    end
    check(command_log[marker_position].kind == COMMAND_MARKER
          && command_log[marker_position - 1].kind == COMMAND_PIXEL
          && command_log[marker_position + 1].kind == COMMAND_PIXEL, "marker issued between pixel beats");
    expect_frame(position, 9, SETTINGS_FIRST, tag, 512, 1'b0, "frame 9 around the marker");

    // readout taken during a flush
    throttle = 1'b0;
    readout_pending = 1'b1;
    tag = next_tag;
    push_beats(1'b1, 512);
    wait (command_valid && command.kind == COMMAND_FLUSH);
    pulse_trigger();
    wait_idle();
    repeat (80) @(posedge clk);
    #1;
    last_flush_position = 0;
    marker_position = 0;
    for (int i = position; i < command_count; i++) begin
      if (command_log[i].kind == COMMAND_FLUSH) begin
        last_flush_position = i;
      end
      if (command_log[i].kind == COMMAND_MARKER) begin
        marker_position = i;
      end
    end
    check(marker_position == last_flush_position + 1, "marker after the ninth flush beat");
    check(readout_starts == 2 && seen_readout_number == 16'd1, "second readout number 1");
    check(seen_readout_frame == 16'd11, $sformatf("readout frame %0d, expected 11", seen_readout_frame));
    expect_frame(position, 10, SETTINGS_FIRST, tag, 512, 1'b0, "frame 10");

    // cluster and reject totals
    counting = 1'b1;
    repeat (200) @(posedge clk);
    #1;
    counting = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    check(status_cluster_count == 32'(accepted_total), "CLUSTER_COUNT sums accepted_count");
    check(status_reject_count == 32'(rejected_total), "REJECT_COUNT sums rejected_count");
    check(status_frame_count == 16'd11, "FRAME_COUNT counts every first beat");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "frame_control_tb failed");
    end
    $finish;
  end

  initial begin
    #3_000_000;
    $fatal(1, "frame_control_tb timed out");
  end

endmodule
