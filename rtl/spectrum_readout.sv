module spectrum_readout #(
  parameter int unsigned BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear_start,
  output logic                    clear_done,
  input  logic                    readout_start,
  input  logic [15:0]             readout_number,
  input  logic [15:0]             readout_frame,
  output logic                    readout_busy,
  output logic                    readout_done,
  output logic [BANKS-1:0]        scan_valid,
  output logic [8:0]              scan_address,
  input  logic [BANKS-1:0]        scan_data_valid,
  input  logic [BANKS-1:0][31:0]  scan_data,
  output logic                    word_valid,
  input  logic                    word_ready,
  output logic [63:0]             word
);

  // two rows of eight bin words make the sixteen-word output buffer
  localparam int unsigned BUFFER_ROWS = 2;
  localparam int unsigned BANK_W = $clog2(BANKS);

  // scan control
  logic clearing;
  logic clear_begin;
  logic clear_end;
  logic readout_begin;
  logic [9:0] issue_count;
  logic issue_finished;
  logic issue;
  logic scan_issued;
  logic [2:0] outstanding;
  logic returned;

  // row buffer
  logic [1:0] committed;
  logic write_row;
  logic read_row;
  logic [BANKS-1:0] return_mask;
  logic return_store;
  logic return_release;
  logic [8:0] return_address;
  logic [BUFFER_ROWS-1:0][BANKS-1:0] row_mask;
  logic [BUFFER_ROWS-1:0][BANKS-1:0][31:0] row_count;
  logic [BUFFER_ROWS-1:0][8:0] row_address;
  logic [BUFFER_ROWS-1:0] row_load;
  logic [BUFFER_ROWS-1:0] row_clock;

  // serializer
  logic [BANKS-1:0] head_mask;
  logic [BANKS-1:0] head_pick;
  logic [BANK_W-1:0] head_bank;
  logic [31:0] head_count;
  logic [8:0] head_address;
  logic head_pop;
  logic word_load;
  logic load_bin;
  logic load_trailer;
  logic trailer_loaded;
  logic word_accept;
  logic [12:0] word_count;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [63:0] header_word;
  logic [63:0] bin_word;
  logic [63:0] trailer_word;

  // unit clock
  logic unit_active;
  logic unit_clock;

  assign clear_begin = clear_start & ~clear_done & ~clearing & ~readout_busy;
  assign readout_begin = readout_start & clear_done & ~readout_busy;
  assign issue_finished = issue_count[9];
  assign returned = &scan_data_valid;

  // open from a start request to the cycle after done, when done falls,
  // and while scans or returns are in flight; open in reset too, because
  // issue_count and crc do not reset to zero and a reset held from time zero
  // gives the simulator no falling edge
  assign unit_active = clear_start | clearing | readout_start | readout_busy | readout_done
                     | scan_issued | returned | ~rst_n;

  clock_gate u_readout_gate (
    .clk_in      (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .clk_out     (unit_clock)
  );

  // one address a cycle while clearing, and only with a free row while reading
  assign issue = ~issue_finished & (clearing | (readout_busy & (committed < 2'(BUFFER_ROWS))));

  assign clear_end = clearing & issue_finished & ~scan_issued & (outstanding == 3'd0);

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
    end else if (clear_begin) begin
      clearing <= 1'b1;
    end else if (clear_end) begin
      clearing <= 1'b0;
      clear_done <= 1'b1;
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= 10'd512;
    end else if (clear_begin | readout_begin) begin
      issue_count <= '0;
    end else if (issue) begin
      issue_count <= issue_count + 10'd1;
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_issued <= 1'b0;
      scan_address <= '0;
    end else begin
      scan_issued <= issue;
      if (issue) begin
        scan_address <= issue_count[8:0];
      end
    end
  end

  assign scan_valid = {BANKS{scan_issued}};

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {2'b0, scan_issued} - {2'b0, returned};
    end
  end

  // returned counts, all banks at once
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      return_mask[b] = |scan_data[b];
    end
  end

  assign return_store = readout_busy & returned & (|return_mask);
  assign return_release = readout_busy & returned & ~(|return_mask);

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      return_address <= '0;
    end else if (readout_begin) begin
      return_address <= '0;
    end else if (readout_busy & returned) begin
      return_address <= return_address + 9'd1;
    end
  end

  // a row is committed from its scan until its last word has been loaded
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + {1'b0, issue & readout_busy} - {1'b0, return_release} - {1'b0, head_pop};
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= 1'b0;
      read_row <= 1'b0;
    end else begin
      if (readout_begin) begin
        write_row <= 1'b0;
      end else if (return_store) begin
        write_row <= ~write_row;
      end
      if (readout_begin) begin
        read_row <= 1'b0;
      end else if (head_pop) begin
        read_row <= ~read_row;
      end
    end
  end

  // row storage, one gate per row
  for (genvar r = 0; r < BUFFER_ROWS; r++) begin : g_row
    assign row_load[r] = readout_busy & returned & (write_row == 1'(r));

    clock_gate u_row_gate (
      .clk_in      (clk),
      .enable      (row_load[r]),
      .test_enable (scan_en),
      .clk_out     (row_clock[r])
    );

    logic [BANKS-1:0][31:0] count;
    logic [8:0] address;

    always_ff @(posedge row_clock[r]) begin
      count <= scan_data;
      address <= return_address;
    end

    assign row_count[r] = count;
    assign row_address[r] = address;
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_mask <= '0;
    end else begin
      for (int r = 0; r < BUFFER_ROWS; r++) begin
        if (return_store & (write_row == 1'(r))) begin
          row_mask[r] <= return_mask;
        end else if (load_bin & (read_row == 1'(r))) begin
          row_mask[r] <= head_mask & ~head_pick;
        end
      end
    end
  end

  // lowest non-zero bank of the head row
  assign head_mask = row_mask[read_row];
  assign head_address = row_address[read_row];

  always_comb begin
    head_pick = '0;
    head_bank = '0;
    head_count = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (head_mask[b]) begin
        head_pick = '0;
        head_pick[b] = 1'b1;
        head_bank = BANK_W'(b);
        head_count = row_count[read_row][b];
      end
    end
  end

  assign head_pop = load_bin & ((head_mask & ~head_pick) == '0);

  // output word
  assign header_word = {cpr_pkg::WORD_READOUT, cpr_pkg::READOUT_HEADER, readout_number, readout_frame, 28'd0};
  assign bin_word = {cpr_pkg::WORD_READOUT, cpr_pkg::READOUT_BIN, head_address[8:5], head_address[4:0], head_bank, 16'd0, head_count};
  assign trailer_word = {cpr_pkg::WORD_READOUT, cpr_pkg::READOUT_TRAILER, 15'd0, word_count, ~crc};

  assign word_load = ~word_valid | word_ready;
  assign load_bin = readout_busy & ~trailer_loaded & word_load & (|head_mask);
  assign load_trailer = readout_busy & ~trailer_loaded & ~word_valid & issue_finished & (committed == 2'd0);
  assign word_accept = word_valid & word_ready;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
      trailer_loaded <= 1'b0;
    end else if (readout_begin) begin
      word_valid <= 1'b1;
      word <= header_word;
      trailer_loaded <= 1'b0;
    end else if (load_bin) begin
      word_valid <= 1'b1;
      word <= bin_word;
    end else if (load_trailer) begin
      word_valid <= 1'b1;
      word <= trailer_word;
      trailer_loaded <= 1'b1;
    end else if (word_accept) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (readout_begin) begin
      word_count <= 13'd1;
    end else if (load_bin) begin
      word_count <= word_count + 13'd1;
    end
  end

  // crc over the header and bin words as they are accepted
  crc32_word u_crc (
    .crc      (crc),
    .word     (word),
    .next_crc (crc_next)
  );

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (readout_begin) begin
      crc <= '1;
    end else if (word_accept & ~trailer_loaded) begin
      crc <= crc_next;
    end
  end

  // busy from start to done
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      readout_busy <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= word_accept & trailer_loaded;
      if (readout_begin) begin
        readout_busy <= 1'b1;
      end else if (word_accept & trailer_loaded) begin
        readout_busy <= 1'b0;
      end
    end
  end

endmodule
