module output_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_valid,
  output logic        event_ready,
  input  logic [63:0] event_word,
  input  logic        readout_valid,
  output logic        readout_ready,
  input  logic [63:0] readout_word,
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [63:0] fifo_word
);

  localparam logic [1:0] EVENT_RUN_MAX = 2'd3;

  logic event_held;
  logic [63:0] event_slot;
  logic readout_held;
  logic [63:0] readout_slot;
  logic [1:0] event_run;
  logic send_readout;
  logic event_leaves;
  logic readout_leaves;
  logic event_load;
  logic event_clock;
  logic readout_load;
  logic readout_clock;

  // events first, but a waiting readout word goes after three events
  assign send_readout = readout_held & (~event_held | (event_run == EVENT_RUN_MAX));
  assign event_leaves = fifo_ready & event_held & ~send_readout;
  assign readout_leaves = fifo_ready & send_readout;

  assign fifo_valid = event_held | readout_held;
  assign fifo_word = send_readout ? readout_slot : event_slot;

  // each input has a slot of its own, so ready comes from registers only
  assign event_ready = ~event_held | event_leaves;
  assign readout_ready = ~readout_held | readout_leaves;

  assign event_load = event_ready & event_valid;
  assign readout_load = readout_ready & readout_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held <= 1'b0;
      readout_held <= 1'b0;
    end else begin
      if (event_ready) begin
        event_held <= event_valid;
      end
      if (readout_ready) begin
        readout_held <= readout_valid;
      end
    end
  end

  // slots
  clock_gate u_event_gate (
    .clk_in      (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .clk_out     (event_clock)
  );

  always_ff @(posedge event_clock or negedge rst_n) begin
    if (!rst_n) begin
      event_slot <= '0;
    end else begin
      event_slot <= event_word;
    end
  end

  clock_gate u_readout_gate (
    .clk_in      (clk),
    .enable      (readout_load),
    .test_enable (scan_en),
    .clk_out     (readout_clock)
  );

  always_ff @(posedge readout_clock or negedge rst_n) begin
    if (!rst_n) begin
      readout_slot <= '0;
    end else begin
      readout_slot <= readout_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_run <= '0;
    end else if (readout_leaves) begin
      event_run <= '0;
    end else if (event_leaves & readout_held) begin
      event_run <= event_run + 2'd1;
    end
  end

endmodule
