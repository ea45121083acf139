module link_checker #(
  parameter string NAME = "link"
) (
  input logic armed,
  input logic clk_free,
  input logic clk_gated,
  input logic peer_clk,
  input logic core_rst_n,
  input logic peer_rst_n,
  input logic core_assert_n,
  input logic core_warn,
  input logic peer_busy,
  input logic core_down,
  input logic core_open,
  input logic core_clear,
  input logic peer_down,
  input logic peer_open,
  input logic peer_clear
);

  int unsigned errors = 0;
  int unsigned openings = 0;
  logic        peer_cleared = 1'b1;
  logic        core_open_seen = 1'b0;
  logic        warning_before = 1'b1;
  logic        gated_edge_down = 1'b0;
  logic        gated_edge_release = 1'b0;
  logic        core_down_seen = 1'b1;
  int unsigned core_releases = 0;
  int unsigned peer_edges_released = 0;
  logic        core_reset_pending = 1'b1;
  realtime     peer_edge_time = -1.0;

  // the power-up state is unknown until the first reset has reached every flop
  task automatic fail(string message);
    if (!armed) begin
      return;
    end
    errors++;
    $display("%t %s: ERROR %s", $realtime, NAME, message);
  endtask

  // the peer side must have been clear since the core side last closed
  always @(posedge peer_clk or negedge peer_rst_n) begin
    if (!peer_rst_n || peer_clear) begin
      peer_cleared = 1'b1;
    end
    if (peer_rst_n && (peer_open == peer_clear)) begin
      fail("peer side open and clear disagree");
    end
    if (peer_open && peer_down) begin
      fail("peer side open while it reports itself down");
    end
  end

  // The peer side must leave a core reset on an edge of its own clock, no
  // earlier than the third after core_assert_n rose (two synchronizer stages,
  // then the distribution stage). Edges count only while core_assert_n is
  // high, so a release by core_assert_n itself counts none.
  always @(posedge peer_clk) begin
    peer_edge_time = $realtime;
    if (core_assert_n) begin
      peer_edges_released++;
    end
  end

  always @(negedge core_assert_n) begin
    core_reset_pending = 1'b1;
    peer_edges_released = 0;
  end

  always @(posedge peer_rst_n) begin
    if (peer_edge_time != $realtime) begin
      fail("peer side left its reset between edges of its own clock");
    end
    if (!core_assert_n) begin
      fail("peer side left its reset while the core's assertion was low");
    end else if (core_reset_pending) begin
      if (armed) begin
        core_releases++;
      end
      if (peer_edges_released < 3) begin
        fail($sformatf("peer side left a core reset on edge %0d of its clock after core_assert_n rose, not behind its synchronizer",
                       peer_edges_released));
      end
    end
    core_reset_pending = 1'b0;
  end

  // the gated side must see the link down, then released, before it opens
  always @(posedge clk_gated) begin
    if (core_rst_n && core_down) begin
      gated_edge_down = 1'b1;
    end
    if (core_rst_n && core_clear && !core_down) begin
      gated_edge_release = 1'b1;
    end
  end

  always @(posedge core_down) begin
    if (core_rst_n) begin
      gated_edge_down = 1'b0;
      gated_edge_release = 1'b0;
    end
  end

  always @(posedge clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      if (core_open) begin
        fail("core side open during its reset");
      end
      core_open_seen = 1'b0;
      core_down_seen = 1'b1;
      peer_cleared = 1'b0;
      gated_edge_down = 1'b0;
      gated_edge_release = 1'b0;
    end else begin
      if (!core_down && core_down_seen && !gated_edge_down) begin
        fail("core side released without a gated clock edge while down");
      end
      core_down_seen = core_down;
      if (core_open == core_clear) begin
        fail("core side open and clear disagree");
      end
      if (core_open && !core_open_seen) begin
        openings++;
        if (!peer_cleared) begin
          fail("core side opened before the peer side was cleared");
        end
        if (warning_before) begin
          fail("core side opened during a reset warning");
        end
        if (!gated_edge_release) begin
          fail("core side opened without a gated clock edge while released");
        end
      end
      if (core_open && !peer_rst_n) begin
        fail("core side open while the peer is in reset");
      end
      if (!core_open && core_open_seen) begin
        peer_cleared = 1'b0;
      end
      core_open_seen = core_open;
    end
    warning_before = core_warn | peer_busy;
  end

endmodule
