module cluster_pipeline #(
  parameter int unsigned LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic memory_hold,

  // beat commands
  input  logic                   command_valid,
  output logic                   command_ready,
  input  cpr_pkg::beat_command_t command,

  // calibration mailbox
  input  logic        mailbox_valid,
  input  logic        mailbox_write,
  input  logic [11:0] mailbox_pixel,
  input  logic [31:0] mailbox_write_data,
  output logic        mailbox_done,
  output logic [31:0] mailbox_read_data,

  // cluster records
  output logic              cluster_valid,
  input  logic              cluster_ready,
  output cpr_pkg::cluster_t cluster,
  output logic              marker_passed,
  output logic [2:0]        accepted_count,
  output logic [2:0]        rejected_count
);

  import cpr_pkg::*;

  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("cluster_pipeline: LANES must be 4 or 8");
  end

  localparam bit SPLIT = LANES < PIXELS_PER_BEAT;
  localparam int unsigned QUEUE_ENTRIES = 32;
  localparam int unsigned CLUSTERS_PER_COMMAND = 4;
  localparam int unsigned USED_W = $clog2(QUEUE_ENTRIES) + 1;
  localparam int unsigned FLIGHT_W = $clog2(QUEUE_ENTRIES / CLUSTERS_PER_COMMAND) + 1;
  localparam int unsigned CREDIT_W = USED_W + 1;

  // credit
  logic                command_accept;
  logic                mailbox_block;
  logic                accepted_before;
  logic [FLIGHT_W-1:0] in_flight;
  logic                retire;
  logic [USED_W-1:0]   queue_used;
  logic [2:0]          summed_held;
  logic [2:0]          judged_held;
  logic [3:0]          reserved;
  logic                credit;

  // calibrated beats
  logic                            calibrated_valid;
  logic                            calibrated_half;
  logic                            calibrated_last;
  logic [1:0]                      calibrated_kind;
  logic [6:0]                      calibrated_row;
  logic [2:0]                      calibrated_beat;
  logic [FRAME_W-1:0]              calibrated_frame;
  settings_t                       calibrated_settings;
  logic [LANES-1:0][ENERGY_W-1:0]  calibrated_energy;
  logic [LANES-1:0]                calibrated_high_gain;

  // decisions
  logic                                     decision_valid;
  logic [5:0]                               decision_row;
  logic [5:0]                               decision_column;
  logic [LANES-1:0][2:0][2:0][ENERGY_W-1:0] window_energy;
  logic [LANES-1:0][2:0][2:0]               window_high_gain;

  // token after the sums
  logic               summed_valid;
  logic               summed_last;
  logic               summed_marker;
  logic               summed_decide;
  logic [5:0]         summed_row;
  logic [5:0]         summed_column;
  logic [FRAME_W-1:0] summed_frame;
  logic [PILEUP_W-1:0] summed_pileup_limit;
  logic [OFFSET_W-1:0] summed_bin_offset;
  logic [SHIFT_W-1:0]  summed_bin_shift;

  // token after acceptance
  logic               judged_valid;
  logic               judged_marker;
  logic               judged_decide;
  logic [5:0]         judged_row;
  logic [5:0]         judged_column;
  logic [FRAME_W-1:0] judged_frame;

  logic summed_clock;
  logic judged_clock;

  logic [LANES-1:0]              lane_seeded;
  logic [LANES-1:0]              lane_accepted;
  logic [LANES-1:0]              lane_rejected;
  logic [LANES-1:0][SUM3_W-1:0]  lane_sum3;
  logic [LANES-1:0][SUM2_W-1:0]  lane_sum2;
  logic [LANES-1:0][1:0]         lane_quadrant;
  logic [LANES-1:0][BIN_W-1:0]   lane_bin;
  logic [LANES-1:0]              queue_accepted;
  logic [LANES-1:0]              counted_rejected;

  // a command needs room for four clusters of its own and of each one still in flight; once its seeds are
  // counted it leaves the flight and holds only that many entries, so that full rate needs no empty queue
  assign credit = CREDIT_W'(CLUSTERS_PER_COMMAND * in_flight) + CREDIT_W'(queue_used) + CREDIT_W'(reserved)
                <= CREDIT_W'(QUEUE_ENTRIES - CLUSTERS_PER_COMMAND);
  assign command_ready = credit & ~mailbox_block & ~(SPLIT & accepted_before);
  assign command_accept = command_valid & command_ready;
  assign retire = calibrated_valid & calibrated_last;

  // entries held by seeds and markers between the seed test and the queue; the first half of a beat at four
  // lanes is still covered by its command in flight, so its seeds count only from the next stage on
  always_comb begin
    summed_held = '0;
    if (summed_marker) begin
      summed_held = 3'd1;
    end else if (summed_decide) begin
      for (int j = 0; j < LANES; j++) begin
        summed_held = summed_held + 3'(lane_seeded[j]);
      end
    end
  end

  assign reserved = (summed_last ? 4'(summed_held) : 4'd0) + 4'(judged_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      accepted_before <= 1'b0;
    end else begin
      in_flight <= in_flight + FLIGHT_W'(command_accept) - FLIGHT_W'(retire);
      accepted_before <= command_accept;
    end
  end

  calibration #(
    .LANES (LANES)
  ) u_calibration (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .memory_hold          (memory_hold),
    .command_accept       (command_accept),
    .command              (command),
    .mailbox_valid        (mailbox_valid),
    .mailbox_write        (mailbox_write),
    .mailbox_pixel        (mailbox_pixel),
    .mailbox_write_data   (mailbox_write_data),
    .mailbox_done         (mailbox_done),
    .mailbox_read_data    (mailbox_read_data),
    .mailbox_block        (mailbox_block),
    .calibrated_valid     (calibrated_valid),
    .calibrated_half      (calibrated_half),
    .calibrated_last      (calibrated_last),
    .calibrated_kind      (calibrated_kind),
    .calibrated_row       (calibrated_row),
    .calibrated_beat      (calibrated_beat),
    .calibrated_frame     (calibrated_frame),
    .calibrated_settings  (calibrated_settings),
    .calibrated_energy    (calibrated_energy),
    .calibrated_high_gain (calibrated_high_gain)
  );

  row_window #(
    .LANES (LANES)
  ) u_row_window (
    .clk                  (clk),
    .scan_en              (scan_en),
    .calibrated_valid     (calibrated_valid),
    .calibrated_half      (calibrated_half),
    .calibrated_kind      (calibrated_kind),
    .calibrated_row       (calibrated_row),
    .calibrated_beat      (calibrated_beat),
    .calibrated_energy    (calibrated_energy),
    .calibrated_high_gain (calibrated_high_gain),
    .decision_valid       (decision_valid),
    .decision_row         (decision_row),
    .decision_column      (decision_column),
    .window_energy        (window_energy),
    .window_high_gain     (window_high_gain)
  );

  // tokens beside the cluster lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summed_valid <= 1'b0;
      summed_last <= 1'b0;
      summed_marker <= 1'b0;
      summed_decide <= 1'b0;
      judged_valid <= 1'b0;
      judged_marker <= 1'b0;
      judged_decide <= 1'b0;
      judged_held <= '0;
    end else begin
      summed_valid <= calibrated_valid;
      summed_last <= calibrated_valid & calibrated_last;
      summed_marker <= calibrated_valid & (calibrated_kind == COMMAND_MARKER);
      summed_decide <= decision_valid;
      judged_valid <= summed_valid;
      judged_marker <= summed_marker;
      judged_decide <= summed_decide;
      judged_held <= summed_held;
    end
  end

  // token payload and lane stages, on the valid of each stage's input
  clock_gate u_summed_gate (
    .clk_in      (clk),
    .enable      (calibrated_valid),
    .test_enable (scan_en),
    .clk_out     (summed_clock)
  );

  clock_gate u_judged_gate (
    .clk_in      (clk),
    .enable      (summed_valid),
    .test_enable (scan_en),
    .clk_out     (judged_clock)
  );

  always_ff @(posedge summed_clock) begin
    summed_row <= decision_row;
    summed_column <= decision_column;
    summed_frame <= calibrated_frame;
    summed_pileup_limit <= calibrated_settings.pileup_limit;
    summed_bin_offset <= calibrated_settings.bin_offset;
    summed_bin_shift <= calibrated_settings.bin_shift;
  end

  always_ff @(posedge judged_clock) begin
    judged_row <= summed_row;
    judged_column <= summed_column;
    judged_frame <= summed_frame;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    cluster_lane u_lane (
      .summed_clock   (summed_clock),
      .judged_clock   (judged_clock),
      .energy         (window_energy[j]),
      .high_gain      (window_high_gain[j]),
      .seed_threshold (calibrated_settings.seed_threshold),
      .pileup_limit   (summed_pileup_limit),
      .bin_offset     (summed_bin_offset),
      .bin_shift      (summed_bin_shift),
      .seeded         (lane_seeded[j]),
      .accepted       (lane_accepted[j]),
      .rejected       (lane_rejected[j]),
      .sum3           (lane_sum3[j]),
      .sum2           (lane_sum2[j]),
      .quadrant       (lane_quadrant[j]),
      .bin            (lane_bin[j])
    );
  end

  assign queue_accepted = judged_decide ? lane_accepted : '0;
  assign counted_rejected = judged_decide ? lane_rejected : '0;

  cluster_queue #(
    .LANES   (LANES),
    .ENTRIES (QUEUE_ENTRIES)
  ) u_cluster_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .item_valid    (judged_valid & (judged_decide | judged_marker)),
    .item_marker   (judged_marker),
    .item_accepted (queue_accepted),
    .item_frame    (judged_frame),
    .item_row      (judged_row),
    .item_column   (judged_column),
    .item_sum3     (lane_sum3),
    .item_sum2     (lane_sum2),
    .item_quadrant (lane_quadrant),
    .item_bin      (lane_bin),
    .used          (queue_used),
    .cluster_valid (cluster_valid),
    .cluster_ready (cluster_ready),
    .cluster       (cluster),
    .marker_passed (marker_passed)
  );

  // seeds counted as they enter the queue
  always_comb begin
    accepted_count = '0;
    rejected_count = '0;
    for (int j = 0; j < LANES; j++) begin
      accepted_count = accepted_count + 3'(queue_accepted[j]);
      rejected_count = rejected_count + 3'(counted_rejected[j]);
    end
  end

endmodule
