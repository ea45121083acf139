module trigger_edge (
  input  logic clk_free,
  input  logic rst_n,
  input  logic trigger,
  output logic trigger_pulse
);

  logic trigger_sample;
  logic trigger_previous;

  // the edge is found ahead of the root gate, so a trigger that rises while
  // the core clock is stopped is gone before the clock returns; the samples
  // reset to 1 so that a trigger held through a reset is not seen either
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      trigger_sample <= 1'b1;
      trigger_previous <= 1'b1;
      trigger_pulse <= 1'b0;
    end else begin
      trigger_sample <= trigger;
      trigger_previous <= trigger_sample;
      trigger_pulse <= trigger_sample & ~trigger_previous;
    end
  end

endmodule
