// Activity of cpr at the specification's operating point, for the power estimate.
//
// Every clock runs free at its nominal period (core 8 ns, rx 10 ns, out 12.5 ns, apb 20 ns).
// scan_clk, scan_mode and scan_en are held at 0, and evt_ready stays at 1. After reset every
// pixel is calibrated over APB, the settings of the bench's workload are committed, and frames
// of 512 beats start every 10 us, each beat taken as soon as px_ready allows. A frame holds
// 205 photons (0.05 a pixel), each shared over a 2 x 2 block, on pedestals with a few counts
// of noise. frame_trigger rises 1 us ahead of each first beat. One frame runs before the
// window. The nets of the netlist's top are dumped from the trigger of the second frame for
// +frames=N frames of 10 us, and the simulation stops at the end of that window. No readout is
// requested, and the events are counted at the port.
`timescale 1ns / 1ps

module cpr_power_tb;
  localparam real CORE_PERIOD = 8.0;
  localparam real RX_PERIOD = 10.0;
  localparam real OUT_PERIOD = 12.5;
  localparam real APB_PERIOD = 20.0;
  localparam real FRAME_PERIOD = 10000.0;
  localparam real TRIGGER_LEAD = 1000.0;
  localparam int BEATS = 512;
  localparam int PIXELS = 4096;
  localparam int PHOTONS = 205;

  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] SEED_THRESHOLD = 12'h010;
  localparam logic [11:0] PILEUP_LIMIT = 12'h014;
  localparam logic [11:0] BIN_OFFSET = 12'h018;
  localparam logic [11:0] BIN_SHIFT = 12'h01C;
  localparam logic [11:0] CAL_PIXEL = 12'h040;
  localparam logic [11:0] CAL_WRITE_DATA = 12'h044;
  localparam logic [11:0] CAL_COMMAND = 12'h048;
  localparam int LINK_UP = 0;
  localparam int MIRROR_VALID = 1;
  localparam int CAL_BUSY = 4;
  localparam int CLEAR_DONE = 6;

  logic core_clk = 0;
  logic rx_clk = 0;
  logic out_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  logic out_rst_n = 0;
  logic apb_rst_n = 0;
  logic [127:0] px_data = '0;
  logic px_sof = 0;
  logic px_valid = 0;
  wire px_ready;
  wire [63:0] evt_data;
  wire evt_valid;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic frame_trigger = 0;
  wire [15:0] scan_out;

  cpr dut (
    .core_clk      (core_clk),
    .rx_clk        (rx_clk),
    .out_clk       (out_clk),
    .apb_clk       (apb_clk),
    .scan_clk      (1'b0),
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
    .evt_ready     (1'b1),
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

  // clocks, with phase offsets that keep the edges of different clocks apart
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  end
  initial begin
    #2.7;
    forever #(OUT_PERIOD / 2) out_clk = ~out_clk;
  end
  initial begin
    #0.9;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  int errors = 0;
  int events = 0;

  // evt_ready is always 1, so a word seen at the falling edge leaves at the next rising one
  always @(negedge out_clk) if (evt_valid && evt_data[63:62] == 2'b01) events++;

  // apb requester; the completer's outputs are read at the falling edge, clear of the clock edge
  task automatic apb(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge apb_clk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    do @(negedge apb_clk); while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr) begin
      $display("ERROR %s of %03h ended with PSLVERR", write ? "write" : "read", address);
      errors++;
    end
    @(posedge apb_clk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb(1, address, data, ignored);
  endtask

  task automatic wait_status(int index, bit value, string what);
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      apb(0, STATUS, 0, status);
      if (status[index] == value) return;
    end
    $display("ERROR STATUS bit %0d never became %0d (%s)", index, value, what);
    errors++;
    $finish;
  endtask

  // calibration: pedestals of 150 to 250, gains of 0.9 to 1.1
  int pedestal[PIXELS];
  int gain[PIXELS];

  task automatic calibrate_all();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      pedestal[pixel] = 150 + $urandom_range(100);
      gain[pixel] = 230 + $urandom_range(52);
      apb_write(CAL_PIXEL, pixel);
      apb_write(CAL_WRITE_DATA, {16'(gain[pixel]), 16'(pedestal[pixel])});
      if (pixel > 0) wait_status(CAL_BUSY, 0, "calibration write");
      apb_write(CAL_COMMAND, 1);
    end
    wait_status(CAL_BUSY, 0, "calibration write");
  endtask

  // one frame of samples: photons on separate 2 x 2 blocks with a ring of quiet pixels around them
  logic [15:0] sample[PIXELS];

  function automatic int raw(int pixel, int energy);
    int value = pedestal[pixel] + (energy * 256 + gain[pixel] / 2) / gain[pixel];
    return value > 16383 ? 16383 : value;
  endfunction

  task automatic make_frame();
    bit used[PIXELS];
    int placed = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      used[pixel] = 0;
      sample[pixel] = 16'(raw(pixel, 0) + $urandom_range(6) - 3);
    end
    for (int tries = 0; placed < PHOTONS && tries < 100000; tries++) begin
      int row = $urandom_range(62);
      int column = $urandom_range(62);
      int energy = 896 + $urandom_range(127);
      int share[4];
      int left = energy;
      bit free = 1;
      for (int r = row; r <= row + 1; r++)
        for (int c = column; c <= column + 1; c++)
          if (used[64 * r + c]) free = 0;
      if (!free) continue;
      for (int r = row - 1; r <= row + 2; r++)
        for (int c = column - 1; c <= column + 2; c++)
          if (r >= 0 && r < 64 && c >= 0 && c < 64) used[64 * r + c] = 1;
      for (int k = 0; k < 3; k++) begin
        share[k] = $urandom_range(left / 2);
        left -= share[k];
      end
      share[3] = left;
      for (int k = 0; k < 4; k++) begin
        int pixel = 64 * (row + k / 2) + column + k % 2;
        sample[pixel] = 16'(raw(pixel, share[k]));
      end
      placed++;
    end
  endtask

  task automatic send_frame();
    for (int b = 0; b < BEATS; b++) begin
      logic [127:0] data;
      for (int i = 0; i < 8; i++) data[16 * i +: 16] = sample[8 * b + i];
      #1;
      px_valid = 1;
      px_sof = b == 0;
      px_data = data;
      do @(negedge rx_clk); while (!px_ready);
      @(posedge rx_clk);
    end
    #1;
    px_valid = 0;
    px_sof = 0;
  endtask

  task automatic trigger();
    @(posedge core_clk);
    #1 frame_trigger = 1;
    repeat (2) @(posedge core_clk);
    #1 frame_trigger = 0;
  endtask

  // each frame is built ahead of its start, so the dumped window holds only the design's own work
  task automatic run_frame(realtime start);
    make_frame();
    if ($realtime > start - TRIGGER_LEAD) begin
      $display("ERROR frame set-up overran its start at %0.1f ns", start);
      errors++;
    end
    #(start - TRIGGER_LEAD - $realtime);
    trigger();
    #(start - $realtime);
    @(posedge rx_clk);
    send_frame();
  endtask

  // the dump starts on its own, while the first frame of the window is being sent
  realtime dump_start = 0;
  string dump = "cpr_power.vcd";
  int frames = 4;

  initial begin
    wait (dump_start > 0);
    #(dump_start - $realtime);
    $dumpfile(dump);
    $dumpvars(1, dut);
    $display("INFO window from %0.3f ns, %0d frames", $realtime, frames);
  end

  initial begin
    realtime window_start;
    realtime window_end;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("dump=%s", dump));

    #300;
    core_rst_n = 1;
    rx_rst_n = 1;
    out_rst_n = 1;
    apb_rst_n = 1;
    wait_status(LINK_UP, 1, "start-up");
    wait_status(MIRROR_VALID, 1, "start-up");
    wait_status(CLEAR_DONE, 1, "start-up");
    calibrate_all();
    apb_write(SEED_THRESHOLD, 100);
    apb_write(PILEUP_LIMIT, 16'h0400);
    apb_write(BIN_OFFSET, 0);
    apb_write(BIN_SHIFT, 7);
    apb_write(COMMAND, 1);
    $display("INFO set-up done at %0.1f us", $realtime / 1000.0);

    // one frame ahead of the window
    window_start = $realtime + FRAME_PERIOD + 2 * TRIGGER_LEAD;
    run_frame(window_start - FRAME_PERIOD);

    dump_start = window_start - TRIGGER_LEAD;
    for (int frame = 0; frame < frames; frame++) run_frame(window_start + frame * FRAME_PERIOD);
    window_end = window_start - TRIGGER_LEAD + frames * FRAME_PERIOD;
    #(window_end - $realtime);
    $display("INFO window to %0.3f ns, %0d events", $realtime, events);
    if (errors == 0) $display("POWER RUN PASS");
    else $display("POWER RUN FAIL: %0d errors", errors);
    $finish;
  end
endmodule
