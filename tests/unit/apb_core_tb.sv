`timescale 1ns / 1ps

module apb_core_tb;

  import cpr_pkg::*;

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [31:0] ID_VALUE       = 32'h4350_5202;
  localparam logic [11:0] CONTROL        = 12'h004;
  localparam logic [11:0] COMMAND        = 12'h008;
  localparam logic [11:0] STATUS         = 12'h00C;
  localparam logic [11:0] SEED_THRESHOLD = 12'h010;
  localparam logic [11:0] PILEUP_LIMIT   = 12'h014;
  localparam logic [11:0] BIN_OFFSET     = 12'h018;
  localparam logic [11:0] BIN_SHIFT      = 12'h01C;
  localparam logic [11:0] FRAME_COUNT    = 12'h020;
  localparam logic [11:0] COMMIT_FRAME   = 12'h024;
  localparam logic [11:0] DROPPED_BEATS  = 12'h028;
  localparam logic [11:0] CLUSTER_COUNT  = 12'h02C;
  localparam logic [11:0] REJECT_COUNT   = 12'h030;
  localparam logic [11:0] READOUT_COUNT  = 12'h034;
  localparam logic [11:0] CAL_PIXEL      = 12'h040;
  localparam logic [11:0] CAL_WRITE_DATA = 12'h044;
  localparam logic [11:0] CAL_COMMAND    = 12'h048;
  localparam logic [11:0] CAL_READ_DATA  = 12'h04C;

  localparam int LINK_UP        = 0;
  localparam int MIRROR_VALID   = 1;
  localparam int COMMIT_PENDING = 2;
  localparam int READOUT_PENDING = 3;
  localparam int CAL_BUSY       = 4;
  localparam int CORE_STOPPED   = 5;
  localparam int CLEAR_DONE     = 6;

  localparam realtime APB_PERIOD = 20.0;
  localparam realtime CORE_PERIOD = 8.0;

  // clocks and resets
  logic apb_clk = 1'b0;
  logic core_clk_free = 1'b0;
  logic core_clk;
  logic gate_open = 1'b1;
  logic [1:0] stop_sync = '0;
  logic apb_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  realtime phase_shift = 0.0;

  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  initial begin
    #3.3;
    forever begin
      #(CORE_PERIOD / 2) core_clk_free = 1'b1;
      #(CORE_PERIOD / 2) core_clk_free = 1'b0;
      if (phase_shift > 0.0) begin
        #(phase_shift);
        phase_shift = 0.0;
      end
    end
  end

  // links
  logic apb_link_open = 1'b0;
  logic apb_link_clear = 1'b1;
  logic core_link_open = 1'b0;
  logic core_link_clear = 1'b1;

  // apb bus
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_stop;
  logic        core_stopped_async;

  assign core_stopped_async = ~gate_open;

  // root gate stand-in
  always @(posedge core_clk_free) stop_sync <= {stop_sync[0], core_stop};
  always @(negedge core_clk_free) gate_open <= ~stop_sync[1];
  assign core_clk = core_clk_free & gate_open;

  // apb to core
  logic        commit_request;
  settings_t   commit_settings;
  logic        commit_acknowledge;
  logic        readout_request;
  logic        readout_acknowledge;
  logic        cal_request;
  logic        cal_request_write;
  logic [11:0] cal_request_pixel;
  logic [31:0] cal_request_data;
  logic        cal_acknowledge;
  logic [31:0] cal_acknowledge_data;
  logic        mirror_request;
  logic        mirror_acknowledge;
  logic [15:0] mirror_frame_count;
  logic [15:0] mirror_commit_frame;
  logic [15:0] mirror_dropped_beats;
  logic [31:0] mirror_cluster_count;
  logic [31:0] mirror_reject_count;
  logic [15:0] mirror_readout_count;
  logic        mirror_clear_done;

  // core bridge to frame control
  logic        commit_pending;
  settings_t   pending_settings;
  logic        commit_take;
  logic        readout_pending;
  logic        readout_take;
  logic        readout_complete;
  logic        cal_pending;
  logic        cal_pending_write;
  logic [11:0] cal_pending_pixel;
  logic [31:0] cal_pending_data;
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

  apb_regs u_apb_regs (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .link_open  (apb_link_open),
    .link_clear (apb_link_clear),
    .*
  );

  core_bridge u_core_bridge (
    .clk        (core_clk),
    .clk_free   (core_clk_free),
    .rst_n      (core_rst_n),
    .link_open  (core_link_open),
    .link_clear (core_link_clear),
    .*
  );

  // frame control stand-in
  logic        frame_trigger = 1'b0;
  logic        trigger_sample;
  logic        trigger_previous;
  logic        trigger;
  settings_t   applied_settings;
  int          commit_takes = 0;
  realtime     last_commit_take = 0.0;
  int          readout_takes = 0;
  int          readout_timer = 0;
  logic        readout_running = 1'b0;
  int          readout_length = 30;
  logic        cal_running = 1'b0;
  int          cal_timer = 0;
  int          cal_delay = 20;
  logic        cal_hold = 1'b0;
  logic        cal_op_write;
  logic [11:0] cal_op_pixel;
  logic [31:0] cal_op_data;
  logic [31:0] cal_memory [4096];
  logic        status_freeze = 1'b0;
  int          clear_timer = 0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_sample <= 1'b1;
      trigger_previous <= 1'b1;
    end else begin
      trigger_sample <= frame_trigger;
      trigger_previous <= trigger_sample;
    end
  end

  assign trigger = trigger_sample & ~trigger_previous;
  assign commit_take = trigger & commit_pending;
  assign readout_take = trigger & readout_pending & ~readout_running & status_clear_done;
  assign cal_take = cal_pending & ~cal_running & ~cal_hold;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      applied_settings <= '{16'h0100, 16'h0400, 20'h0, 4'h4};
      status_commit_frame <= '0;
      status_frame_count <= '0;
      status_readout_count <= '0;
      status_clear_done <= 1'b0;
      clear_timer <= 0;
      readout_running <= 1'b0;
      readout_complete <= 1'b0;
      cal_running <= 1'b0;
      cal_complete <= 1'b0;
      cal_complete_data <= '0;
    end else begin
      if (!status_freeze) begin
        status_frame_count <= status_frame_count + 16'd1;
      end
      clear_timer <= clear_timer + 1;
      if (clear_timer == 50) begin
        status_clear_done <= 1'b1;
      end
      if (commit_take) begin
        applied_settings <= pending_settings;
        status_commit_frame <= status_frame_count;
        commit_takes <= commit_takes + 1;
        last_commit_take <= $realtime;
      end
      readout_complete <= 1'b0;
      if (readout_take) begin
        readout_running <= 1'b1;
        readout_timer <= readout_length;
        readout_takes <= readout_takes + 1;
      end else if (readout_running) begin
        readout_timer <= readout_timer - 1;
        if (readout_timer == 0) begin
          readout_running <= 1'b0;
          readout_complete <= 1'b1;
          status_readout_count <= status_readout_count + 16'd1;
        end
      end
      cal_complete <= 1'b0;
      if (cal_take) begin
        cal_running <= 1'b1;
        cal_timer <= cal_delay;
        cal_op_write <= cal_pending_write;
        cal_op_pixel <= cal_pending_pixel;
        cal_op_data <= cal_pending_data;
      end else if (cal_running) begin
        cal_timer <= cal_timer - 1;
        if (cal_timer == 0) begin
          cal_running <= 1'b0;
          cal_complete <= 1'b1;
          if (cal_op_write) begin
            cal_memory[cal_op_pixel] <= cal_op_data;
          end else begin
            cal_complete_data <= cal_memory[cal_op_pixel];
          end
        end
      end
    end
  end

  // result counting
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

  // apb requester
  realtime last_access_end = 0.0;

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output logic error);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    last_access_end = $realtime;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error, input string what);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    check(error == expect_error, $sformatf("%s: write 0x%03x pslverr %0b, expected %0b",
                                           what, address, error, expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value,
                               output logic error);
    apb_access(1'b0, address, '0, value, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input bit expect_error, input string what);
    logic [31:0] value;
    logic error;
    read_register(address, value, error);
    check(error == expect_error && value == expected,
          $sformatf("%s: read 0x%03x gave 0x%08x pslverr %0b, expected 0x%08x pslverr %0b",
                    what, address, value, error, expected, expect_error));
  endtask

  task automatic status_bit(input int position, output logic value);
    logic [31:0] status;
    logic error;
    read_register(STATUS, status, error);
    value = status[position];
  endtask

  task automatic wait_status(input int position, input logic value, input int limit,
                             input string what);
    logic current;
    int tries;
    tries = 0;
    status_bit(position, current);
    while (current != value && tries < limit) begin
      status_bit(position, current);
      tries++;
    end
    check(current == value, $sformatf("%s: STATUS bit %0d did not reach %0b", what, position, value));
  endtask

  // link stand-ins
  // the core side clears first and the peer side opens first, as the links do.
  task automatic link_down();
    @(posedge core_clk_free);
    #1;
    core_link_open = 1'b0;
    core_link_clear = 1'b1;
    repeat (3) @(posedge apb_clk);
    #1;
    apb_link_open = 1'b0;
    apb_link_clear = 1'b1;
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic link_up();
    @(posedge core_clk_free);
    #1;
    core_link_clear = 1'b0;
    repeat (3) @(posedge apb_clk);
    #1;
    apb_link_clear = 1'b0;
    apb_link_open = 1'b1;
    repeat (3) @(posedge core_clk_free);
    #1;
    core_link_open = 1'b1;
    repeat (2) @(posedge apb_clk);
  endtask

  // trigger sampled first at or after a given time
  realtime trigger_edge = 0.0;

  task automatic trigger_after(input realtime earliest);
    @(posedge core_clk);
    while ($realtime + CORE_PERIOD < earliest) begin
      @(posedge core_clk);
    end
    #3.6;
    frame_trigger = 1'b1;
    @(posedge core_clk);
    trigger_edge = $realtime;
    repeat (3) @(posedge core_clk);
    #3.6;
    frame_trigger = 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  // trigger at least 6 core periods after the last access
  task automatic trigger_now();
    trigger_after(last_access_end + 6 * CORE_PERIOD);
  endtask

  // mirror refresh period, measured on the request toggles
  realtime last_mirror_toggle = 0.0;
  realtime longest_refresh = 0.0;
  logic    measure_refresh = 1'b0;

  always @(mirror_request) begin
    if (measure_refresh && last_mirror_toggle > 0.0 && $realtime - last_mirror_toggle > longest_refresh) begin
      longest_refresh = $realtime - last_mirror_toggle;
    end
    last_mirror_toggle = $realtime;
  end

  // commit request latency
  realtime commit_seen = 0.0;

  always @(posedge commit_pending) commit_seen = $realtime;

  // pready in reset
  logic pready_in_reset = 1'b0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_pready) begin
      pready_in_reset = 1'b1;
    end
  end

  logic [31:0] value;
  logic        error;
  logic        flag;
  int          takes_before;
  int          readouts_before;
  realtime     access_end;
  realtime     distance;
  realtime     longest_latency;
  bit          taken;
  bit          inside_seen_taken;
  bit          inside_seen_late;

  initial begin
    for (int i = 0; i < 4096; i++) begin
      cal_memory[i] = 32'h0;
    end
    cal_memory[12'h2A5] = 32'h1234_5678;
    status_dropped_beats = '0;
    status_cluster_count = '0;
    status_reject_count = '0;
    #1;
    apb_rst_n = 1'b0;
    core_rst_n = 1'b0;

    // reset of both domains, then the link comes up
    repeat (12) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    check(!pready_in_reset, "pready is 0 while the apb domain is in reset");

    // reset values before the link is up
    expect_read(ID, ID_VALUE, 1'b0, "ID");
    expect_read(STATUS, 32'h0, 1'b0, "STATUS before link up");
    link_up();

    // reset values
    expect_read(ID, ID_VALUE, 1'b0, "ID");
    expect_read(CONTROL, 32'h0, 1'b0, "CONTROL reset");
    expect_read(COMMAND, 32'h0, 1'b0, "COMMAND reads 0");
    expect_read(SEED_THRESHOLD, 32'h0100, 1'b0, "SEED_THRESHOLD reset");
    expect_read(PILEUP_LIMIT, 32'h0400, 1'b0, "PILEUP_LIMIT reset");
    expect_read(BIN_OFFSET, 32'h0, 1'b0, "BIN_OFFSET reset");
    expect_read(BIN_SHIFT, 32'h4, 1'b0, "BIN_SHIFT reset");
    expect_read(CAL_PIXEL, 32'h0, 1'b0, "CAL_PIXEL reset");
    expect_read(CAL_WRITE_DATA, 32'h0, 1'b0, "CAL_WRITE_DATA reset");
    expect_read(CAL_COMMAND, 32'h0, 1'b0, "CAL_COMMAND reads 0");
    expect_read(CAL_READ_DATA, 32'h0, 1'b0, "CAL_READ_DATA reset");
    wait_status(MIRROR_VALID, 1'b1, 10, "mirror valid after link up");
    wait_status(CLEAR_DONE, 1'b1, 10, "clear done mirrored");
    status_bit(LINK_UP, flag);
    check(flag, "LINK_UP with the link open");

    // read and write, unused bits
    write_register(SEED_THRESHOLD, 32'hFFFF_FFFF, 1'b0, "shadow write");
    expect_read(SEED_THRESHOLD, 32'h0000_FFFF, 1'b0, "SEED_THRESHOLD width");
    write_register(PILEUP_LIMIT, 32'hFFFF_FFFF, 1'b0, "shadow write");
    expect_read(PILEUP_LIMIT, 32'h0000_FFFF, 1'b0, "PILEUP_LIMIT width");
    write_register(BIN_OFFSET, 32'hFFFF_FFFF, 1'b0, "shadow write");
    expect_read(BIN_OFFSET, 32'h000F_FFFF, 1'b0, "BIN_OFFSET width");
    write_register(BIN_SHIFT, 32'hFFFF_FFFF, 1'b0, "shadow write");
    expect_read(BIN_SHIFT, 32'h0000_000F, 1'b0, "BIN_SHIFT width");
    write_register(CAL_PIXEL, 32'hFFFF_FFFF, 1'b0, "CAL_PIXEL write");
    expect_read(CAL_PIXEL, 32'h0000_0FFF, 1'b0, "CAL_PIXEL width");
    write_register(CAL_WRITE_DATA, 32'hA5A5_5A5A, 1'b0, "CAL_WRITE_DATA write");
    expect_read(CAL_WRITE_DATA, 32'hA5A5_5A5A, 1'b0, "CAL_WRITE_DATA value");
    write_register(CONTROL, 32'hFFFF_FFFE, 1'b0, "CONTROL write");
    expect_read(CONTROL, 32'h0, 1'b0, "CONTROL ignores unused bits");

    // pslverr cases
    expect_read(12'h038, 32'h0, 1'b1, "unmapped 0x038");
    expect_read(12'h050, 32'h0, 1'b1, "unmapped 0x050");
    expect_read(12'h001, 32'h0, 1'b1, "unaligned 0x001");
    expect_read(12'hFFC, 32'h0, 1'b1, "unmapped 0xFFC");
    write_register(12'h03C, 32'h1, 1'b1, "write unmapped");
    write_register(ID, 32'h0, 1'b1, "write ID");
    write_register(STATUS, 32'hFFFF_FFFF, 1'b1, "write STATUS");
    write_register(FRAME_COUNT, 32'h0, 1'b1, "write FRAME_COUNT");
    write_register(READOUT_COUNT, 32'h0, 1'b1, "write READOUT_COUNT");
    write_register(CAL_READ_DATA, 32'h0, 1'b1, "write CAL_READ_DATA");
    expect_read(ID, ID_VALUE, 1'b0, "ID unchanged by a refused write");
    write_register(CAL_COMMAND, 32'h3, 1'b1, "CAL_COMMAND with both bits");
    status_bit(CAL_BUSY, flag);
    check(!flag, "refused CAL_COMMAND starts nothing");
    write_register(COMMAND, 32'h0, 1'b0, "COMMAND with no bit");
    write_register(CAL_COMMAND, 32'h0, 1'b0, "CAL_COMMAND with no bit");
    status_bit(COMMIT_PENDING, flag);
    check(!flag, "COMMAND with no bit starts nothing");

    // commit, pending and applied
    write_register(SEED_THRESHOLD, 32'h0000_0123, 1'b0, "shadow write");
    write_register(PILEUP_LIMIT, 32'h0000_0456, 1'b0, "shadow write");
    write_register(BIN_OFFSET, 32'h0007_8901, 1'b0, "shadow write");
    write_register(BIN_SHIFT, 32'h0000_0002, 1'b0, "shadow write");
    takes_before = commit_takes;
    write_register(COMMAND, 32'h1, 1'b0, "COMMIT");
    access_end = last_access_end;
    status_bit(COMMIT_PENDING, flag);
    check(flag, "COMMIT_PENDING after COMMIT");
    write_register(SEED_THRESHOLD, 32'h0000_0999, 1'b0, "shadow write while pending");
    write_register(COMMAND, 32'h1, 1'b1, "second COMMIT while pending");
    repeat (20) @(posedge core_clk);
    check(commit_pending, "core holds the commit until a trigger");
    check(commit_seen - access_end <= 4 * CORE_PERIOD,
          $sformatf("core sees the commit %0.1f ns after the access", commit_seen - access_end));
    $display("INFO commit request seen by the core %0.1f ns after the access end", commit_seen - access_end);
    trigger_now();
    repeat (2) @(posedge core_clk);
    check(commit_takes == takes_before + 1, "commit applied at the trigger");
    check(applied_settings == settings_t'{16'h0123, 16'h0456, 20'h78901, 4'h2}, "settings copied at COMMIT");
    wait_status(COMMIT_PENDING, 1'b0, 10, "COMMIT_PENDING clears once applied");
    trigger_now();
    repeat (2) @(posedge core_clk);
    check(commit_takes == takes_before + 1, "a refused commit is never applied");
    check(applied_settings.seed_threshold == 16'h0123, "shadow write after COMMIT not applied");
    status_freeze = 1'b1;
    repeat (12) @(posedge apb_clk);
    expect_read(COMMIT_FRAME, {16'h0, status_commit_frame}, 1'b0, "COMMIT_FRAME mirrored");
    status_freeze = 1'b0;

    // commit across the trigger window
    inside_seen_taken = 1'b0;
    inside_seen_late = 1'b0;
    for (int step = 0; step < 48; step++) begin
      phase_shift = 0.35 + 0.77 * (step % 10);
      repeat (3) @(posedge apb_clk);
      takes_before = commit_takes;
      fork
        write_register(COMMAND, 32'h1, 1'b0, "COMMIT in window sweep");
        begin
          @(posedge apb_clk);
          trigger_after($realtime + 40.0 + (step - 12) * 2.0);
        end
      join
      distance = trigger_edge - last_access_end;
      taken = last_commit_take > trigger_edge && last_commit_take < trigger_edge + 1.5 * CORE_PERIOD;
      $display("INFO window access end %0.1f ns before the sampling edge: %s",
               distance, taken ? "taken" : "next trigger");
      if (distance >= 6 * CORE_PERIOD) begin
        check(taken, $sformatf("commit %0.1f ns ahead is taken at this trigger", distance));
      end else if (distance < 0.0) begin
        check(!taken, $sformatf("commit %0.1f ns late waits for the next trigger", distance));
      end else if (taken) begin
        inside_seen_taken = 1'b1;
      end else begin
        inside_seen_late = 1'b1;
      end
      if (distance >= 4 * CORE_PERIOD) begin
        check(taken, $sformatf("stated latency: %0.1f ns ahead is taken", distance));
      end
      if (distance < 2 * CORE_PERIOD) begin
        check(!taken, $sformatf("stated latency: %0.1f ns ahead is not taken", distance));
      end
      if (!taken) begin
        trigger_now();
        repeat (2) @(posedge core_clk);
      end
      check(commit_takes == takes_before + 1, "each sweep commit applied exactly once");
      wait_status(COMMIT_PENDING, 1'b0, 10, "sweep commit completes");
    end
    check(inside_seen_taken && inside_seen_late, "both outcomes seen inside the window");

    // readout
    readouts_before = readout_takes;
    write_register(COMMAND, 32'h2, 1'b0, "READOUT");
    status_bit(READOUT_PENDING, flag);
    check(flag, "READOUT_PENDING after READOUT");
    write_register(COMMAND, 32'h2, 1'b1, "second READOUT while pending");
    write_register(COMMAND, 32'h3, 1'b1, "COMMIT and READOUT while a readout is pending");
    status_bit(COMMIT_PENDING, flag);
    check(!flag, "refused access starts no commit");
    trigger_now();
    status_bit(READOUT_PENDING, flag);
    check(flag, "READOUT_PENDING until the trailer");
    wait_status(READOUT_PENDING, 1'b0, 20, "READOUT_PENDING clears after the trailer");
    check(readout_takes == readouts_before + 1, "one readout taken");
    repeat (12) @(posedge apb_clk);
    expect_read(READOUT_COUNT, {16'h0, status_readout_count}, 1'b0, "READOUT_COUNT mirrored");

    // calibration mailbox
    cal_hold = 1'b1;
    write_register(CAL_PIXEL, 32'h0000_0123, 1'b0, "CAL_PIXEL");
    write_register(CAL_WRITE_DATA, 32'hDEAD_BEEF, 1'b0, "CAL_WRITE_DATA");
    write_register(CAL_COMMAND, 32'h1, 1'b0, "CAL_COMMAND write");
    status_bit(CAL_BUSY, flag);
    check(flag, "CAL_BUSY after CAL_COMMAND");
    write_register(CAL_COMMAND, 32'h2, 1'b1, "CAL_COMMAND while busy");
    write_register(CAL_PIXEL, 32'h0000_0456, 1'b0, "CAL_PIXEL while busy");
    write_register(CAL_WRITE_DATA, 32'h0BAD_F00D, 1'b0, "CAL_WRITE_DATA while busy");
    cal_hold = 1'b0;
    wait_status(CAL_BUSY, 1'b0, 20, "mailbox write completes");
    check(cal_memory[12'h123] == 32'hDEAD_BEEF, "mailbox wrote the data held at the command");
    check(cal_memory[12'h456] == 32'h0, "later CAL_PIXEL not used");
    write_register(CAL_PIXEL, 32'h0000_02A5, 1'b0, "CAL_PIXEL");
    write_register(CAL_COMMAND, 32'h2, 1'b0, "CAL_COMMAND read");
    wait_status(CAL_BUSY, 1'b0, 20, "mailbox read completes");
    expect_read(CAL_READ_DATA, 32'h1234_5678, 1'b0, "CAL_READ_DATA");
    write_register(CAL_PIXEL, 32'h0000_0123, 1'b0, "CAL_PIXEL");
    write_register(CAL_COMMAND, 32'h2, 1'b0, "CAL_COMMAND read back");
    wait_status(CAL_BUSY, 1'b0, 20, "mailbox read back completes");
    expect_read(CAL_READ_DATA, 32'hDEAD_BEEF, 1'b0, "CAL_READ_DATA after the write");
    write_register(CAL_COMMAND, 32'h1, 1'b0, "CAL_COMMAND write");
    wait_status(CAL_BUSY, 1'b0, 20, "mailbox write completes");
    expect_read(CAL_READ_DATA, 32'hDEAD_BEEF, 1'b0, "a write leaves CAL_READ_DATA");

    // mirror refresh
    status_freeze = 1'b1;
    @(posedge core_clk);
    status_dropped_beats = 16'h1357;
    status_cluster_count = 32'h89AB_CDEF;
    status_reject_count = 32'h0246_8ACE;
    measure_refresh = 1'b1;
    repeat (40) @(posedge apb_clk);
    measure_refresh = 1'b0;
    check(longest_refresh > 0.0 && longest_refresh <= 8 * APB_PERIOD,
          $sformatf("refresh period %0.1f ns", longest_refresh));
    $display("INFO longest mirror refresh %0.1f ns", longest_refresh);
    expect_read(FRAME_COUNT, {16'h0, status_frame_count}, 1'b0, "FRAME_COUNT mirrored");
    expect_read(DROPPED_BEATS, 32'h0000_1357, 1'b0, "DROPPED_BEATS mirrored");
    expect_read(CLUSTER_COUNT, 32'h89AB_CDEF, 1'b0, "CLUSTER_COUNT mirrored");
    expect_read(REJECT_COUNT, 32'h0246_8ACE, 1'b0, "REJECT_COUNT mirrored");
    status_freeze = 1'b0;
    repeat (12) @(posedge apb_clk);
    read_register(FRAME_COUNT, value, error);
    check(value[15:0] != 16'h0 && !error, "FRAME_COUNT follows the core");

    // clock stop
    write_register(CONTROL, 32'h1, 1'b0, "CORE_STOP");
    wait_status(CORE_STOPPED, 1'b1, 10, "CORE_STOPPED");
    repeat (4) @(posedge apb_clk);
    read_register(FRAME_COUNT, value, error);
    repeat (10) @(posedge apb_clk);
    expect_read(FRAME_COUNT, value, 1'b0, "mirror holds while stopped");
    status_bit(MIRROR_VALID, flag);
    check(flag, "MIRROR_VALID holds while stopped");
    takes_before = commit_takes;
    write_register(COMMAND, 32'h1, 1'b0, "COMMIT while stopped");
    @(posedge core_clk_free);
    #3.6;
    frame_trigger = 1'b1;
    repeat (6) @(posedge core_clk_free);
    frame_trigger = 1'b0;
    repeat (10) @(posedge apb_clk);
    status_bit(COMMIT_PENDING, flag);
    check(flag, "COMMIT stays pending while stopped");
    check(commit_takes == takes_before, "trigger not seen while stopped");
    write_register(CONTROL, 32'h0, 1'b0, "CORE_STOP cleared");
    wait_status(CORE_STOPPED, 1'b0, 10, "clock restarts");
    trigger_now();
    repeat (2) @(posedge core_clk);
    check(commit_takes == takes_before + 1, "commit applied after the restart");
    wait_status(COMMIT_PENDING, 1'b0, 10, "commit completes after the restart");

    // link down
    write_register(COMMAND, 32'h1, 1'b0, "COMMIT before the link goes down");
    takes_before = commit_takes;
    write_register(SEED_THRESHOLD, 32'h0000_0777, 1'b0, "shadow before the link goes down");
    link_down();
    expect_read(STATUS, 32'h80, 1'b0, "STATUS while the link is down shows LINK_LOST");
    write_register(COMMAND, 32'h4, 1'b0, "CLEAR_LINK_LOST while the link is down");
    expect_read(STATUS, 32'h0, 1'b0, "STATUS after CLEAR_LINK_LOST");
    write_register(COMMAND, 32'h1, 1'b1, "COMMIT while the link is down");
    write_register(COMMAND, 32'h2, 1'b1, "READOUT while the link is down");
    write_register(CAL_COMMAND, 32'h1, 1'b1, "CAL_COMMAND while the link is down");
    expect_read(FRAME_COUNT, 32'h0, 1'b0, "FRAME_COUNT reset value while the link is down");
    expect_read(COMMIT_FRAME, 32'h0, 1'b0, "COMMIT_FRAME reset value while the link is down");
    expect_read(DROPPED_BEATS, 32'h0, 1'b0, "DROPPED_BEATS reset value while the link is down");
    expect_read(CLUSTER_COUNT, 32'h0, 1'b0, "CLUSTER_COUNT reset value while the link is down");
    expect_read(REJECT_COUNT, 32'h0, 1'b0, "REJECT_COUNT reset value while the link is down");
    expect_read(READOUT_COUNT, 32'h0, 1'b0, "READOUT_COUNT reset value while the link is down");
    expect_read(SEED_THRESHOLD, 32'h0000_0777, 1'b0, "shadow kept while the link is down");
    write_register(BIN_SHIFT, 32'h0000_0005, 1'b0, "shadow write while the link is down");
    link_up();
    expect_read(BIN_SHIFT, 32'h0000_0005, 1'b0, "shadow kept over the link clear");
    status_bit(COMMIT_PENDING, flag);
    check(!flag, "pending commit dropped by the link clear");
    trigger_now();
    repeat (2) @(posedge core_clk);
    check(commit_takes == takes_before, "no commit after the link clear");
    wait_status(MIRROR_VALID, 1'b1, 10, "mirror valid again");

    // core reset after an odd number of handshakes
    write_register(COMMAND, 32'h3, 1'b0, "COMMIT and READOUT");
    trigger_now();
    wait_status(READOUT_PENDING, 1'b0, 20, "readout completes");
    write_register(CAL_COMMAND, 32'h2, 1'b0, "CAL_COMMAND read");
    wait_status(CAL_BUSY, 1'b0, 20, "mailbox completes");
    takes_before = commit_takes;
    readouts_before = readout_takes;
    link_down();
    core_rst_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    link_up();
    read_register(STATUS, value, error);
    check(value[LINK_UP] && value[4:2] == 3'b000, "no pending state after a core reset");
    trigger_now();
    repeat (4) @(posedge core_clk);
    check(commit_takes == takes_before && readout_takes == readouts_before,
          "no phantom command after a core reset");
    wait_status(MIRROR_VALID, 1'b1, 10, "mirror valid after a core reset");
    write_register(COMMAND, 32'h1, 1'b0, "COMMIT after a core reset");
    trigger_now();
    repeat (2) @(posedge core_clk);
    check(commit_takes == takes_before + 1, "commit works after a core reset");

    // apb reset with an access across it
    write_register(COMMAND, 32'h2, 1'b0, "READOUT before an apb reset");
    link_down();
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    pready_in_reset = 1'b0;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = SEED_THRESHOLD;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    repeat (10) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    do @(posedge apb_clk); while (!apb_pready);
    check(apb_prdata == 32'h0000_0100 && !apb_pslverr, "access across the apb reset reads the reset shadow");
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    check(!pready_in_reset, "pready is 0 during the apb reset");
    link_up();
    expect_read(BIN_SHIFT, 32'h4, 1'b0, "shadow reset by the apb reset");
    takes_before = commit_takes;
    readouts_before = readout_takes;
    repeat (40) @(posedge core_clk);
    trigger_now();
    repeat (4) @(posedge core_clk);
    check(commit_takes == takes_before && readout_takes == readouts_before,
          "no phantom command after an apb reset");
    wait_status(MIRROR_VALID, 1'b1, 10, "mirror valid after an apb reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "apb_core_tb failed");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "apb_core_tb timed out");
  end

endmodule
