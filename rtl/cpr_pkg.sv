package cpr_pkg;

  // frame geometry
  localparam int unsigned PIXELS_PER_BEAT = 8;
  localparam int unsigned BEATS_PER_ROW = 8;
  localparam int unsigned ROWS = 64;
  localparam int unsigned COLUMNS = 64;
  localparam int unsigned BEATS_PER_FRAME = 512;

  // pixel and cluster widths
  localparam int unsigned SAMPLE_W = 14;
  localparam int unsigned ENERGY_W = 16;
  localparam int unsigned SUM3_W = 20;
  localparam int unsigned SUM2_W = 18;
  localparam int unsigned BIN_W = 8;
  localparam int unsigned REGION_W = 4;
  localparam int unsigned BANK_ADDR_W = 9;
  localparam int unsigned COUNT_W = 32;
  localparam int unsigned FRAME_W = 16;
  localparam int unsigned GAIN_FRACTION = 8;

  // settings widths
  localparam int unsigned THRESHOLD_W = 16;
  localparam int unsigned PILEUP_W = 16;
  localparam int unsigned OFFSET_W = 20;
  localparam int unsigned SHIFT_W = 4;

  // output word types, bits 63:62
  localparam logic [1:0] WORD_EVENT = 2'b01;
  localparam logic [1:0] WORD_READOUT = 2'b10;

  // readout word kinds, bits 61:60
  localparam logic [1:0] READOUT_HEADER = 2'b00;
  localparam logic [1:0] READOUT_BIN = 2'b01;
  localparam logic [1:0] READOUT_TRAILER = 2'b10;

  // settings that a commit transfers together
  typedef struct packed {
    logic [THRESHOLD_W-1:0] seed_threshold;
    logic [PILEUP_W-1:0] pileup_limit;
    logic [OFFSET_W-1:0] bin_offset;
    logic [SHIFT_W-1:0] bin_shift;
  } settings_t;

  // one accepted cluster, as it leaves the cluster queue
  typedef struct packed {
    logic [FRAME_W-1:0] frame;
    logic [5:0] row;
    logic [5:0] column;
    logic [SUM3_W-1:0] sum3;
    logic [SUM2_W-1:0] sum2;
    logic [1:0] quadrant;
    logic [REGION_W-1:0] region;
    logic [BIN_W-1:0] bin;
  } cluster_t;

  // beat command kinds
  localparam logic [1:0] COMMAND_PIXEL = 2'd0;
  localparam logic [1:0] COMMAND_FLUSH = 2'd1;
  localparam logic [1:0] COMMAND_MARKER = 2'd2;
  localparam logic [1:0] COMMAND_ABORT = 2'd3;

  // one command from frame_control into the cluster pipeline
  typedef struct packed {
    logic [1:0] kind;
    logic [6:0] row;
    logic [2:0] beat;
    logic [FRAME_W-1:0] frame;
    settings_t settings;
    logic [127:0] pixels;
  } beat_command_t;

endpackage
