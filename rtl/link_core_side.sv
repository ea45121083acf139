module link_core_side (
  input  logic clk_free,
  input  logic clk_gated,
  input  logic rst_n,
  input  logic core_warn,
  input  logic peer_busy,
  input  logic peer_down_async,
  output logic core_down,
  output logic link_open,
  output logic link_clear
);

  typedef enum logic [1:0] {
    LIVE    = 2'd0,
    DOWN    = 2'd1,
    RELEASE = 2'd2
  } state_t;

  state_t state;
  state_t state_next;
  logic   peer_down_sync;
  logic   clear_ack;
  logic   warning;

  // both acknowledgements reset to 0, so that the release waits for a
  // peer_down and a gated clock edge that came after this reset
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_peer_down_sync (
    .clk      (clk_free),
    .rst_n    (rst_n),
    .async_in (peer_down_async),
    .sync_out (peer_down_sync)
  );

  assign warning = core_warn | peer_busy;

  // link state
  always_comb begin
    state_next = state;
    case (state)
      LIVE: begin
        if (warning) begin
          state_next = DOWN;
        end
      end
      DOWN: begin
        if (!warning && peer_down_sync && clear_ack) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (warning) begin
          state_next = DOWN;
        end else if (!peer_down_sync && !clear_ack) begin
          state_next = LIVE;
        end
      end
      default: begin
        state_next = DOWN;
      end
    endcase
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      state <= DOWN;
      core_down <= 1'b1;
      link_open <= 1'b0;
      link_clear <= 1'b1;
    end else begin
      state <= state_next;
      core_down <= (state_next == DOWN);
      link_open <= (state_next == LIVE);
      link_clear <= (state_next != LIVE);
    end
  end

  // clear acknowledgement from the gated side
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= (state == DOWN);
    end
  end

endmodule
