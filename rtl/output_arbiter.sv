module output_arbiter (
  input  logic        clk,
  input  logic        rst_n,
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

  // events first, but a waiting readout word goes after three events
  assign send_readout = readout_held & (~event_held | (event_run == EVENT_RUN_MAX));
  assign event_leaves = fifo_ready & event_held & ~send_readout;
  assign readout_leaves = fifo_ready & send_readout;

  assign fifo_valid = event_held | readout_held;
  assign fifo_word = send_readout ? readout_slot : event_slot;

  // each input has a slot of its own, so ready comes from registers only
  assign event_ready = ~event_held | event_leaves;
  assign readout_ready = ~readout_held | readout_leaves;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held <= 1'b0;
      event_slot <= '0;
    end else if (event_ready) begin
      event_held <= event_valid;
      if (event_valid) begin
        event_slot <= event_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_held <= 1'b0;
      readout_slot <= '0;
    end else if (readout_ready) begin
      readout_held <= readout_valid;
      if (readout_valid) begin
        readout_slot <= readout_word;
      end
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
