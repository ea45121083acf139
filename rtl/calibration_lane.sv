module calibration_lane (
  input  logic        product_clock,
  input  logic        calibrated_clock,
  input  logic [13:0] sample,
  input  logic [15:0] pedestal,
  input  logic [15:0] gain,
  input  logic        high_gain_in,
  input  logic        zero,
  output logic [15:0] energy,
  output logic        high_gain
);

  // data path only, so no register here takes a reset; each stage's clock is gated by the caller

  logic signed [16:0] difference;
  logic signed [25:0] low_product;
  logic signed [25:0] high_product;
  logic [25:7]        low_product_q;
  logic signed [25:0] high_product_q;
  logic               high_gain_q;
  logic               zero_q;
  logic signed [17:0] low_scaled;
  logic signed [1:0]  round_up;
  logic signed [26:0] rounded;
  logic [15:0]        clamped;

  // offset and two half products
  assign difference = $signed({3'b000, sample}) - $signed({1'b0, pedestal});
  assign low_product = difference * $signed({1'b0, gain[7:0]});
  assign high_product = difference * $signed({1'b0, gain[15:8]});

  // bits 6:0 of the low product cannot change the rounded energy, so they are not kept
  always_ff @(posedge product_clock) begin
    low_product_q <= low_product[25:7];
    high_product_q <= high_product;
    high_gain_q <= high_gain_in | zero;
    zero_q <= zero;
  end

  // adding 128 before the floor division carries into bit 8 exactly when bit 7 is set
  assign low_scaled = low_product_q[25:8];
  assign round_up = $signed({1'b0, low_product_q[7]});
  assign rounded = 27'(high_product_q) + 27'(low_scaled) + 27'(round_up);

  // clamp to 0 .. 65535
  always_comb begin
    if (rounded[26]) begin
      clamped = '0;
    end else if (|rounded[25:16]) begin
      clamped = '1;
    end else begin
      clamped = rounded[15:0];
    end
  end

  always_ff @(posedge calibrated_clock) begin
    energy <= zero_q ? '0 : clamped;
    high_gain <= high_gain_q;
  end

endmodule
