module calibration
  import cpr_pkg::*;
#(
  parameter int unsigned LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic memory_hold,

  // accepted commands
  input  logic          command_accept,
  input  beat_command_t command,

  // mailbox
  input  logic        mailbox_valid,
  input  logic        mailbox_write,
  input  logic [11:0] mailbox_pixel,
  input  logic [31:0] mailbox_write_data,
  output logic        mailbox_done,
  output logic [31:0] mailbox_read_data,
  output logic        mailbox_block,

  // calibrated beats
  output logic                            calibrated_valid,
  output logic                            calibrated_half,
  output logic                            calibrated_last,
  output logic [1:0]                      calibrated_kind,
  output logic [6:0]                      calibrated_row,
  output logic [2:0]                      calibrated_beat,
  output logic [FRAME_W-1:0]              calibrated_frame,
  output settings_t                       calibrated_settings,
  output logic [LANES-1:0][ENERGY_W-1:0]  calibrated_energy,
  output logic [LANES-1:0]                calibrated_high_gain
);

  localparam int unsigned MACROS = 4;
  localparam bit SPLIT = LANES < PIXELS_PER_BEAT;

  logic command_pixel;
  logic mailbox_start;
  logic front_busy;
  logic memory_load;

  // stage clocks
  logic request_clock;
  logic memory_clock;
  logic reading_clock;
  logic product_clock;
  logic calibrated_clock;
  logic mailbox_clock;

  // request stage, which also drives the macro pins
  logic                                        request_valid;
  logic [1:0]                                  request_kind;
  logic [6:0]                                  request_row;
  logic [2:0]                                  request_beat;
  logic [FRAME_W-1:0]                          request_frame;
  settings_t                                   request_settings;
  logic [PIXELS_PER_BEAT-1:0][SAMPLE_W-1:0]    request_sample;
  logic [PIXELS_PER_BEAT-1:0]                  request_high_gain;

  logic [MACROS-1:0]        memory_enable;
  logic [MACROS-1:0]        memory_write;
  logic [MACROS-1:0][8:0]   memory_address;
  logic [31:0]              memory_write_data;
  logic                     memory_mask_low;
  logic                     memory_mask_high;
  logic [MACROS-1:0][63:0]  memory_read_data;

  // reading stage, while the macros read
  logic                                        reading_valid;
  logic [1:0]                                  reading_kind;
  logic [6:0]                                  reading_row;
  logic [2:0]                                  reading_beat;
  logic [FRAME_W-1:0]                          reading_frame;
  settings_t                                   reading_settings;
  logic [PIXELS_PER_BEAT-1:0][SAMPLE_W-1:0]    reading_sample;
  logic [PIXELS_PER_BEAT-1:0]                  reading_high_gain;
  logic [MACROS-1:0]                           read_sampled;

  // captured stage, read data in the flip-flops at the macro pins
  logic                                        captured_valid;
  logic                                        captured_repeat;
  logic                                        captured_beat_kind;
  logic [1:0]                                  captured_kind;
  logic [6:0]                                  captured_row;
  logic [2:0]                                  captured_beat;
  logic [FRAME_W-1:0]                          captured_frame;
  settings_t                                   captured_settings;
  logic [PIXELS_PER_BEAT-1:0][SAMPLE_W-1:0]    captured_sample;
  logic [PIXELS_PER_BEAT-1:0]                  captured_high_gain;
  logic [MACROS-1:0][63:0]                     read_word;
  logic [PIXELS_PER_BEAT-1:0][31:0]            pixel_word;
  logic                                        captured_clock;

  // lane feed
  logic feed_valid;
  logic feed_half;
  logic feed_last;
  logic feed_zero;

  // product stage
  logic               product_valid;
  logic               product_half;
  logic               product_last;
  logic [1:0]         product_kind;
  logic [6:0]         product_row;
  logic [2:0]         product_beat;
  logic [FRAME_W-1:0] product_frame;
  settings_t          product_settings;

  // mailbox sequence
  logic       mailbox_busy;
  logic       mailbox_issued;
  logic       mailbox_sampled;
  logic       mailbox_captured;
  logic       mailbox_reading;
  logic [2:0] mailbox_select;
  logic [63:0] mailbox_word;

  // a mailbox access waits until no pixel read is in flight, because the second half of a beat at four lanes
  // still reads the flip-flops at the macro pins
  assign command_pixel = command.kind == COMMAND_PIXEL;
  assign front_busy = request_valid | reading_valid | captured_valid | captured_repeat;
  assign mailbox_start = mailbox_valid & ~mailbox_busy & ~mailbox_done & ~front_busy & ~command_accept;
  assign mailbox_block = mailbox_valid | mailbox_busy;

  // macro enables, held at 0 while a core reset is coming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      read_sampled <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        memory_enable[m] <= ~memory_hold & ((command_accept & command_pixel) | (mailbox_start & (mailbox_pixel[2:1] == 2'(m))));
        read_sampled[m] <= memory_enable[m] & ~memory_write[m];
      end
    end
  end

  // address, data and write strobe hold between accesses, so the strobe can stay high after a mailbox write;
  // that is harmless because the macro and read_sampled both qualify it with the enable
  assign memory_load = command_accept | mailbox_start;

  clock_gate u_memory_gate (
    .clk_in      (clk),
    .enable      (memory_load),
    .test_enable (scan_en),
    .clk_out     (memory_clock)
  );

  always_ff @(posedge memory_clock) begin
    for (int m = 0; m < MACROS; m++) begin
      memory_write[m] <= mailbox_start & mailbox_write;
      memory_address[m] <= mailbox_start ? mailbox_pixel[11:3] : {command.row[5:0], command.beat};
    end
    memory_write_data <= mailbox_write_data;
    memory_mask_low <= ~mailbox_pixel[0];
    memory_mask_high <= mailbox_pixel[0];
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    cal_mem u_memory (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (memory_enable[m]),
      .write      (memory_write[m]),
      .address    (memory_address[m]),
      .write_data ({memory_write_data, memory_write_data}),
      .write_mask ({{32{memory_mask_high}}, {32{memory_mask_low}}}),
      .read_data  (memory_read_data[m])
    );

    // read data goes straight into these flip-flops, so they load through a clock gate
    gated_register #(
      .WIDTH (64)
    ) u_read_word (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (read_sampled[m]),
      .data_in  (memory_read_data[m]),
      .data_out (read_word[m])
    );
  end

  // stage control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_kind <= COMMAND_PIXEL;
      reading_valid <= 1'b0;
      reading_kind <= COMMAND_PIXEL;
      captured_valid <= 1'b0;
      captured_repeat <= 1'b0;
    end else begin
      request_valid <= command_accept;
      request_kind <= command.kind;
      reading_valid <= request_valid;
      reading_kind <= request_kind;
      captured_valid <= reading_valid;
      captured_repeat <= SPLIT & captured_valid & captured_beat_kind;
    end
  end

  // request and reading payload
  clock_gate u_request_gate (
    .clk_in      (clk),
    .enable      (command_accept),
    .test_enable (scan_en),
    .clk_out     (request_clock)
  );

  clock_gate u_reading_gate (
    .clk_in      (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .clk_out     (reading_clock)
  );

  always_ff @(posedge request_clock) begin
    request_row <= command.row;
    request_beat <= command.beat;
    request_frame <= command.frame;
    request_settings <= command.settings;
    for (int p = 0; p < PIXELS_PER_BEAT; p++) begin
      request_sample[p] <= command.pixels[16*p +: SAMPLE_W];
      request_high_gain[p] <= command.pixels[16*p+14 +: 2] == 2'b00;
    end
  end

  always_ff @(posedge reading_clock) begin
    reading_row <= request_row;
    reading_beat <= request_beat;
    reading_frame <= request_frame;
    reading_settings <= request_settings;
    reading_sample <= request_sample;
    reading_high_gain <= request_high_gain;
  end

  // captured payload holds for both halves of a beat
  clock_gate u_captured_gate (
    .clk_in      (clk),
    .enable      (reading_valid),
    .test_enable (scan_en),
    .clk_out     (captured_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_kind <= COMMAND_PIXEL;
    end else if (reading_valid) begin
      captured_kind <= reading_kind;
    end
  end

  always_ff @(posedge captured_clock) begin
    captured_row <= reading_row;
    captured_beat <= reading_beat;
    captured_frame <= reading_frame;
    captured_settings <= reading_settings;
    captured_sample <= reading_sample;
    captured_high_gain <= reading_high_gain;
  end

  assign captured_beat_kind = (captured_kind == COMMAND_PIXEL) | (captured_kind == COMMAND_FLUSH);

  // lane feed, two halves when lanes are fewer than pixels
  assign feed_valid = captured_valid | captured_repeat;
  assign feed_half = captured_repeat;
  assign feed_last = ~SPLIT | captured_repeat | ~captured_beat_kind;
  assign feed_zero = captured_kind == COMMAND_FLUSH;

  // product and calibrated stages, lanes included
  clock_gate u_product_gate (
    .clk_in      (clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .clk_out     (product_clock)
  );

  clock_gate u_calibrated_gate (
    .clk_in      (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .clk_out     (calibrated_clock)
  );

  for (genvar p = 0; p < PIXELS_PER_BEAT; p++) begin : g_pixel_word
    assign pixel_word[p] = read_word[p / 2][32 * (p % 2) +: 32];
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [SAMPLE_W-1:0] sample;
    logic [31:0]         word;
    logic                high_gain;

    if (SPLIT) begin : g_halves
      assign sample = feed_half ? captured_sample[j + LANES] : captured_sample[j];
      assign word = feed_half ? pixel_word[j + LANES] : pixel_word[j];
      assign high_gain = feed_half ? captured_high_gain[j + LANES] : captured_high_gain[j];
    end else begin : g_whole
      assign sample = captured_sample[j];
      assign word = pixel_word[j];
      assign high_gain = captured_high_gain[j];
    end

    calibration_lane u_lane (
      .product_clock    (product_clock),
      .calibrated_clock (calibrated_clock),
      .sample           (sample),
      .pedestal         (word[15:0]),
      .gain             (word[31:16]),
      .high_gain_in     (high_gain),
      .zero             (feed_zero),
      .energy           (calibrated_energy[j]),
      .high_gain        (calibrated_high_gain[j])
    );
  end

  // tokens alongside the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_half <= 1'b0;
      product_last <= 1'b0;
      product_kind <= COMMAND_PIXEL;
      calibrated_valid <= 1'b0;
      calibrated_half <= 1'b0;
      calibrated_last <= 1'b0;
      calibrated_kind <= COMMAND_PIXEL;
    end else begin
      product_valid <= feed_valid;
      product_half <= feed_half;
      product_last <= feed_last;
      product_kind <= captured_kind;
      calibrated_valid <= product_valid;
      calibrated_half <= product_half;
      calibrated_last <= product_last;
      calibrated_kind <= product_kind;
    end
  end

  always_ff @(posedge product_clock) begin
    product_row <= captured_row;
    product_beat <= captured_beat;
    product_frame <= captured_frame;
    product_settings <= captured_settings;
  end

  always_ff @(posedge calibrated_clock) begin
    calibrated_row <= product_row;
    calibrated_beat <= product_beat;
    calibrated_frame <= product_frame;
    calibrated_settings <= product_settings;
  end

  // mailbox sequence: issue, macro access, pin capture for a read, done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mailbox_busy <= 1'b0;
      mailbox_issued <= 1'b0;
      mailbox_sampled <= 1'b0;
      mailbox_captured <= 1'b0;
      mailbox_reading <= 1'b0;
      mailbox_select <= '0;
      mailbox_done <= 1'b0;
    end else begin
      mailbox_issued <= mailbox_start;
      mailbox_sampled <= mailbox_issued & mailbox_reading;
      mailbox_captured <= mailbox_sampled;
      mailbox_done <= (mailbox_issued & ~mailbox_reading) | mailbox_captured;
      if (mailbox_start) begin
        mailbox_busy <= 1'b1;
        mailbox_reading <= ~mailbox_write;
        mailbox_select <= mailbox_pixel[2:0];
      end else if ((mailbox_issued & ~mailbox_reading) | mailbox_captured) begin
        mailbox_busy <= 1'b0;
      end
    end
  end

  clock_gate u_mailbox_gate (
    .clk_in      (clk),
    .enable      (mailbox_captured),
    .test_enable (scan_en),
    .clk_out     (mailbox_clock)
  );

  always_ff @(posedge mailbox_clock or negedge rst_n) begin
    if (!rst_n) begin
      mailbox_read_data <= '0;
    end else begin
      mailbox_read_data <= mailbox_select[0] ? mailbox_word[63:32] : mailbox_word[31:0];
    end
  end

  assign mailbox_word = read_word[mailbox_select[2:1]];

endmodule
