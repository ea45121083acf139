module row_window
  import cpr_pkg::*;
#(
  parameter int unsigned LANES = 8
) (
  input  logic clk,
  input  logic scan_en,

  // calibrated beats
  input  logic                            calibrated_valid,
  input  logic                            calibrated_half,
  input  logic [1:0]                      calibrated_kind,
  input  logic [6:0]                      calibrated_row,
  input  logic [2:0]                      calibrated_beat,
  input  logic [LANES-1:0][ENERGY_W-1:0]  calibrated_energy,
  input  logic [LANES-1:0]                calibrated_high_gain,

  // pixels decided in this cycle
  output logic                                     decision_valid,
  output logic [5:0]                               decision_row,
  output logic [5:0]                               decision_column,
  output logic [LANES-1:0][2:0][2:0][ENERGY_W-1:0] window_energy,
  output logic [LANES-1:0][2:0][2:0]               window_high_gain
);

  localparam bit SPLIT = LANES < PIXELS_PER_BEAT;
  localparam int unsigned PIXEL_W = ENERGY_W + 1;
  localparam int unsigned TOP = 2 * BEATS_PER_ROW + 1;
  localparam int unsigned MIDDLE = BEATS_PER_ROW + 1;
  localparam int unsigned BOTTOM = 1;
  localparam int unsigned SPAN = PIXELS_PER_BEAT + 2;
  localparam logic [PIXEL_W-1:0] OUTSIDE = {1'b1, {ENERGY_W{1'b0}}};

  typedef logic [PIXELS_PER_BEAT-1:0][PIXEL_W-1:0] beat_t;

  logic                          beat_kind;
  logic                          shift;
  logic [LANES-1:0][PIXEL_W-1:0] incoming;
  beat_t                         head;
  logic [PIXEL_W-1:0]            head_first;
  beat_t                         stored [1:TOP];
  logic [PIXEL_W-1:0]            stored_oldest;

  logic [6:0] decided_row;
  logic [2:0] decided_beat;
  logic       mask_top;
  logic       mask_left;
  logic       mask_right;

  logic [2:0][SPAN-1:0][PIXEL_W-1:0] rows;
  logic [2:0][SPAN-1:0][PIXEL_W-1:0] masked;

  assign beat_kind = (calibrated_kind == COMMAND_PIXEL) | (calibrated_kind == COMMAND_FLUSH);

  for (genvar j = 0; j < LANES; j++) begin : g_incoming
    assign incoming[j] = {calibrated_high_gain[j], calibrated_energy[j]};
  end

  // full beat at the head of the window
  if (SPLIT) begin : g_halves
    logic [LANES-1:0][PIXEL_W-1:0] head_low;

    gated_register #(
      .WIDTH (LANES * PIXEL_W)
    ) u_head_low (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (calibrated_valid & beat_kind & ~calibrated_half),
      .data_in  (incoming),
      .data_out (head_low)
    );

    assign head = {incoming, head_low};
    assign head_first = calibrated_half ? head_low[0] : incoming[0];
    assign shift = calibrated_valid & beat_kind & calibrated_half;
  end else begin : g_whole
    assign head = incoming;
    assign head_first = incoming[0];
    assign shift = calibrated_valid & beat_kind;
  end

  // two rows and one beat of history, shifted once a beat
  for (genvar p = 1; p <= TOP; p++) begin : g_position
    beat_t shift_in;

    if (p == 1) begin : g_head
      assign shift_in = head;
    end else begin : g_stored
      assign shift_in = stored[p - 1];
    end

    gated_register #(
      .WIDTH ($bits(beat_t))
    ) u_position (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (shift),
      .data_in  (shift_in),
      .data_out (stored[p])
    );
  end

  gated_register #(
    .WIDTH (PIXEL_W)
  ) u_oldest (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (shift),
    .data_in  (stored[TOP][PIXELS_PER_BEAT-1]),
    .data_out (stored_oldest)
  );

  // position of the decided beat, one beat and one row behind the arriving one; an abort needs no action here,
  // because after a restart at row 0 every stored pixel that a decision still reads lies in row -1 or column -1
  always_comb begin
    if (calibrated_beat != 3'd0) begin
      decided_row = calibrated_row - 7'd1;
      decided_beat = calibrated_beat - 3'd1;
    end else begin
      decided_row = calibrated_row - 7'd2;
      decided_beat = 3'd7;
    end
  end

  assign decision_valid = calibrated_valid & beat_kind & (decided_row < 7'(ROWS));
  assign decision_row = decided_row[5:0];
  assign decision_column = {decided_beat, 3'b000} | ((SPLIT & calibrated_half) ? 6'(LANES) : 6'd0);

  // rows r-1, r and r+1 of the decided beat, with one column on each side
  always_comb begin
    rows[0][0] = stored_oldest;
    rows[1][0] = stored[MIDDLE + 1][PIXELS_PER_BEAT-1];
    rows[2][0] = stored[BOTTOM + 1][PIXELS_PER_BEAT-1];
    for (int i = 0; i < PIXELS_PER_BEAT; i++) begin
      rows[0][i+1] = stored[TOP][i];
      rows[1][i+1] = stored[MIDDLE][i];
      rows[2][i+1] = stored[BOTTOM][i];
    end
    rows[0][SPAN-1] = stored[TOP - 1][0];
    rows[1][SPAN-1] = stored[MIDDLE - 1][0];
    rows[2][SPAN-1] = head_first;
  end

  // pixels outside the tile; row 64 needs no mask because flush beats arrive as zero energy in high gain
  assign mask_top = decided_row == 7'd0;
  assign mask_left = decided_beat == 3'd0;
  assign mask_right = decided_beat == 3'(BEATS_PER_ROW - 1);

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int e = 0; e < SPAN; e++) begin
        if ((r == 0 && mask_top) || (e == 0 && mask_left) || (e == SPAN - 1 && mask_right)) begin
          masked[r][e] = OUTSIDE;
        end else begin
          masked[r][e] = rows[r][e];
        end
      end
    end
  end

  // 3 x 3 block of each lane
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    for (genvar r = 0; r < 3; r++) begin : g_row
      for (genvar c = 0; c < 3; c++) begin : g_column
        logic [PIXEL_W-1:0] pixel;

        if (SPLIT) begin : g_halves
          assign pixel = calibrated_half ? masked[r][j + c + LANES] : masked[r][j + c];
        end else begin : g_whole
          assign pixel = masked[r][j + c];
        end

        assign window_energy[j][r][c] = pixel[ENERGY_W-1:0];
        assign window_high_gain[j][r][c] = pixel[ENERGY_W];
      end
    end
  end

endmodule
