module fifo_checker #(
  parameter int unsigned WIDTH = 64,
  parameter string       NAME = "fifo"
) (
  input  logic             armed,
  input  logic             write_enable,
  input  int unsigned      write_percent,
  input  int unsigned      read_percent,
  input  int unsigned      write_late,
  input  int unsigned      read_late,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_open,
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_open,
  input  logic             rd_valid,
  output logic             rd_ready,
  input  logic [WIDTH-1:0] rd_data
);

  int unsigned errors = 0;
  int unsigned reads = 0;
  int unsigned phase_reads = 0;
  int unsigned writes_open = 0;
  int unsigned writes_closed = 0;
  int unsigned reads_closed = 0;
  int unsigned late_writes = 0;
  int unsigned late_reads = 0;
  int unsigned late_write_edge_max = 0;
  int unsigned late_read_edge_max = 0;
  int unsigned late_writes_in_reset = 0;
  int unsigned late_reads_in_reset = 0;
  int unsigned late_writes_most = 0;
  int unsigned late_reads_most = 0;

  // write record: session of each word taken at the write port, 0 if taken
  // while the write side was closed
  int unsigned next_tag = 0;
  int unsigned write_session = 0;
  logic        write_open_seen = 1'b0;
  int unsigned session_of [int unsigned];
  int unsigned first_of_session [int unsigned];
  int unsigned last_open_tag = 0;
  logic        any_open_write = 1'b0;
  int unsigned write_edges_in_read_reset = 0;
  logic        write_closed_before = 1'b1;

  int unsigned read_session = 0;
  logic        read_open_seen = 1'b0;
  logic        session_fresh = 1'b0;
  logic        have_last = 1'b0;
  int unsigned last_tag = 0;
  int unsigned last_session_read = 0;
  int unsigned read_edges_in_write_reset = 0;
  logic        read_closed_before = 1'b1;

  function automatic logic [WIDTH-1:0] make_word(int unsigned tag);
    logic [WIDTH-1:0] word;
    logic [31:0]      mix;
    for (int unsigned bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (bit_index < 32) begin
        word[bit_index] = tag[bit_index];
      end else begin
        mix = (tag + bit_index / 32) * 32'h9E3779B1;
        mix = mix ^ (mix >> 15);
        word[bit_index] = mix[bit_index % 32];
      end
    end
    return word;
  endfunction

  // the power-up state is unknown until the first reset has reached every flop
  task automatic fail(string message);
    if (!armed) begin
      return;
    end
    errors++;
    $display("%t %s: ERROR %s", $realtime, NAME, message);
  endtask

  initial begin
    wr_valid = 1'b0;
    wr_data = '0;
    rd_ready = 1'b0;
  end

  // producer and write record
  always @(posedge wr_clk) begin
    if (wr_open && !write_open_seen) begin
      write_session++;
    end
    write_open_seen = wr_open;

    // ready may lag the link by one edge, no more
    if (wr_ready && !wr_open && write_closed_before) begin
      fail("write port ready while its side was closed");
    end
    write_closed_before = !wr_open;

    if (!rd_rst_n) begin
      write_edges_in_read_reset++;
    end else begin
      write_edges_in_read_reset = 0;
      late_writes_in_reset = 0;
    end

    if (wr_valid && wr_ready) begin
      if (!wr_rst_n) begin
        fail("write port took a word while its side was in reset");
      end
      if (!rd_rst_n) begin
        late_writes++;
        late_writes_in_reset++;
        if (late_writes_in_reset > late_writes_most) begin
          late_writes_most = late_writes_in_reset;
        end
        if (write_edges_in_read_reset > late_write_edge_max) begin
          late_write_edge_max = write_edges_in_read_reset;
        end
        if (write_edges_in_read_reset > write_late) begin
          fail($sformatf("write port took a word %0d edges into the read side's reset", write_edges_in_read_reset));
        end
      end
      if (wr_open) begin
        session_of[next_tag] = write_session;
        if (!first_of_session.exists(write_session)) begin
          first_of_session[write_session] = next_tag;
        end
        last_open_tag = next_tag;
        any_open_write = 1'b1;
        writes_open++;
      end else begin
        session_of[next_tag] = 0;
        writes_closed++;
      end
      next_tag++;
    end

    if (!wr_valid || wr_ready) begin
      if (write_enable && ($urandom_range(99) < write_percent)) begin
        wr_valid <= 1'b1;
        wr_data <= make_word(next_tag);
      end else begin
        wr_valid <= 1'b0;
      end
    end
  end

  // consumer and read check
  always @(posedge rd_clk) begin
    int unsigned tag;

    if (rd_open && !read_open_seen) begin
      read_session++;
      session_fresh = 1'b1;
    end
    read_open_seen = rd_open;

    if (rd_valid && !rd_open && read_closed_before) begin
      fail("read port valid while its side was closed");
    end
    read_closed_before = !rd_open;

    if (!wr_rst_n) begin
      read_edges_in_write_reset++;
    end else begin
      read_edges_in_write_reset = 0;
      late_reads_in_reset = 0;
    end

    if (rd_valid && rd_ready) begin
      tag = rd_data[31:0];
      if (!rd_rst_n) begin
        fail("read port gave a word while its side was in reset");
      end
      if (!wr_rst_n) begin
        late_reads++;
        late_reads_in_reset++;
        if (late_reads_in_reset > late_reads_most) begin
          late_reads_most = late_reads_in_reset;
        end
        if (read_edges_in_write_reset > late_read_edge_max) begin
          late_read_edge_max = read_edges_in_write_reset;
        end
        if (read_edges_in_write_reset > read_late) begin
          fail($sformatf("read port gave a word %0d edges into the write side's reset", read_edges_in_write_reset));
        end
      end
      if (!rd_open) begin
        reads_closed++;
      end

      if (rd_data != make_word(tag)) begin
        fail($sformatf("corrupt word, tag field %0d", tag));
      end else if (!session_of.exists(tag)) begin
        fail($sformatf("word %0d was never written", tag));
      end else if (session_of[tag] == 0) begin
        fail($sformatf("word %0d was taken while the write side was closed, yet delivered", tag));
      end else if (session_fresh) begin
        if (have_last && (session_of[tag] <= last_session_read)) begin
          fail($sformatf("word %0d of write session %0d after session %0d: stale word", tag, session_of[tag], last_session_read));
        end else if (first_of_session[session_of[tag]] != tag) begin
          fail($sformatf("read session %0d did not start empty: first word %0d, session starts at %0d", read_session, tag, first_of_session[session_of[tag]]));
        end
        session_fresh = 1'b0;
      end else if (!have_last || (tag != last_tag + 1) || (session_of[tag] != last_session_read)) begin
        fail($sformatf("word %0d follows word %0d: lost, repeated or out of order", tag, last_tag));
      end

      have_last = 1'b1;
      last_tag = tag;
      last_session_read = session_of.exists(tag) ? session_of[tag] : 0;
      reads++;
      phase_reads++;
    end

    rd_ready <= ($urandom_range(99) < read_percent);
  end

  // every word of the current write session has been delivered
  task automatic check_drained(string phase);
    if (phase_reads == 0) begin
      fail($sformatf("%s: nothing was delivered after the link came up", phase));
    end else if (wr_valid) begin
      fail($sformatf("%s: a word is still offered at the write port", phase));
    end else if (rd_valid) begin
      fail($sformatf("%s: a word is still waiting at the read port", phase));
    end else if (!any_open_write || (last_tag != last_open_tag)) begin
      fail($sformatf("%s: last word read %0d, last word written %0d", phase, last_tag, last_open_tag));
    end else if (last_session_read != write_session) begin
      fail($sformatf("%s: read session ended in write session %0d, current is %0d", phase, last_session_read, write_session));
    end
    phase_reads = 0;
  endtask

endmodule
