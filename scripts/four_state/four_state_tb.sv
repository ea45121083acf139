`timescale 1ns/1ps

module four_state_tb;

  localparam logic [31:0] ID_VALUE = 32'h43505202;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] FRAME_COUNT = 12'h020;
  localparam logic [11:0] COMMIT_FRAME = 12'h024;
  localparam logic [11:0] READOUT_COUNT = 12'h034;
  localparam int STATUS_LINK_UP = 0;
  localparam int STATUS_CLEAR_DONE = 6;

  // clocks
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic out_clk = 1'b0;
  logic apb_clk = 1'b0;
  always #4.0 core_clk = ~core_clk;
  always #5.0 rx_clk = ~rx_clk;
  always #6.25 out_clk = ~out_clk;
  always #10.0 apb_clk = ~apb_clk;

  // every reset is asserted from the start and held for its minimum length
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic out_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  initial #(10 * 20.0) core_rst_n = 1'b1;
  initial #(20 * 10.0) rx_rst_n = 1'b1;
  initial #(16 * 12.5) out_rst_n = 1'b1;
  initial #(10 * 20.0) apb_rst_n = 1'b1;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         frame_trigger = 1'b0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          px_ready;
  wire  [63:0]  evt_data;
  wire          evt_valid;
  wire  [15:0]  scan_out;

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
    .px_data       (128'd0),
    .px_sof        (1'b0),
    .px_valid      (1'b0),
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

  // checks from the end of the longest minimum reset on, at each edge of the output's own clock
  bit armed = 1'b0;
  int unknowns = 0;
  int samples = 0;
  int words = 0;
  int reads = 0;
  bit trailer_seen = 1'b0;

  task automatic unknown(input string name, input logic [63:0] value);
    if (unknowns < 10) begin
      $display("FAIL unknown %s = %h at %t", name, value, $realtime);
    end
    unknowns++;
  endtask

  always @(posedge rx_clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(px_ready)) unknown("px_ready", px_ready);
    end
  end

  always @(posedge out_clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(evt_valid)) unknown("evt_valid", evt_valid);
      if (evt_valid === 1'b1) begin
        if ($isunknown(evt_data)) begin
          unknown("evt_data", evt_data);
        end else begin
          words++;
          $display("INFO word %016h at %t", evt_data, $realtime);
          if (evt_data[63:60] == 4'b1010) trailer_seen = 1'b1;
        end
      end
    end
  end

  always @(posedge apb_clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(apb_pready)) unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", apb_pslverr);
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        if ($isunknown(apb_prdata)) unknown("apb_prdata", apb_prdata);
        reads++;
      end
    end
  end

  // register access, driven between the edges
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 16);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (waited >= 16) begin
      $display("FAIL access to %h not completed", address);
      unknowns++;
    end
  endtask

  logic [31:0] value;
  logic error;
  int polls;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(10 * 20.0);
    armed = 1'b1;
    $display("INFO every reset held for its minimum length, checks armed at %t", $realtime);

    access(1'b0, ID, '0, value, error);
    if (value !== ID_VALUE || error !== 1'b0) begin
      $display("FAIL ID reads %h, error %b", value, error);
      unknowns++;
    end
    access(1'b1, COMMIT_FRAME, 32'h1, value, error);
    if (error !== 1'b1) begin
      $display("FAIL a write to a read-only register ends with error %b", error);
      unknowns++;
    end

    // the bin clear after the core reset, then a readout at a trigger
    polls = 0;
    do begin
      access(1'b0, STATUS, '0, value, error);
      polls++;
    end while (!(value[STATUS_CLEAR_DONE] === 1'b1 && value[STATUS_LINK_UP] === 1'b1) && polls < 400);
    $display("INFO status %h after %0d reads at %t", value, polls, $realtime);
    access(1'b1, COMMAND, 32'h2, value, error);
    if (error !== 1'b0) begin
      $display("FAIL readout request refused");
      unknowns++;
    end
    @(negedge core_clk);
    frame_trigger = 1'b1;
    repeat (4) @(negedge core_clk);
    frame_trigger = 1'b0;

    polls = 0;
    while (!trailer_seen && polls < 2000) begin
      @(posedge out_clk);
      polls++;
    end
    access(1'b0, FRAME_COUNT, '0, value, error);
    access(1'b0, READOUT_COUNT, '0, value, error);
    access(1'b0, STATUS, '0, value, error);
    repeat (20) @(posedge apb_clk);

    $display("INFO %0d samples, %0d read data words, %0d output words", samples, reads, words);
    if (!trailer_seen) begin
      $display("FAIL no readout trailer left the block");
      unknowns++;
    end
    if (unknowns == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("FOUR STATE FAIL: %0d unknown or wrong samples", unknowns);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule
