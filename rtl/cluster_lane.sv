module cluster_lane
  import cpr_pkg::*;
(
  input  logic summed_clock,
  input  logic judged_clock,

  // first stage, from the window
  input  logic [2:0][2:0][ENERGY_W-1:0] energy,
  input  logic [2:0][2:0]               high_gain,
  input  logic [THRESHOLD_W-1:0]        seed_threshold,

  // second stage, settings of the same decision one cycle later
  input  logic [PILEUP_W-1:0] pileup_limit,
  input  logic [OFFSET_W-1:0] bin_offset,
  input  logic [SHIFT_W-1:0]  bin_shift,

  // seed flag of the first stage, for the credit
  output logic              seeded,

  // result of the second stage
  output logic              accepted,
  output logic              rejected,
  output logic [SUM3_W-1:0] sum3,
  output logic [SUM2_W-1:0] sum2,
  output logic [1:0]        quadrant,
  output logic [BIN_W-1:0]  bin
);

  // data path only, the caller qualifies the flags with its own valid and gates each stage's clock

  logic [ENERGY_W-1:0]    centre;
  logic                   seed;
  logic [SUM2_W-1:0]      quadrant_sum [4];
  logic [SUM3_W-1:0]      block_sum;

  logic                   high_gain_q;
  logic [SUM2_W-1:0]      quadrant_sum_q [4];
  logic [SUM3_W-1:0]      block_sum_q;

  logic                   upper_pick;
  logic                   lower_pick;
  logic [SUM2_W-1:0]      upper_best;
  logic [SUM2_W-1:0]      lower_best;
  logic                   lower_wins;
  logic [SUM2_W-1:0]      best_sum;
  logic [1:0]             best_quadrant;
  logic signed [SUM3_W:0] pileup_floor;
  logic                   shape_ok;
  logic signed [SUM3_W:0] binned_offset;
  logic [SUM3_W-1:0]      binned_shifted;
  logic [BIN_W-1:0]       bin_value;

  // local maximum over all eight neighbours, strictly above the threshold
  assign centre = energy[1][1];
  assign seed = (centre > seed_threshold)
              & (centre > energy[0][0])
              & (centre > energy[0][1])
              & (centre > energy[0][2])
              & (centre > energy[1][0])
              & (centre >= energy[1][2])
              & (centre >= energy[2][0])
              & (centre >= energy[2][1])
              & (centre >= energy[2][2]);

  // 2 x 2 and 3 x 3 sums
  assign quadrant_sum[0] = SUM2_W'(energy[0][0]) + SUM2_W'(energy[0][1]) + SUM2_W'(energy[1][0]) + SUM2_W'(energy[1][1]);
  assign quadrant_sum[1] = SUM2_W'(energy[0][1]) + SUM2_W'(energy[0][2]) + SUM2_W'(energy[1][1]) + SUM2_W'(energy[1][2]);
  assign quadrant_sum[2] = SUM2_W'(energy[1][0]) + SUM2_W'(energy[1][1]) + SUM2_W'(energy[2][0]) + SUM2_W'(energy[2][1]);
  assign quadrant_sum[3] = SUM2_W'(energy[1][1]) + SUM2_W'(energy[1][2]) + SUM2_W'(energy[2][1]) + SUM2_W'(energy[2][2]);
  assign block_sum = SUM3_W'(energy[0][0]) + SUM3_W'(energy[0][1]) + SUM3_W'(energy[0][2])
                   + SUM3_W'(energy[1][0]) + SUM3_W'(energy[1][1]) + SUM3_W'(energy[1][2])
                   + SUM3_W'(energy[2][0]) + SUM3_W'(energy[2][1]) + SUM3_W'(energy[2][2]);

  always_ff @(posedge summed_clock) begin
    seeded <= seed;
    high_gain_q <= &high_gain;
    quadrant_sum_q <= quadrant_sum;
    block_sum_q <= block_sum;
  end

  // best quadrant, a tie goes to the lower number
  assign upper_pick = quadrant_sum_q[1] > quadrant_sum_q[0];
  assign lower_pick = quadrant_sum_q[3] > quadrant_sum_q[2];
  assign upper_best = upper_pick ? quadrant_sum_q[1] : quadrant_sum_q[0];
  assign lower_best = lower_pick ? quadrant_sum_q[3] : quadrant_sum_q[2];
  assign lower_wins = lower_best > upper_best;
  assign best_sum = lower_wins ? lower_best : upper_best;
  assign best_quadrant = lower_wins ? {1'b1, lower_pick} : {1'b0, upper_pick};

  // sum3 - sum2 <= limit holds when any quadrant reaches sum3 - limit, which runs beside the maximum
  assign pileup_floor = $signed({1'b0, block_sum_q}) - $signed({5'd0, pileup_limit});

  always_comb begin
    shape_ok = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if ($signed({3'd0, quadrant_sum_q[q]}) >= pileup_floor) begin
        shape_ok = 1'b1;
      end
    end
  end

  // spectrum bin
  assign binned_offset = $signed({1'b0, block_sum_q}) - $signed({1'b0, bin_offset});
  assign binned_shifted = binned_offset[SUM3_W-1:0] >> bin_shift;

  always_comb begin
    if (binned_offset[SUM3_W]) begin
      bin_value = '0;
    end else if (|binned_shifted[SUM3_W-1:BIN_W]) begin
      bin_value = '1;
    end else begin
      bin_value = binned_shifted[BIN_W-1:0];
    end
  end

  always_ff @(posedge judged_clock) begin
    accepted <= seeded & high_gain_q & shape_ok;
    rejected <= seeded & ~(high_gain_q & shape_ok);
    sum3 <= block_sum_q;
    sum2 <= best_sum;
    quadrant <= best_quadrant;
    bin <= bin_value;
  end

endmodule
