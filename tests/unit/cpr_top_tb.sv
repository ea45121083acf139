`timescale 1ns / 1ps

module cpr_top_tb #(
  parameter int LANES = 8
);
  import cpr_model_pkg::*;

  // clocks
  logic core_clk = 0;
  logic rx_clk = 0;
  logic out_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;

  initial forever #4.0 core_clk = ~core_clk;

  // rx_clk and out_clk stop low after a whole cycle and resume half a period after restart
  bit rx_running = 1;
  bit out_running = 1;

  initial begin
    #1.3;
    forever begin
      #5.0 rx_clk = 1;
      #5.0 rx_clk = 0;
      if (!rx_running) wait (rx_running);
    end
  end
  initial begin
    #2.7;
    forever begin
      #6.25 out_clk = 1;
      #6.25 out_clk = 0;
      if (!out_running) wait (out_running);
    end
  end
  // a stretched low phase moves apb_clk against core_clk, as an independent source may
  real apb_stretch = 0.0;
  initial begin
    #0.9;
    forever begin
      #10.0 apb_clk = 1;
      #10.0 apb_clk = 0;
      if (apb_stretch > 0.0) begin
        #(apb_stretch);
        apb_stretch = 0.0;
      end
    end
  end
  initial begin
    #3.1;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // ports
  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  logic out_rst_n = 0;
  logic apb_rst_n = 0;
  logic [127:0] px_data = '0;
  logic px_sof = 0;
  logic px_valid = 0;
  logic px_ready;
  logic [63:0] evt_data;
  logic evt_valid;
  logic evt_ready = 1;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic frame_trigger = 0;
  logic [15:0] scan_out;

  cpr #(
    .LANES (LANES)
  ) dut (
    .core_clk      (core_clk),
    .rx_clk        (rx_clk),
    .out_clk       (out_clk),
    .apb_clk       (apb_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst_n),
    .out_rst_n     (out_rst_n),
    .apb_rst_n     (apb_rst_n),
    .px_data       (px_data),
    .px_sof        (px_sof),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .evt_data      (evt_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .frame_trigger (frame_trigger),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // registers
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] SEED_THRESHOLD = 12'h010;
  localparam logic [11:0] FRAME_COUNT = 12'h020;
  localparam logic [11:0] COMMIT_FRAME = 12'h024;
  localparam logic [11:0] DROPPED_BEATS = 12'h028;
  localparam logic [11:0] CLUSTER_COUNT = 12'h02C;
  localparam logic [11:0] REJECT_COUNT = 12'h030;
  localparam logic [11:0] READOUT_COUNT = 12'h034;
  localparam logic [11:0] CAL_PIXEL = 12'h040;
  localparam logic [11:0] CAL_WRITE_DATA = 12'h044;
  localparam logic [11:0] CAL_COMMAND = 12'h048;

  localparam int LINK_UP = 0;
  localparam int MIRROR_VALID = 1;
  localparam int COMMIT_PENDING = 2;
  localparam int READOUT_PENDING = 3;
  localparam int CAL_BUSY = 4;
  localparam int CLEAR_DONE = 6;
  localparam int LINK_LOST = 7;

  localparam logic [11:0] MIRROR_ADDRESS[6] = '{FRAME_COUNT, COMMIT_FRAME, DROPPED_BEATS,
                                                 CLUSTER_COUNT, REJECT_COUNT, READOUT_COUNT};
  localparam string MIRROR_NAME[6] = '{"FRAME_COUNT", "COMMIT_FRAME", "DROPPED_BEATS",
                                       "CLUSTER_COUNT", "REJECT_COUNT", "READOUT_COUNT"};

  // a status word is trusted only this long before the trailer reaches the port, which covers the
  // event buffer's crossing against the acknowledge's crossing into the apb domain
  localparam realtime TRAILER_MARGIN = 200.0;

  cpr_model model = new();

  // checks, counted per case
  string case_name;
  int case_checks;
  int case_failures;
  int cases_passed = 0;
  int cases_failed = 0;

  function automatic void check(bit condition, string what);
    case_checks++;
    if (!condition) begin
      case_failures++;
      if (case_failures <= 20) $display("FAIL %0.1f ns: %s: %s", $realtime, case_name, what);
    end
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    case_checks = 0;
    case_failures = 0;
    $display("INFO case %s starts at %0.1f ns", name, $realtime);
  endfunction

  function automatic void end_case();
    if (case_failures == 0) begin
      cases_passed++;
      $display("case %s: pass, %0d checks", case_name, case_checks);
    end else begin
      cases_failed++;
      $display("FAIL case %s: %0d of %0d checks failed", case_name, case_failures, case_checks);
    end
  endfunction

  // apb requester. Inputs change 1 ns after an edge and outputs are sampled at the falling edge,
  // so no sample races the clock mux in front of the block's flip-flops
  realtime apb_last_end = -1.0;
  realtime apb_end_time;
  longint core_edges = 0;
  longint apb_edges = 0;
  longint sample_core_edges;
  longint sample_apb_edges;

  always @(posedge core_clk) core_edges++;
  always @(posedge apb_clk) apb_edges++;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits = 0;
    if ($realtime != apb_last_end) begin
      @(posedge apb_clk);
      #1.0;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1;
    @(negedge apb_clk);
    while (!apb_pready && waits < 5000) begin
      waits++;
      @(negedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr || !apb_pready;
    sample_core_edges = core_edges;
    sample_apb_edges = apb_edges;
    @(posedge apb_clk);
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_last_end = $realtime;
    apb_end_time = $realtime;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] ignored;
    bit error;
    apb_access(1, address, data, ignored, error);
    check(!error, $sformatf("%s: write of %08h to %03h refused", what, data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error) check(0, $sformatf("read of %03h refused", address));
  endtask

  task automatic wait_status(int index, bit value, string what, int limit = 2000);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[index] != value && polls < limit);
    check(status[index] == value, $sformatf("%s: STATUS bit %0d never became %0d", what, index,
                                            value));
  endtask

  // pixel stream, modelled as the core reads it
  typedef struct {
    logic [127:0] data;
    bit sof;
  } beat_t;

  beat_t beat_queue[$];
  logic ready_seen = 0;

  // with model_at_core set the model follows the pixel buffer's read side instead of the port,
  // for cases in which beats taken at the port are lost in the buffer
  bit model_at_core = 0;
  beat_t port_beats[$];
  realtime port_times[$];

  always @(negedge rx_clk) ready_seen = px_ready;

  always @(posedge rx_clk) begin
    if (px_valid && ready_seen) begin
      beat_t taken;
      taken = beat_queue.pop_front();
      if (model_at_core) begin
        port_beats.push_back(taken);
        port_times.push_back($realtime);
      end else model.beat(taken.data, taken.sof);
    end
    #1.0;
    if (beat_queue.size() > 0) begin
      px_valid = 1;
      px_data = beat_queue[0].data;
      px_sof = beat_queue[0].sof;
    end else begin
      px_valid = 0;
      px_sof = 0;
    end
  end

  // beats as the core reads them, each with the number of rx link closures before it; a closure
  // aborts the frame in the model
  beat_t core_beats[$];
  int core_beat_closures[$];
  int link_closures = 0;
  bit rx_link_was_open = 1;

  always @(negedge core_clk) begin
    if (model_at_core) begin
      if (!dut.rx_core_open) begin
        if (rx_link_was_open) begin
          link_closures++;
          model.abort();
        end
        rx_link_was_open = 0;
      end else begin
        rx_link_was_open = 1;
        if (dut.pixel_valid && dut.pixel_ready) begin
          beat_t read;
          read.data = dut.pixel_data[127:0];
          read.sof = dut.pixel_data[128];
          core_beats.push_back(read);
          core_beat_closures.push_back(link_closures);
          model.beat(read.data, read.sof);
        end
      end
    end
  end

  task automatic send_frame(cpr_frame frame);
    for (int b = 0; b < BEATS; b++) begin
      beat_t next;
      next.data = frame.beat(b);
      next.sof = b == 0;
      beat_queue.push_back(next);
    end
  endtask

  task automatic send_beat(logic [127:0] data, bit sof);
    beat_t next;
    next.data = data;
    next.sof = sof;
    beat_queue.push_back(next);
  endtask

  task automatic wait_rx_done();
    int cycles = 0;
    while (beat_queue.size() > 0 && cycles < 100000) begin
      @(posedge core_clk);
      cycles++;
    end
    check(beat_queue.size() == 0, "pixel stream stalled");
    repeat (100) @(posedge core_clk);
  endtask

  // event stream: events against the model, readout words kept with their arrival time
  logic [63:0] readout_words[$];
  realtime header_time = 0;
  realtime trailer_time = 0;
  int trailers_seen = 0;
  int unexpected_events = 0;
  int wrong_events = 0;
  int events_matched = 0;
  int events_of_frame[int];

  always @(negedge out_clk) begin
    if (evt_valid && evt_ready) begin
      if (evt_data[63:62] == 2'b01) begin
        if (events_of_frame.exists(evt_data[61:54])) events_of_frame[evt_data[61:54]]++;
        else events_of_frame[evt_data[61:54]] = 1;
        if (model.events.size() == 0) begin
          unexpected_events++;
          $display("FAIL %0.1f ns: event %016h with no event expected", $realtime, evt_data);
        end else begin
          event_t expected;
          expected = model.events.pop_front();
          if (expected.word == evt_data) events_matched++;
          else begin
            wrong_events++;
            $display("FAIL %0.1f ns: event %016h, expected %016h", $realtime, evt_data,
                     expected.word);
          end
        end
      end else begin
        readout_words.push_back(evt_data);
        if (evt_data[61:60] == 2'b00) header_time = $realtime;
        if (evt_data[61:60] == 2'b10) begin
          trailer_time = $realtime;
          trailers_seen++;
        end
      end
    end
  end

  task automatic wait_events();
    int cycles = 0;
    while (model.events.size() > 0 && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (50) @(posedge core_clk);
    check(model.events.size() == 0, $sformatf("%0d events never left", model.events.size()));
    check(unexpected_events == 0 && wrong_events == 0,
          $sformatf("%0d unexpected and %0d wrong events", unexpected_events, wrong_events));
    model.events.delete();
    unexpected_events = 0;
    wrong_events = 0;
  endtask

  task automatic trigger();
    @(posedge core_clk);
    #1.0;
    frame_trigger = 1;
    repeat (3) @(posedge core_clk);
    #1.0;
    frame_trigger = 0;
    @(posedge core_clk);
  endtask

  // every domain reset together, then the link, the mirror and the bin clear
  task automatic start_up();
    #300.0;
    core_rst_n = 1;
    rx_rst_n = 1;
    out_rst_n = 1;
    apb_rst_n = 1;
    wait_status(LINK_UP, 1, "start-up");
    wait_status(MIRROR_VALID, 1, "start-up");
    wait_status(CLEAR_DONE, 1, "start-up");
  endtask

  // calibration with pedestal 0 and gain 1, so a pixel's energy is its sample
  task automatic calibrate(int pixels[$]);
    foreach (pixels[i]) begin
      if (model.written[pixels[i]]) continue;
      apb_write(CAL_PIXEL, pixels[i], "calibration");
      apb_write(CAL_WRITE_DATA, {16'd256, 16'd0}, "calibration");
      apb_write(CAL_COMMAND, 32'd1, "calibration");
      model.write_calibration(pixels[i], 0, 256);
      wait_status(CAL_BUSY, 0, "calibration write");
    end
  endtask

  // photon of four pixels, seed at (row, column); a low-gain corner makes it a rejected seed
  function automatic void photon(cpr_frame frame, int row, int column, int seed,
                                 bit rejected = 0);
    frame.set(row, column, seed);
    frame.set(row, column + 1, seed / 3);
    frame.set(row + 1, column, seed / 4);
    frame.set(row + 1, column + 1, seed / 5, rejected ? 1 : 0);
  endfunction

  function automatic void photon_pixels(int row, int column, ref int pixels[$]);
    for (int k = 0; k < 4; k++) pixels.push_back(64 * (row + k / 2) + column + k % 2);
  endfunction

  // one photon in each region, the seed energy stepping by region
  cpr_frame frame_a = new();
  cpr_frame frame_b = new();

  task automatic build_frames();
    int pixels[$];
    for (int region = 0; region < REGIONS; region++) begin
      int row = 16 * (region / 4) + 5;
      int column = 16 * (region % 4) + 6;
      photon_pixels(row, column, pixels);
      photon_pixels(row + 5, column + 3, pixels);
      photon(frame_a, row, column, 300 + 37 * region);
      photon(frame_b, row + 5, column + 3, 900 - 23 * region, region == 7);
      photon(frame_b, row, column, 450 + 11 * region);
    end
    calibrate(pixels);
  endtask

  // mirror against the model, once refreshed
  task automatic check_mirror(string where, int readouts);
    logic [31:0] value;
    logic [31:0] expected[6];
    expected = '{model.frame_number & 16'hFFFF, model.commit_frame & 16'hFFFF,
                 32'(model.dropped_beats), 32'(model.cluster_count), 32'(model.reject_count),
                 readouts & 16'hFFFF};
    repeat (20) @(posedge apb_clk);
    foreach (MIRROR_ADDRESS[i]) begin
      apb_read(MIRROR_ADDRESS[i], value);
      check(value == expected[i], $sformatf("%s: %s reads %0d, expected %0d", where,
                                            MIRROR_NAME[i], value, expected[i]));
    end
  endtask

  // readout with STATUS and READOUT_COUNT polled until the trailer has left and the request cleared
  task automatic readout(int number, int completed_before, string what);
    logic [63:0] expected_words[$];
    logic [31:0] status;
    logic [31:0] count;
    realtime status_time[$];
    bit status_pending[$];
    realtime count_time[$];
    int count_value[$];
    int trailers = trailers_seen;
    int polls = 0;
    int early = 0;
    int counted_early = 0;
    int during = 0;
    realtime cleared_time = 0;

    readout_words.delete();
    apb_write(COMMAND, 32'd2, {what, ": READOUT"});
    apb_read(STATUS, status);
    check(status[READOUT_PENDING], {what, ": READOUT_PENDING is 0 right after the request"});
    repeat (10) @(posedge core_clk);
    trigger();
    cpr_model_pkg::readout_words(number, model.frame_number, model.total, expected_words);
    spectra::clear(model.total);

    while ((trailers_seen == trailers || cleared_time == 0) && polls < 3000) begin
      apb_read(STATUS, status);
      status_time.push_back(apb_end_time);
      status_pending.push_back(status[READOUT_PENDING]);
      if (!status[READOUT_PENDING] && cleared_time == 0) cleared_time = apb_end_time;
      apb_read(READOUT_COUNT, count);
      count_time.push_back(apb_end_time);
      count_value.push_back(count);
      polls++;
    end
    check(trailers_seen == trailers + 1, $sformatf("%s: %0d trailers", what,
                                                   trailers_seen - trailers));
    check(cleared_time != 0, {what, ": READOUT_PENDING never cleared"});

    // nothing may show the readout as done while its words are still to come
    foreach (status_time[i])
      if (status_time[i] < trailer_time - TRAILER_MARGIN) begin
        during++;
        if (!status_pending[i]) early++;
      end
    foreach (count_time[i])
      if (count_time[i] < trailer_time - TRAILER_MARGIN && count_value[i] != completed_before)
        counted_early++;
    $display("INFO %s: header at %0.1f ns, trailer at %0.1f ns, READOUT_PENDING cleared at %0.1f ns",
             what, header_time, trailer_time, cleared_time);
    check(during >= 10, $sformatf("%s: only %0d STATUS reads while the readout ran", what, during));
    check(early == 0, $sformatf("%s: READOUT_PENDING read 0 in %0d of %0d reads before the trailer",
                                what, early, during));
    check(counted_early == 0, $sformatf("%s: READOUT_COUNT moved in %0d reads before the trailer",
                                        what, counted_early));
    check(cleared_time >= trailer_time - TRAILER_MARGIN,
          $sformatf("%s: READOUT_PENDING cleared %0.1f ns before the trailer", what,
                    trailer_time - cleared_time));

    // the readout itself, word for word
    check(readout_words.size() == expected_words.size(),
          $sformatf("%s: %0d words, expected %0d", what, readout_words.size(),
                    expected_words.size()));
    foreach (expected_words[i]) begin
      if (i >= readout_words.size()) break;
      check(readout_words[i] == expected_words[i],
            $sformatf("%s: word %0d is %016h, expected %016h", what, i, readout_words[i],
                      expected_words[i]));
    end
    repeat (20) @(posedge apb_clk);
    apb_read(READOUT_COUNT, count);
    check(count == completed_before + 1, $sformatf("%s: READOUT_COUNT %0d after the trailer", what,
                                                   count));
  endtask

  // P2: two readouts back to back, then a third with counts, each complete and in order
  task automatic case_readouts_back_to_back();
    begin_case("readouts_back_to_back");
    send_frame(frame_a);
    wait_rx_done();
    wait_events();
    readout(0, 0, "readout 0, frame A");
    readout(1, 1, "readout 1, right behind readout 0");
    send_frame(frame_b);
    wait_rx_done();
    wait_events();
    readout(2, 2, "readout 2, frame B");
    end_case();
  endtask

  // every mirror register moved off its reset value
  task automatic mirror_traffic(cpr_frame frame, int readouts, string what);
    for (int k = 0; k < 3; k++) send_beat(frame.beat(k), 0);
    send_frame(frame);
    wait_rx_done();
    wait_events();
    apb_write(SEED_THRESHOLD, 32'd200, "settings");
    apb_write(COMMAND, 32'd1, "COMMIT");
    repeat (10) @(posedge core_clk);
    trigger();
    model.apply_settings('{16'd200, 16'h0400, 20'd0, 4'd4});
    wait_status(COMMIT_PENDING, 0, "commit");
    send_frame(frame);
    wait_rx_done();
    wait_events();
    readout(readouts, readouts, what);
  endtask

  // P2: after a core reset alone the mirror reads its reset values until the first refresh,
  // then the core's reset values, then it follows the core again
  task automatic case_mirror_core_reset();
    logic [31:0] status;
    logic [31:0] second;
    logic [31:0] value[6];
    int windows = 0;
    bit released = 0;
    realtime fall;
    begin_case("mirror_core_reset");

    mirror_traffic(frame_b, 3, "readout before the core reset");
    check_mirror("before the core reset", 4);
    foreach (MIRROR_ADDRESS[i]) begin
      apb_read(MIRROR_ADDRESS[i], value[i]);
      check(value[i] != 0, $sformatf("%s is still 0 before the core reset", MIRROR_NAME[i]));
    end

    // the reset, with the mirror read while the link is down
    @(posedge core_clk);
    #1.0;
    fall = $realtime;
    core_rst_n = 0;
    model.core_reset();
    fork
      begin
        #1500.0;
        core_rst_n = 1;
        released = 1;
      end
      begin
        bit seen_invalid = 0;
        while ($realtime - fall < 6000.0) begin
          apb_read(STATUS, status);
          if (status[MIRROR_VALID] && seen_invalid) break;
          if (!status[MIRROR_VALID]) begin
            seen_invalid = 1;
            foreach (MIRROR_ADDRESS[i]) apb_read(MIRROR_ADDRESS[i], value[i]);
            apb_read(STATUS, second);

            // no refresh in between, since only a refresh sets MIRROR_VALID
            if (!second[MIRROR_VALID]) begin
              windows++;
              foreach (MIRROR_ADDRESS[i])
                check(value[i] == 0, $sformatf("%s reads %0d with MIRROR_VALID 0", MIRROR_NAME[i],
                                               value[i]));
              check(!second[CLEAR_DONE], "CLEAR_DONE reads 1 with MIRROR_VALID 0");
            end
          end
        end
        check(seen_invalid, "MIRROR_VALID never fell after the core reset");
      end
    join
    $display("INFO mirror read %0d times with MIRROR_VALID 0 after the core reset", windows);
    check(windows >= 2, $sformatf("mirror read only %0d times with MIRROR_VALID 0", windows));

    // first refresh: the core's own reset values
    wait_status(LINK_UP, 1, "link after the core reset");
    wait_status(MIRROR_VALID, 1, "mirror after the core reset");
    foreach (MIRROR_ADDRESS[i]) begin
      apb_read(MIRROR_ADDRESS[i], value[i]);
      check(value[i] == 0, $sformatf("%s reads %0d after the first refresh", MIRROR_NAME[i],
                                     value[i]));
    end
    wait_status(CLEAR_DONE, 1, "bin clear after the core reset");
    apb_read(STATUS, status);
    check(status[LINK_LOST], "LINK_LOST is 0 after the core reset");
    apb_write(COMMAND, 32'd4, "CLEAR_LINK_LOST");

    // then it follows the core
    mirror_traffic(frame_a, 0, "readout after the core reset");
    check_mirror("after the core reset", 1);
    end_case();
  endtask

  // after an apb reset alone, no mirror read may give a value from before the reset
  task automatic case_mirror_apb_reset();
    logic [31:0] value;
    logic [31:0] status;
    cpr_frame blank = new();
    begin_case("mirror_apb_reset");
    for (int round = 0; round < 8; round++) begin
      int stale = model.frame_number & 16'hFFFF;
      int zeros = 0;
      int fresh = 0;
      repeat (20) @(posedge apb_clk);
      apb_read(FRAME_COUNT, value);
      check(value == stale, $sformatf("round %0d: FRAME_COUNT %0d before the apb reset, expected %0d",
                                      round, value, stale));

      // first beats read while the apb domain is in reset; the offsets move the fall across the
      // refresh handshake and the link's release across core_clk
      apb_stretch = 1.1 * round;
      repeat (1 + round) @(posedge apb_clk);
      #1.0;
      apb_rst_n = 0;
      #100.0;
      for (int k = 0; k <= round % 3; k++) send_beat(blank.beat(0), 1);
      #200.0;
      apb_rst_n = 1;
      check(model.frame_number != stale, "bench: no first beat read during the apb reset");

      // back-to-back reads from the release until the mirror has settled
      for (int k = 0; k < 60; k++) begin
        apb_read(FRAME_COUNT, value);
        if (value == 0) zeros++;
        else if (value == (model.frame_number & 16'hFFFF)) fresh++;
        else check(0, $sformatf("round %0d: FRAME_COUNT reads %0d after the apb reset, expected 0 or %0d",
                                round, value, model.frame_number & 16'hFFFF));
      end
      check(fresh > 0, $sformatf("round %0d: FRAME_COUNT never refreshed", round));
      wait_status(LINK_UP, 1, "link after the apb reset");
    end
    send_frame(blank);
    wait_rx_done();
    apb_read(STATUS, status);
    check(status[MIRROR_VALID], "MIRROR_VALID is 0 at the end");
    end_case();
  endtask

  // every count in exactly one readout: readouts run while frames are read, and the counts of all
  // readouts together must equal the clusters counted. Single-pixel photons put every cluster in
  // bank 7 at several addresses, so that bank's merge queue fills behind the readout's scans.
  localparam int BANK7_SEEDS[4] = '{376, 504, 632, 760};

  cpr_frame frame_bank7 = new();

  task automatic collect_readout(ref spectrum_t seen, input string what);
    int trailers = trailers_seen;
    int cycles = 0;
    apb_write(COMMAND, 32'd2, {what, ": READOUT"});
    repeat (10) @(posedge core_clk);
    trigger();
    while (trailers_seen == trailers && cycles < 100000) begin
      @(posedge core_clk);
      cycles++;
    end
    check(trailers_seen == trailers + 1, $sformatf("%s: no trailer", what));
    foreach (readout_words[i])
      if (readout_words[i][61:60] == 2'b01)
        seen[readout_words[i][59:56]][readout_words[i][55:48]] += longint'(readout_words[i][31:0]);
    readout_words.delete();
    wait_status(READOUT_PENDING, 0, what);
  endtask

  task automatic case_counts_across_readouts();
    spectrum_t seen;
    int pixels[$];
    int differences = 0;
    longint counted = 0;
    begin_case("counts_across_readouts");

    for (int row = 4; row < ROWS; row += 8)
      for (int column = 1; column < COLUMNS; column += 2) begin
        frame_bank7.set(row, column, BANK7_SEEDS[$urandom_range(3)]);
        pixels.push_back(64 * row + column);
      end
    calibrate(pixels);

    // start from empty bins
    readout_words.delete();
    collect_readout(seen, "flush");
    wait_rx_done();
    wait_events();
    spectra::clear(seen);
    spectra::clear(model.total);

    for (int k = 0; k < 16; k++) begin
      send_frame(frame_bank7);
      send_frame(frame_bank7);
      repeat (200 * (k % 4)) @(posedge core_clk);
      collect_readout(seen, $sformatf("readout %0d during frames", k));
    end
    wait_rx_done();
    wait_events();
    collect_readout(seen, "last readout");

    for (int r = 0; r < REGIONS; r++)
      for (int b = 0; b < BINS; b++) begin
        counted += model.total[r][b];
        if (seen[r][b] != model.total[r][b]) begin
          differences++;
          check(0, $sformatf("region %0d bin %0d: %0d in the readouts, %0d clusters counted", r, b,
                             seen[r][b], model.total[r][b]));
        end
      end
    $display("INFO %0d counts over 17 readouts, %0d bins differ", counted, differences);
    check(counted > 0, "no clusters counted");
    end_case();
  endtask

  // every pixel at pedestal 0 and gain 1; the write data register is copied at each command, so
  // it is written once and the next pixel is staged while the access runs
  task automatic calibrate_all();
    logic [31:0] ignored;
    bit error;
    int refused = 0;
    apb_write(CAL_WRITE_DATA, {16'd256, 16'd0}, "calibration");
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      int tries = 0;
      apb_write(CAL_PIXEL, pixel, "calibration");
      do begin
        apb_access(1, CAL_COMMAND, 32'd1, ignored, error);
        tries++;
      end while (error && tries < 200);
      if (error) refused++;
      model.write_calibration(pixel, 0, 256);
    end
    check(refused == 0, $sformatf("calibration: %0d writes never accepted", refused));
    wait_status(CAL_BUSY, 0, "calibration of every pixel");
  endtask

  // photons on a 3 x 3 grid of sites, so no two share a 3 x 3 block; every sixteenth is rejected
  function automatic void photon_frame(cpr_frame frame, int count);
    int sites[441];
    foreach (sites[i]) sites[i] = i;
    for (int i = 440; i > 0; i--) begin
      int j = $urandom_range(i);
      int swap = sites[i];
      sites[i] = sites[j];
      sites[j] = swap;
    end
    frame.clear();
    for (int k = 0; k < count; k++)
      photon(frame, 3 * (sites[k] / 21), 3 * (sites[k] % 21), $urandom_range(300, 3000),
             k % 16 == 5);
  endfunction

  function automatic int frame_events(int frame);
    return events_of_frame.exists(frame & 8'hFF) ? events_of_frame[frame & 8'hFF] : 0;
  endfunction

  // accepted seeds of a whole frame, or of its beats up to a last decided one
  function automatic int accepted_seeds(cpr_frame frame, int last_beat = BEATS - 1);
    seed_t seeds[$];
    int count = 0;
    model.frame_seeds(frame, model.settings_in_use, seeds);
    foreach (seeds[i]) if (seeds[i].accepted && seeds[i].beat <= last_beat) count++;
    return count;
  endfunction

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #1.0;
    core_rst_n = 0;
    model.core_reset();
    #200.0;
    core_rst_n = 1;
  endtask

  // default settings, empty bins and counts from 0, with the calibration kept
  task automatic fresh_core(string what);
    core_reset_pulse();
    wait_status(LINK_UP, 1, what);
    wait_status(MIRROR_VALID, 1, what);
    wait_status(CLEAR_DONE, 1, what);
    apb_write(COMMAND, 32'd4, "CLEAR_LINK_LOST");
  endtask

  task automatic hold_output(bit ready_low);
    if (ready_low) begin
      @(posedge out_clk);
      #1.0;
      evt_ready = 0;
    end else out_running = 0;
  endtask

  task automatic release_output();
    if (!evt_ready) begin
      @(posedge out_clk);
      #1.0;
      evt_ready = 1;
    end
    out_running = 1;
  endtask

  // rx reset while a held event output has backed the core up to px_ready. The output is held
  // once stop_beats beats have been taken; rx_rst_n falls reset_cycles core_clk cycles after that,
  // or after px_ready has held the stream for 20 rx_clk cycles, and the output returns
  // restart_cycles cycles after the fall
  task automatic rx_reset_held_back(string name, bit ready_low, int stop_beats, int reset_cycles,
                                    bit after_backup, int restart_cycles);
    cpr_frame frame = new();
    cpr_frame next = new();
    logic [31:0] value;
    logic [31:0] dropped_before;
    beat_t after_reset[$];
    beat_t read_after[$];
    int frame_number;
    int read_before = 0;
    int last_decided;
    int expected_events;
    int held = 0;
    int waited = 0;
    int mismatches = 0;
    realtime rise;
    string from = after_backup ? "the back-up" : "the hold";
    string line;
    begin_case(name);
    photon_frame(frame, 300);
    photon_frame(next, 300);
    line = $sformatf("INFO %s: output held after %0d beats, rx reset %0d core_clk cycles after %s",
                     name, stop_beats, reset_cycles, from);
    $display("%s, output back %0d cycles after the reset", line, restart_cycles);

    fresh_core("core reset before the frame");
    apb_read(DROPPED_BEATS, dropped_before);
    port_beats.delete();
    port_times.delete();
    core_beats.delete();
    core_beat_closures.delete();
    events_of_frame.delete();
    link_closures = 0;
    rx_link_was_open = 1;
    model_at_core = 1;
    frame_number = model.frame_number;

    // the frame, then the held output and the back-up
    send_frame(frame);
    while (port_beats.size() < stop_beats) @(posedge core_clk);
    hold_output(ready_low);
    if (after_backup) begin
      while (held < 20 && waited < 2000) begin
        @(posedge rx_clk);
        held = px_valid && !px_ready ? held + 1 : 0;
        waited++;
      end
      check(held == 20, "bench: the stream never backed up to px_ready");
    end
    repeat (reset_cycles) @(posedge core_clk);
    check(px_valid && !px_ready, "bench: px_ready is 1 at the rx reset, so nothing is held back");

    // the rx reset, with the rest of the frame still offered
    @(posedge core_clk);
    #1.0;
    rx_rst_n = 0;
    fork
      begin
        #200.0;
        rx_rst_n = 1;
        rise = $realtime;
      end
      begin
        repeat (restart_cycles) @(posedge core_clk);
        release_output();
      end
    join
    wait_rx_done();
    wait_events();

    // the core read beats 0 to b of the frame, then only beats taken after the reset
    foreach (core_beats[i])
      if (core_beat_closures[i] == 0) read_before++;
      else read_after.push_back(core_beats[i]);
    foreach (port_beats[i]) if (port_times[i] > rise) after_reset.push_back(port_beats[i]);
    check(link_closures == 1, $sformatf("rx link closed %0d times", link_closures));
    check(read_before < BEATS - 1 - 8,
          $sformatf("bench: the core read %0d beats before the rx reset", read_before));
    for (int i = 0; i < read_before; i++)
      if (core_beats[i].data != frame.beat(i) || core_beats[i].sof != (i == 0)) mismatches++;
    check(mismatches == 0, $sformatf("%0d of the %0d beats read before the rx reset differ",
                                     mismatches, read_before));
    mismatches = 0;
    foreach (read_after[i])
      if (i >= after_reset.size() || read_after[i].data != after_reset[i].data || read_after[i].sof)
        mismatches++;
    check(read_after.size() == after_reset.size() && mismatches == 0,
          $sformatf("%0d beats read after the rx reset, %0d differ, against %0d taken after it",
                    read_after.size(), mismatches, after_reset.size()));
    $display("INFO %s: %0d beats read before the rx reset, %0d taken after it", name, read_before,
             after_reset.size());

    // seeds of the beats up to 9 before the last one read, with the sums of the pixels sent
    last_decided = read_before - 1 - DECISION_LAG;
    expected_events = accepted_seeds(frame, last_decided);
    value = frame_events(frame_number);
    check(value == expected_events,
          $sformatf("aborted frame %0d: %0d events, expected %0d for the seeds of beats 0 to %0d",
                    frame_number, value, expected_events, last_decided));
    repeat (20) @(posedge apb_clk);
    apb_read(DROPPED_BEATS, value);
    check(value == dropped_before + after_reset.size(),
          $sformatf("DROPPED_BEATS rose by %0d, expected %0d, the beats taken after the rx reset",
                    value - dropped_before, after_reset.size()));
    check_mirror("after the aborted frame", 0);

    // a normal frame behind it, then its spectrum
    send_frame(next);
    wait_rx_done();
    wait_events();
    expected_events = accepted_seeds(next);
    value = frame_events(frame_number + 1);
    check(value == expected_events, $sformatf("next frame %0d: %0d events, expected %0d",
                                              frame_number + 1, value, expected_events));
    model_at_core = 0;
    readout(0, 0, "readout");
    check_mirror("after the next frame", 1);
    end_case();
  endtask

  task automatic case_rx_reset_held_back();
    bit [31:0] seeds[3] = '{32'd11, 32'd2024, 32'd7};
    begin_case("calibrate_every_pixel");
    wait_rx_done();
    wait_events();
    calibrate_all();
    end_case();

    rx_reset_held_back("rx_reset_out_clk_stopped", 0, 150, 400, 0, 150);
    rx_reset_held_back("rx_reset_evt_ready_low", 1, 150, 400, 0, 150);
    foreach (seeds[i]) begin
      void'($urandom(seeds[i]));
      rx_reset_held_back($sformatf("rx_reset_out_clk_stopped_seed_%0d", seeds[i]), 0,
                         $urandom_range(100, 260), $urandom_range(0, 300), 1,
                         $urandom_range(60, 400));
    end
  endtask

  // LINK_UP polled back to back from a reset port's rise. The figures count core_clk and apb_clk
  // edges from the rise to the sample of the first read of 1, and of the last read of 0
  task automatic link_up_after_rise(string what, longint rise_core, longint rise_apb,
                                    int least_core);
    logic [31:0] status;
    longint last_core = -1;
    longint last_apb = -1;
    int polls = 0;
    string line;
    do begin
      apb_read(STATUS, status);
      if (!status[LINK_UP]) begin
        last_core = sample_core_edges - rise_core;
        last_apb = sample_apb_edges - rise_apb;
      end
      polls++;
    end while (!status[LINK_UP] && polls < 500);
    check(status[LINK_UP], $sformatf("%s: LINK_UP never returned", what));
    line = $sformatf("FIGURE LANES=%0d LINK_UP after %s: 1 at %0d core_clk / %0d apb_clk cycles",
                     LANES, what, sample_core_edges - rise_core, sample_apb_edges - rise_apb);
    $display("%s after the rise, 0 at %0d / %0d", line, last_core, last_apb);
    check(sample_core_edges - rise_core >= least_core,
          $sformatf("%s: LINK_UP 1 within %0d core_clk cycles of the rise, expected at least %0d",
                    what, sample_core_edges - rise_core, least_core));
  endtask

  // core reset with rx_clk and out_clk stopped low, px_ready at 1 and an event held at the port
  // by evt_ready; the clocks return well after the reset has ended
  task automatic case_core_reset_peer_clocks_stopped();
    cpr_frame frame = new();
    cpr_frame held = new();
    logic [31:0] status;
    int open_ports = 0;
    realtime ready_closed = -1.0;
    realtime valid_closed = -1.0;
    begin_case("core_reset_peer_clocks_stopped");
    photon_frame(frame, 200);
    photon_frame(held, 12);
    wait_rx_done();
    wait_events();

    hold_output(1);
    send_frame(held);
    wait_rx_done();
    rx_running = 0;
    out_running = 0;
    #50.0;
    check(px_ready && evt_valid, $sformatf("bench: px_ready %0d and evt_valid %0d at the clock stop",
                                           px_ready, evt_valid));

    // with their clocks stopped only the delayed assertion, 16 core_clk cycles after the fall, can
    // close the ports, and they stay closed until the clocks return
    fork
      core_reset_pulse();
      begin
        realtime fall;
        @(negedge core_rst_n);
        fall = $realtime;
        while ($realtime - fall < 160.0) begin
          if (ready_closed < 0.0 && !px_ready) ready_closed = $realtime - fall;
          if (valid_closed < 0.0 && !evt_valid) valid_closed = $realtime - fall;
          #0.5;
        end
        for (int k = 0; k < 60; k++) begin
          if (px_ready || evt_valid) open_ports++;
          #100.0;
        end
      end
    join
    $display("INFO px_ready 0 at %0.1f ns and evt_valid 0 at %0.1f ns after the fall of core_rst_n",
             ready_closed, valid_closed);
    check(ready_closed >= 120.0 && ready_closed <= 128.5,
          $sformatf("px_ready 0 at %0.1f ns after the fall, not at the 16th core_clk edge",
                    ready_closed));
    check(valid_closed >= 120.0 && valid_closed <= 128.5,
          $sformatf("evt_valid 0 at %0.1f ns after the fall, not at the 16th core_clk edge",
                    valid_closed));
    check(open_ports == 0, $sformatf("px_ready or evt_valid 1 in %0d of 60 samples, clocks stopped",
                                     open_ports));
    apb_read(STATUS, status);
    check(status[LINK_UP], "LINK_UP is 0 after the core reset with rx_clk and out_clk stopped");
    check(status[LINK_LOST], "LINK_LOST is 0 after the core reset");

    // the held frame's events are lost with the event buffer. out_clk is stopped low, so
    // evt_ready is raised without waiting for an edge
    model.events.delete();
    evt_ready = 1;
    rx_running = 1;
    out_running = 1;
    wait_status(LINK_UP, 1, "after the peer clocks returned");
    wait_status(MIRROR_VALID, 1, "after the peer clocks returned");
    wait_status(CLEAR_DONE, 1, "after the peer clocks returned");
    apb_write(COMMAND, 32'd4, "CLEAR_LINK_LOST");
    check_mirror("after the core reset", 0);

    events_of_frame.delete();
    send_frame(frame);
    wait_rx_done();
    wait_events();
    check(frame_events(0) == accepted_seeds(frame),
          $sformatf("frame 0 after the core reset: %0d events, expected %0d", frame_events(0),
                    accepted_seeds(frame)));
    readout(0, 0, "readout after the core reset");
    check_mirror("after a frame and a readout", 1);
    end_case();
  endtask

  // LINK_UP and px_ready after a core reset, and LINK_UP after an apb reset, every clock running.
  // Each lower bound adds the release 16 core_clk cycles after the rise, the released chain's
  // synchronizer and distribution stage, the core side's peer_down synchronizer, and the peer
  // side's core_down synchronizer and peer_down register. After a core reset that is 21 core_clk
  // cycles and then at least 2 peer clock cycles (188 ns for px_ready, 208 ns or 26 core_clk cycles
  // for LINK_UP). After an apb reset it is 16 core_clk and 5 apb_clk cycles, 28 core_clk cycles
  localparam realtime READY_AFTER_CORE_RESET = 188.0;

  task automatic case_link_up_figures();
    longint rise_core;
    longint rise_apb;
    realtime rise;
    realtime ready_after = -1.0;
    logic [31:0] status;
    cpr_frame frame = new();
    begin_case("link_up_figures");
    wait_rx_done();
    wait_events();

    core_reset_pulse();
    rise = $realtime;
    rise_core = core_edges;
    rise_apb = apb_edges;
    fork
      begin
        for (int waited = 0; waited < 2000 && !px_ready; waited++) #1.0;
        if (px_ready) ready_after = $realtime - rise;
      end
      link_up_after_rise("a core reset", rise_core, rise_apb, 26);
    join
    $display("FIGURE LANES=%0d px_ready after a core reset: 1 at %0.1f ns after the rise", LANES,
             ready_after);
    check(ready_after >= READY_AFTER_CORE_RESET,
          $sformatf("px_ready 1 at %0.1f ns after the rise of core_rst_n, expected at least %0.1f",
                    ready_after, READY_AFTER_CORE_RESET));
    wait_status(MIRROR_VALID, 1, "after the core reset");
    wait_status(CLEAR_DONE, 1, "after the core reset");
    apb_write(COMMAND, 32'd4, "CLEAR_LINK_LOST");

    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 0;
    #200.0;
    apb_rst_n = 1;
    rise_core = core_edges;
    rise_apb = apb_edges;
    link_up_after_rise("an apb reset", rise_core, rise_apb, 28);
    wait_status(MIRROR_VALID, 1, "after the apb reset");
    apb_read(STATUS, status);
    check(!status[LINK_LOST], "LINK_LOST is 1 after an apb reset");

    // the core goes on as before
    photon_frame(frame, 100);
    send_frame(frame);
    wait_rx_done();
    wait_events();
    readout(0, 0, "readout after the resets");
    check_mirror("after the resets", 1);
    end_case();
  endtask

  initial begin
    start_up();
    build_frames();
    case_readouts_back_to_back();
    case_mirror_core_reset();
    case_mirror_apb_reset();
    case_counts_across_readouts();
    case_rx_reset_held_back();
    case_core_reset_peer_clocks_stopped();
    case_link_up_figures();
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed != 0) $fatal(1, "cpr_top_tb: %0d cases failed", cases_failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL watchdog: run still going after 5 ms");
    $fatal(1, "cpr_top_tb: watchdog");
  end

endmodule
