module link_tb;

  localparam realtime CORE_PERIOD = 8.0ns;
  localparam realtime RX_PERIOD = 10.0ns;
  localparam realtime OUT_PERIOD = 12.5ns;
  localparam realtime APB_PERIOD = 20.0ns;
  localparam realtime MIN_RESET = 200ns;
  localparam realtime LINK_TIMEOUT = 20us;

  // clocks
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic out_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rx_run = 1'b1;
  logic out_run = 1'b1;
  logic apb_run = 1'b1;

  initial begin
    #0.7ns;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  // a stopped clock finishes its high phase and rests low
  initial begin
    #2.9ns;
    forever begin
      #(RX_PERIOD / 2);
      if (rx_run || rx_clk) begin
        rx_clk = ~rx_clk;
      end
    end
  end

  initial begin
    #5.3ns;
    forever begin
      #(OUT_PERIOD / 2);
      if (out_run || out_clk) begin
        out_clk = ~out_clk;
      end
    end
  end

  initial begin
    #1.1ns;
    forever begin
      #(APB_PERIOD / 2);
      if (apb_run || apb_clk) begin
        apb_clk = ~apb_clk;
      end
    end
  end

  // ports
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic out_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic core_stop = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic armed = 1'b0;

  // reset sequencers on the free core clock
  logic core_warn;
  logic core_busy;
  logic core_assert_n;
  logic rx_warn;
  logic rx_busy;
  logic rx_assert_n;
  logic out_warn;
  logic out_busy;
  logic out_assert_n;
  logic apb_warn;
  logic apb_busy;
  logic apb_assert_n;

  reset_sequencer u_core_sequencer (
    .clk        (core_clk),
    .scan_mode  (1'b0),
    .rst_port_n (core_rst_n),
    .warn       (core_warn),
    .busy       (core_busy),
    .assert_n   (core_assert_n)
  );

  reset_sequencer u_rx_sequencer (
    .clk        (core_clk),
    .scan_mode  (1'b0),
    .rst_port_n (rx_rst_n),
    .warn       (rx_warn),
    .busy       (rx_busy),
    .assert_n   (rx_assert_n)
  );

  reset_sequencer u_out_sequencer (
    .clk        (core_clk),
    .scan_mode  (1'b0),
    .rst_port_n (out_rst_n),
    .warn       (out_warn),
    .busy       (out_busy),
    .assert_n   (out_assert_n)
  );

  reset_sequencer u_apb_sequencer (
    .clk        (core_clk),
    .scan_mode  (1'b0),
    .rst_port_n (apb_rst_n),
    .warn       (apb_warn),
    .busy       (apb_busy),
    .assert_n   (apb_assert_n)
  );

  // domain resets
  logic       core_sync_n;
  logic [3:0] core_region_n;
  logic       rx_peer_assert_n;
  logic       rx_sync_n;
  logic       rx_domain_n;
  logic       out_peer_assert_n;
  logic       out_sync_n;
  logic       out_domain_n;
  logic       apb_sync_n;
  logic       apb_domain_n;
  logic       apb_peer_assert_n;
  logic       apb_peer_sync_n;
  logic       apb_peer_n;
  logic       core_west_n;
  logic       core_centre_n;
  logic       core_south_east_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .assert_n   (core_assert_n),
    .rst_sync_n (core_sync_n)
  );

  reset_distribution #(
    .REGIONS (4)
  ) u_core_distribution (
    .clk          (core_clk),
    .assert_n     (core_assert_n),
    .rst_sync_n   (core_sync_n),
    .scan_mode    (scan_mode),
    .rst_port_n   (core_rst_n),
    .rst_region_n (core_region_n)
  );

  assign core_west_n = core_region_n[0];
  assign core_centre_n = core_region_n[1];
  assign core_south_east_n = core_region_n[3];

  // the core's assertion enters the rx and out chains, which reset only peer
  // sides, and a second apb chain for the apb link's peer side
  assign rx_peer_assert_n = rx_assert_n & core_assert_n;
  assign out_peer_assert_n = out_assert_n & core_assert_n;
  assign apb_peer_assert_n = apb_assert_n & core_assert_n;

  reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .assert_n   (rx_peer_assert_n),
    .rst_sync_n (rx_sync_n)
  );

  reset_distribution u_rx_distribution (
    .clk          (rx_clk),
    .assert_n     (rx_peer_assert_n),
    .rst_sync_n   (rx_sync_n),
    .scan_mode    (scan_mode),
    .rst_port_n   (rx_rst_n & core_rst_n),
    .rst_region_n (rx_domain_n)
  );

  reset_sync u_out_reset_sync (
    .clk        (out_clk),
    .assert_n   (out_peer_assert_n),
    .rst_sync_n (out_sync_n)
  );

  reset_distribution u_out_distribution (
    .clk          (out_clk),
    .assert_n     (out_peer_assert_n),
    .rst_sync_n   (out_sync_n),
    .scan_mode    (scan_mode),
    .rst_port_n   (out_rst_n & core_rst_n),
    .rst_region_n (out_domain_n)
  );

  reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .assert_n   (apb_assert_n),
    .rst_sync_n (apb_sync_n)
  );

  reset_distribution u_apb_distribution (
    .clk          (apb_clk),
    .assert_n     (apb_assert_n),
    .rst_sync_n   (apb_sync_n),
    .scan_mode    (scan_mode),
    .rst_port_n   (apb_rst_n),
    .rst_region_n (apb_domain_n)
  );

  reset_sync u_apb_peer_reset_sync (
    .clk        (apb_clk),
    .assert_n   (apb_peer_assert_n),
    .rst_sync_n (apb_peer_sync_n)
  );

  reset_distribution u_apb_peer_distribution (
    .clk          (apb_clk),
    .assert_n     (apb_peer_assert_n),
    .rst_sync_n   (apb_peer_sync_n),
    .scan_mode    (scan_mode),
    .rst_port_n   (apb_rst_n & core_rst_n),
    .rst_region_n (apb_peer_n)
  );

  // core clock root
  logic core_gated_clk;
  logic core_stopped;

  core_clock_root u_core_clock_root (
    .clk_free   (core_clk),
    .rst_n      (core_centre_n),
    .scan_mode  (scan_mode),
    .stop_async (core_stop),
    .clk_gated  (core_gated_clk),
    .stopped    (core_stopped)
  );

  // links
  logic rx_core_down;
  logic rx_core_open;
  logic rx_core_clear;
  logic rx_peer_down;
  logic rx_peer_open;
  logic rx_peer_clear;
  logic out_core_down;
  logic out_core_open;
  logic out_core_clear;
  logic out_peer_down;
  logic out_peer_open;
  logic out_peer_clear;
  logic apb_core_down;
  logic apb_core_open;
  logic apb_core_clear;
  logic apb_peer_down;
  logic apb_peer_open;
  logic apb_peer_clear;

  link_core_side u_rx_link_core (
    .clk_free        (core_clk),
    .clk_gated       (core_gated_clk),
    .rst_n           (core_west_n),
    .core_warn       (core_warn),
    .peer_busy       (rx_busy),
    .peer_down_async (rx_peer_down),
    .core_down       (rx_core_down),
    .link_open       (rx_core_open),
    .link_clear      (rx_core_clear)
  );

  link_peer_side u_rx_link_peer (
    .clk             (rx_clk),
    .rst_n           (rx_domain_n),
    .core_down_async (rx_core_down),
    .peer_down       (rx_peer_down),
    .link_open       (rx_peer_open),
    .link_clear      (rx_peer_clear)
  );

  link_core_side u_out_link_core (
    .clk_free        (core_clk),
    .clk_gated       (core_gated_clk),
    .rst_n           (core_south_east_n),
    .core_warn       (core_warn),
    .peer_busy       (out_busy),
    .peer_down_async (out_peer_down),
    .core_down       (out_core_down),
    .link_open       (out_core_open),
    .link_clear      (out_core_clear)
  );

  link_peer_side u_out_link_peer (
    .clk             (out_clk),
    .rst_n           (out_domain_n),
    .core_down_async (out_core_down),
    .peer_down       (out_peer_down),
    .link_open       (out_peer_open),
    .link_clear      (out_peer_clear)
  );

  link_core_side u_apb_link_core (
    .clk_free        (core_clk),
    .clk_gated       (core_gated_clk),
    .rst_n           (core_centre_n),
    .core_warn       (core_warn),
    .peer_busy       (apb_busy),
    .peer_down_async (apb_peer_down),
    .core_down       (apb_core_down),
    .link_open       (apb_core_open),
    .link_clear      (apb_core_clear)
  );

  link_peer_side u_apb_link_peer (
    .clk             (apb_clk),
    .rst_n           (apb_peer_n),
    .core_down_async (apb_core_down),
    .peer_down       (apb_peer_down),
    .link_open       (apb_peer_open),
    .link_clear      (apb_peer_clear)
  );

  // pixel buffer, rx to core
  logic         traffic = 1'b1;
  int unsigned  px_write_percent = 70;
  int unsigned  px_read_percent = 60;
  int unsigned  evt_write_percent = 60;
  int unsigned  evt_read_percent = 70;
  logic         px_valid;
  logic         px_ready;
  logic [128:0] px_data;
  logic         px_out_valid;
  logic         px_out_ready;
  logic [128:0] px_out_data;

  async_fifo #(
    .WIDTH (129),
    .DEPTH (16)
  ) u_pixel_buffer (
    .scan_en     (scan_en),
    .wr_clk      (rx_clk),
    .wr_sync_clk (rx_clk),
    .wr_rst_n    (rx_domain_n),
    .wr_open     (rx_peer_open),
    .wr_clear    (rx_peer_clear),
    .wr_valid    (px_valid),
    .wr_ready    (px_ready),
    .wr_data     (px_data),
    .rd_clk      (core_gated_clk),
    .rd_sync_clk (core_clk),
    .rd_rst_n    (core_west_n),
    .rd_open     (rx_core_open),
    .rd_clear    (rx_core_clear),
    .rd_valid    (px_out_valid),
    .rd_ready    (px_out_ready),
    .rd_data     (px_out_data)
  );

  fifo_checker #(
    .WIDTH (129),
    .NAME  ("pixel buffer")
  ) u_pixel_check (
    .armed         (armed),
    .write_enable  (traffic),
    .write_percent (px_write_percent),
    .read_percent  (px_read_percent),
    .write_late    (0),
    .read_late     (1),
    .wr_clk        (rx_clk),
    .wr_rst_n      (rx_domain_n),
    .wr_open       (rx_peer_open),
    .wr_valid      (px_valid),
    .wr_ready      (px_ready),
    .wr_data       (px_data),
    .rd_clk        (core_gated_clk),
    .rd_rst_n      (core_west_n),
    .rd_open       (rx_core_open),
    .rd_valid      (px_out_valid),
    .rd_ready      (px_out_ready),
    .rd_data       (px_out_data)
  );

  // event buffer, core to out
  logic        evt_in_valid;
  logic        evt_in_ready;
  logic [63:0] evt_in_data;
  logic        evt_valid;
  logic        evt_ready;
  logic [63:0] evt_data;

  async_fifo #(
    .WIDTH (64),
    .DEPTH (32)
  ) u_event_buffer (
    .scan_en     (scan_en),
    .wr_clk      (core_gated_clk),
    .wr_sync_clk (core_clk),
    .wr_rst_n    (core_south_east_n),
    .wr_open     (out_core_open),
    .wr_clear    (out_core_clear),
    .wr_valid    (evt_in_valid),
    .wr_ready    (evt_in_ready),
    .wr_data     (evt_in_data),
    .rd_clk      (out_clk),
    .rd_sync_clk (out_clk),
    .rd_rst_n    (out_domain_n),
    .rd_open     (out_peer_open),
    .rd_clear    (out_peer_clear),
    .rd_valid    (evt_valid),
    .rd_ready    (evt_ready),
    .rd_data     (evt_data)
  );

  fifo_checker #(
    .WIDTH (64),
    .NAME  ("event buffer")
  ) u_event_check (
    .armed         (armed),
    .write_enable  (traffic),
    .write_percent (evt_write_percent),
    .read_percent  (evt_read_percent),
    .write_late    (1),
    .read_late     (0),
    .wr_clk        (core_gated_clk),
    .wr_rst_n      (core_south_east_n),
    .wr_open       (out_core_open),
    .wr_valid      (evt_in_valid),
    .wr_ready      (evt_in_ready),
    .wr_data       (evt_in_data),
    .rd_clk        (out_clk),
    .rd_rst_n      (out_domain_n),
    .rd_open       (out_peer_open),
    .rd_valid      (evt_valid),
    .rd_ready      (evt_ready),
    .rd_data       (evt_data)
  );

  // link protocol checks
  link_checker #(
    .NAME ("rx link")
  ) u_rx_link_check (
    .armed         (armed),
    .clk_free      (core_clk),
    .clk_gated     (core_gated_clk),
    .peer_clk      (rx_clk),
    .core_rst_n    (core_west_n),
    .peer_rst_n    (rx_domain_n),
    .core_assert_n (core_assert_n),
    .core_warn     (core_warn),
    .peer_busy     (rx_busy),
    .core_down     (rx_core_down),
    .core_open     (rx_core_open),
    .core_clear    (rx_core_clear),
    .peer_down     (rx_peer_down),
    .peer_open     (rx_peer_open),
    .peer_clear    (rx_peer_clear)
  );

  link_checker #(
    .NAME ("out link")
  ) u_out_link_check (
    .armed         (armed),
    .clk_free      (core_clk),
    .clk_gated     (core_gated_clk),
    .peer_clk      (out_clk),
    .core_rst_n    (core_south_east_n),
    .peer_rst_n    (out_domain_n),
    .core_assert_n (core_assert_n),
    .core_warn     (core_warn),
    .peer_busy     (out_busy),
    .core_down     (out_core_down),
    .core_open     (out_core_open),
    .core_clear    (out_core_clear),
    .peer_down     (out_peer_down),
    .peer_open     (out_peer_open),
    .peer_clear    (out_peer_clear)
  );

  link_checker #(
    .NAME ("apb link")
  ) u_apb_link_check (
    .armed         (armed),
    .clk_free      (core_clk),
    .clk_gated     (core_gated_clk),
    .peer_clk      (apb_clk),
    .core_rst_n    (core_centre_n),
    .peer_rst_n    (apb_peer_n),
    .core_assert_n (core_assert_n),
    .core_warn     (core_warn),
    .peer_busy     (apb_busy),
    .core_down     (apb_core_down),
    .core_open     (apb_core_open),
    .core_clear    (apb_core_clear),
    .peer_down     (apb_peer_down),
    .peer_open     (apb_peer_open),
    .peer_clear    (apb_peer_clear)
  );

  // scan bypass of the distribution stage
  logic       bypass_assert_n = 1'b1;
  logic       bypass_port_n = 1'b0;
  logic       bypass_scan_mode = 1'b0;
  logic       bypass_sync_n;
  logic [1:0] bypass_region_n;

  reset_sync u_bypass_sync (
    .clk        (core_clk),
    .assert_n   (bypass_assert_n),
    .rst_sync_n (bypass_sync_n)
  );

  reset_distribution #(
    .REGIONS (2)
  ) u_bypass_distribution (
    .clk          (core_clk),
    .assert_n     (bypass_assert_n),
    .rst_sync_n   (bypass_sync_n),
    .scan_mode    (bypass_scan_mode),
    .rst_port_n   (bypass_port_n),
    .rst_region_n (bypass_region_n)
  );

  int unsigned errors = 0;
  int unsigned phases = 0;

  task automatic fail(string message);
    errors++;
    $display("%t tb: ERROR %s", $realtime, message);
  endtask

  // a core reset reaches every peer side, and the apb registers only through
  // their own port
  int unsigned core_resets_apb_kept = 0;

  always @(negedge core_assert_n) begin
    #1ps;
    if (armed) begin
      if (rx_domain_n || out_domain_n || apb_peer_n) begin
        fail("a core reset did not reach every peer side");
      end
      if (apb_assert_n) begin
        core_resets_apb_kept++;
        if (!apb_domain_n) begin
          fail("a core reset reached the apb registers");
        end
      end
    end
  end

  always @(negedge apb_domain_n) begin
    if (armed && apb_assert_n) begin
      fail("apb registers reset while the apb sequencer's assertion was high");
    end
  end

  function automatic logic links_up();
    return rx_core_open && rx_peer_open && out_core_open && out_peer_open && apb_core_open && apb_peer_open;
  endfunction

  task automatic jitter(realtime longest);
    #(longest * $urandom_range(1000) / 1000.0);
  endtask

  task automatic pulse_reset(ref logic port, input realtime length);
    port = 1'b0;
    #length;
    port = 1'b1;
  endtask

  task automatic set_core_stop(logic value);
    @(posedge apb_clk);
    core_stop = value;
  endtask

  // each phase ends with the links up, traffic in both buffers, a drain and
  // a check that every word of the new sessions arrived in order
  task automatic settle(string phase);
    logic up;
    realtime start;

    rx_run = 1'b1;
    out_run = 1'b1;
    apb_run = 1'b1;
    set_core_stop(1'b0);
    start = $realtime;
    up = 1'b0;
    while (!up && ($realtime - start < LINK_TIMEOUT)) begin
      @(posedge core_clk);
      up = links_up();
    end
    if (!up) begin
      fail($sformatf("%s: links not up after %0t", phase, LINK_TIMEOUT));
    end
    traffic = 1'b1;
    #2us;
    traffic = 1'b0;
    #2us;
    u_pixel_check.check_drained(phase);
    u_event_check.check_drained(phase);
    if (!links_up()) begin
      fail($sformatf("%s: a link went down without a reset", phase));
    end
    traffic = 1'b1;
    phases++;
    $display("%t tb: phase %0d done: %s", $realtime, phases, phase);
  endtask

  // a core side that cannot be cleared keeps every link down
  task automatic check_all_closed(string phase);
    if (rx_core_open || rx_peer_open || out_core_open || out_peer_open || apb_core_open || apb_peer_open) begin
      fail($sformatf("%s: a link opened while the gated core clock was stopped after a core reset", phase));
    end
  endtask

  // link 0 is rx, 1 out, 2 apb
  task automatic wait_peer_closed(int unsigned link);
    case (link)
      0: @(posedge rx_peer_clear);
      1: @(posedge out_peer_clear);
      default: @(posedge apb_peer_clear);
    endcase
  endtask

  task automatic wait_core_open(int unsigned link);
    case (link)
      0: @(posedge rx_core_open);
      1: @(posedge out_core_open);
      default: @(posedge apb_core_open);
    endcase
  endtask

  task automatic wait_peer_open(int unsigned link);
    case (link)
      0: @(posedge rx_peer_open);
      1: @(posedge out_peer_open);
      default: @(posedge apb_peer_open);
    endcase
  endtask

  function automatic string link_name(int unsigned link);
    case (link)
      0: return "rx";
      1: return "out";
      default: return "apb";
    endcase
  endfunction

  function automatic logic peer_reset_n(int unsigned link);
    case (link)
      0: return rx_domain_n;
      1: return out_domain_n;
      default: return apb_peer_n;
    endcase
  endfunction

  function automatic logic link_closed(int unsigned link);
    case (link)
      0: return rx_peer_down && !rx_peer_open && !rx_core_open;
      1: return out_peer_down && !out_peer_open && !out_core_open;
      default: return apb_peer_down && !apb_peer_open && !apb_core_open;
    endcase
  endfunction

  task automatic set_peer_run(int unsigned link, logic value);
    case (link)
      0: rx_run = value;
      1: out_run = value;
      default: apb_run = value;
    endcase
  endtask

  task automatic wait_peer_edge(int unsigned link);
    case (link)
      0: @(posedge rx_clk);
      1: @(posedge out_clk);
      default: @(posedge apb_clk);
    endcase
  endtask

  task automatic check_peer_held(int unsigned link, string phase);
    if (peer_reset_n(link)) begin
      fail($sformatf("%s: %s peer side out of reset with its clock stopped", phase, link_name(link)));
    end
    if (!link_closed(link)) begin
      fail($sformatf("%s: %s link open or peer_down low with the peer clock stopped", phase, link_name(link)));
    end
  endtask

  // the restarted clock must first pass the synchronizer and the
  // distribution stage, so the reset rises on its third edge
  task automatic restart_peer(int unsigned link, string phase);
    int unsigned edges;

    check_peer_held(link, phase);
    set_peer_run(link, 1'b1);
    edges = 0;
    while (!peer_reset_n(link) && (edges < 8)) begin
      wait_peer_edge(link);
      edges++;
      #1ps;
      if (!link_closed(link)) begin
        fail($sformatf("%s: %s link open before its peer side left the core reset", phase, link_name(link)));
      end
    end
    if (edges != 3) begin
      fail($sformatf("%s: %s peer side left the core reset on edge %0d of its restarted clock, not the third",
                     phase, link_name(link), edges));
    end
  endtask

  function automatic realtime peer_period(int unsigned link);
    case (link)
      0: return RX_PERIOD;
      1: return OUT_PERIOD;
      default: return APB_PERIOD;
    endcase
  endfunction

  // latency of one reset pulse
  task automatic measure(string name, ref logic port, input int unsigned link);
    realtime fall;
    realtime closed;
    realtime rise;
    realtime core_up;
    realtime peer_up;

    @(posedge core_clk);
    jitter(CORE_PERIOD);
    fall = $realtime;
    port = 1'b0;
    wait_peer_closed(link);
    closed = $realtime;
    #(MIN_RESET - (closed - fall));
    rise = $realtime;
    port = 1'b1;
    fork
      begin
        wait_core_open(link);
        core_up = $realtime;
      end
      begin
        wait_peer_open(link);
        peer_up = $realtime;
      end
    join
    $display("%t tb: latency %s: port fall to peer closed %0.1f, port rise to core open %0.1f, to peer open %0.1f core cycles (%0.1f, %0.1f, %0.1f peer cycles)",
             $realtime, name, (closed - fall) / CORE_PERIOD, (core_up - rise) / CORE_PERIOD, (peer_up - rise) / CORE_PERIOD,
             (closed - fall) / peer_period(link), (core_up - rise) / peer_period(link), (peer_up - rise) / peer_period(link));
    if (closed - fall + peer_period(link) > 4 * CORE_PERIOD + 3 * peer_period(link)) begin
      fail($sformatf("%s: peer port may transfer later than 4 core and 3 peer cycles after the port fell", name));
    end
  endtask

  task automatic measure_sequencer();
    realtime fall;
    realtime warned;
    realtime asserted;
    realtime rise;
    realtime released;
    realtime domain_released;

    @(posedge core_clk);
    jitter(CORE_PERIOD);
    fall = $realtime;
    rx_rst_n = 1'b0;
    @(posedge rx_warn);
    warned = $realtime;
    @(negedge rx_assert_n);
    asserted = $realtime;
    #1ps;
    if (rx_domain_n) begin
      fail("rx domain not reset together with assert_n");
    end
    #(MIN_RESET - (asserted - fall));
    rise = $realtime;
    rx_rst_n = 1'b1;
    @(posedge rx_assert_n);
    released = $realtime;
    if (rx_busy) begin
      fail("busy still set when assert_n rose");
    end
    @(posedge rx_domain_n);
    domain_released = $realtime;
    $display("%t tb: sequencer: port fall to warn %0.1f, to assert %0.1f core cycles; port rise to release %0.1f core cycles, domain out of reset %0.1f rx cycles later",
             $realtime, (warned - fall) / CORE_PERIOD, (asserted - fall) / CORE_PERIOD, (released - rise) / CORE_PERIOD, (domain_released - released) / RX_PERIOD);
    if ((warned - fall > 2 * CORE_PERIOD) || (asserted - fall > 16 * CORE_PERIOD) || (asserted - warned < 14 * CORE_PERIOD)) begin
      fail("reset not asserted 16 core cycles after the port fell");
    end
    if ((released - rise > 16 * CORE_PERIOD) || (released - rise < 15 * CORE_PERIOD)) begin
      fail("reset not released 16 core cycles after the port rose");
    end
    if (domain_released - released > 3 * RX_PERIOD) begin
      fail("domain not out of reset three of its cycles after the release");
    end
  endtask

  task automatic measure_clock_stop();
    realtime requested;
    realtime last_edge;
    int unsigned cycles;

    @(posedge apb_clk);
    core_stop = 1'b1;
    #0;
    requested = $realtime;
    last_edge = requested;
    fork
      begin
        forever begin
          @(posedge core_gated_clk);
          last_edge = $realtime;
        end
      end
      begin
        @(posedge core_stopped);
        repeat (8) @(posedge core_clk);
      end
    join_any
    disable fork;
    cycles = int'((last_edge - requested) / CORE_PERIOD + 0.999);
    $display("%t tb: clock stop: last gated edge %0d core cycles after the stop request", $realtime, cycles);
    if (cycles > 4) begin
      fail("core clock did not stop within 4 cycles");
    end
    set_core_stop(1'b0);
  endtask

  task automatic check_bypass();
    bypass_scan_mode = 1'b0;
    bypass_assert_n = 1'b1;
    #1ns;
    bypass_assert_n = 1'b0;
    bypass_port_n = 1'b1;
    #1ns;
    if (bypass_region_n != 2'b00) begin
      fail("distribution stage not reset by assert_n");
    end
    bypass_assert_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #1ns;
    if (bypass_region_n != 2'b00) begin
      fail("distribution released before the synchronizer");
    end
    @(posedge core_clk);
    #1ns;
    if (bypass_region_n != 2'b11) begin
      fail("distribution not released three cycles after assert_n");
    end
    bypass_scan_mode = 1'b1;
    bypass_port_n = 1'b0;
    #1ns;
    if (bypass_region_n != 2'b00) begin
      fail("scan bypass does not pass a low reset port");
    end
    bypass_port_n = 1'b1;
    bypass_assert_n = 1'b0;
    #1ns;
    if (bypass_region_n != 2'b11) begin
      fail("scan bypass lets the distribution stage reach the reset tree");
    end
    bypass_scan_mode = 1'b0;
    #1ns;
    if (bypass_region_n != 2'b00) begin
      fail("functional mode does not select the distribution stage");
    end
  endtask

  // one randomly chosen event
  task automatic random_event(int unsigned kind, output string name);
    realtime length;

    length = MIN_RESET + 1ns * $urandom_range(200);
    case (kind)
      0: begin
        name = "random: rx reset";
        pulse_reset(rx_rst_n, length);
      end
      1: begin
        name = "random: out reset";
        pulse_reset(out_rst_n, length);
      end
      2: begin
        name = "random: apb reset";
        pulse_reset(apb_rst_n, length);
      end
      3: begin
        name = "random: core reset";
        pulse_reset(core_rst_n, length);
      end
      4: begin
        name = "random: overlapping resets";
        fork
          begin
            jitter(150ns);
            pulse_reset(core_rst_n, length);
          end
          begin
            jitter(150ns);
            pulse_reset(rx_rst_n, length);
          end
          begin
            jitter(150ns);
            pulse_reset(out_rst_n, length);
          end
          begin
            jitter(150ns);
            pulse_reset(apb_rst_n, length);
          end
        join
      end
      5: begin
        name = "random: rx reset, rx clock stopped";
        rx_run = 1'b0;
        jitter(100ns);
        pulse_reset(rx_rst_n, length);
        jitter(400ns);
        rx_run = 1'b1;
      end
      6: begin
        name = "random: out reset, out clock stopped";
        out_run = 1'b0;
        jitter(100ns);
        pulse_reset(out_rst_n, length);
        jitter(400ns);
        out_run = 1'b1;
      end
      7: begin
        name = "random: core reset, peer clocks stopped";
        rx_run = ($urandom_range(1) == 0);
        out_run = !rx_run || ($urandom_range(1) == 0);
        jitter(100ns);
        fork
          pulse_reset(core_rst_n, length);
          begin
            jitter(700ns);
            rx_run = 1'b1;
          end
          begin
            jitter(700ns);
            out_run = 1'b1;
          end
        join
      end
      8: begin
        name = "random: peer reset, gated core clock stopped";
        fork
          begin
            jitter(300ns);
            set_core_stop(1'b1);
          end
          begin
            jitter(100ns);
            if ($urandom_range(1) == 0) begin
              pulse_reset(rx_rst_n, length);
            end else begin
              pulse_reset(out_rst_n, length);
            end
          end
        join
        jitter(400ns);
        set_core_stop(1'b0);
      end
      9: begin
        name = "random: core reset, gated core clock stopped";
        set_core_stop(1'b1);
        jitter(100ns);
        pulse_reset(core_rst_n, length);
        #400ns;
        check_all_closed(name);
        jitter(400ns);
        set_core_stop(1'b0);
      end
      10: begin
        name = "random: clock stops without reset";
        set_core_stop(1'b1);
        rx_run = 1'b0;
        jitter(300ns);
        out_run = 1'b0;
        jitter(300ns);
        set_core_stop(1'b0);
        jitter(300ns);
        rx_run = 1'b1;
        out_run = 1'b1;
      end
      11: begin
        name = "random: reset during a link release";
        if ($urandom_range(1) == 0) begin
          pulse_reset(rx_rst_n, length);
          @(negedge rx_core_down);
        end else begin
          pulse_reset(out_rst_n, length);
          @(negedge out_core_down);
        end
        jitter(80ns);
        case ($urandom_range(2))
          0: pulse_reset(rx_rst_n, length);
          1: pulse_reset(out_rst_n, length);
          default: pulse_reset(core_rst_n, length);
        endcase
      end
      default: begin
        name = "random: short and long resets together";
        fork
          pulse_reset(rx_rst_n, MIN_RESET);
          pulse_reset(core_rst_n, length + 300ns);
        join
      end
    endcase
  endtask

  initial begin
    int unsigned seed;
    int unsigned rounds;
    int unsigned kind;
    string       name;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 40;
    end
    void'($urandom(seed));
    $display("tb: seed %0d, %0d random rounds", seed, rounds);

    // ports high first lets a two-state run from a random start see a
    // falling reset, since it models asynchronous resets by their edge
    if ($test$plusargs("power_on_high")) begin
      core_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      out_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      #150ns;
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
      out_rst_n = 1'b0;
      apb_rst_n = 1'b0;
    end

    // power-on reset of every domain
    check_bypass();
    #250ns;
    armed = 1'b1;
    #50ns;
    fork
      begin
        jitter(20ns);
        core_rst_n = 1'b1;
      end
      begin
        jitter(20ns);
        rx_rst_n = 1'b1;
      end
      begin
        jitter(20ns);
        out_rst_n = 1'b1;
      end
      begin
        jitter(20ns);
        apb_rst_n = 1'b1;
      end
    join
    settle("power-on reset");

    measure_sequencer();
    settle("sequencer timing");

    measure_clock_stop();
    settle("clock stop");

    measure("rx reset", rx_rst_n, 0);
    settle("rx reset alone in traffic");

    measure("out reset", out_rst_n, 1);
    settle("out reset alone in traffic");

    measure("apb reset", apb_rst_n, 2);
    settle("apb reset alone");

    measure("core reset, rx link", core_rst_n, 0);
    settle("core reset alone in traffic");

    measure("core reset, out link", core_rst_n, 1);
    settle("core reset alone, out link timing");

    fork
      pulse_reset(core_rst_n, MIN_RESET);
      pulse_reset(rx_rst_n, MIN_RESET);
      pulse_reset(out_rst_n, MIN_RESET);
      pulse_reset(apb_rst_n, MIN_RESET);
    join
    settle("all four resets together");

    fork
      pulse_reset(rx_rst_n, MIN_RESET);
      begin
        #60ns;
        pulse_reset(core_rst_n, MIN_RESET);
      end
      begin
        #130ns;
        pulse_reset(out_rst_n, MIN_RESET);
      end
      begin
        #170ns;
        pulse_reset(apb_rst_n, MIN_RESET);
      end
    join
    settle("staggered resets");

    rx_run = 1'b0;
    #100ns;
    pulse_reset(rx_rst_n, MIN_RESET);
    #500ns;
    rx_run = 1'b1;
    settle("rx reset while rx clock stopped");

    out_run = 1'b0;
    #100ns;
    pulse_reset(out_rst_n, MIN_RESET);
    #500ns;
    out_run = 1'b1;
    settle("out reset while out clock stopped");

    rx_run = 1'b0;
    out_run = 1'b0;
    #100ns;
    pulse_reset(core_rst_n, MIN_RESET);
    #600ns;
    rx_run = 1'b1;
    #300ns;
    out_run = 1'b1;
    settle("core reset while peer clocks stopped");

    rx_run = 1'b0;
    out_run = 1'b0;
    #100ns;
    fork
      pulse_reset(core_rst_n, MIN_RESET);
      begin
        #120ns;
        rx_run = 1'b1;
        out_run = 1'b1;
      end
    join
    settle("core reset while peer clocks stopped, peers back during it");

    name = "core reset while peer clocks stopped, peers back well after it";
    rx_run = 1'b0;
    out_run = 1'b0;
    apb_run = 1'b0;
    #100ns;
    pulse_reset(core_rst_n, MIN_RESET);
    @(posedge core_assert_n);
    repeat (8) begin
      #100ns;
      for (int unsigned link = 0; link < 3; link++) begin
        check_peer_held(link, name);
      end
    end
    for (int unsigned link = 0; link < 3; link++) begin
      restart_peer(link, name);
      #200ns;
    end
    settle(name);

    set_core_stop(1'b1);
    #100ns;
    pulse_reset(rx_rst_n, MIN_RESET);
    #300ns;
    pulse_reset(out_rst_n, MIN_RESET);
    #500ns;
    set_core_stop(1'b0);
    settle("peer resets while gated core clock stopped");

    fork
      pulse_reset(rx_rst_n, MIN_RESET);
      begin
        #100ns;
        set_core_stop(1'b1);
      end
    join
    #1us;
    if (rx_core_open) begin
      fail("rx link: core side opened while the gated core clock was stopped");
    end
    set_core_stop(1'b0);
    settle("rx reset, gated core clock stopped after the link went down");

    set_core_stop(1'b1);
    #100ns;
    pulse_reset(core_rst_n, MIN_RESET);
    #1us;
    check_all_closed("core reset while gated core clock stopped");
    set_core_stop(1'b0);
    settle("core reset while gated core clock stopped");

    pulse_reset(rx_rst_n, MIN_RESET);
    @(negedge rx_core_down);
    #10ns;
    pulse_reset(rx_rst_n, MIN_RESET);
    settle("rx reset again during its link release");

    pulse_reset(out_rst_n, MIN_RESET);
    @(negedge out_core_down);
    #10ns;
    pulse_reset(core_rst_n, MIN_RESET);
    settle("core reset during the out link release");

    for (int unsigned round = 0; round < rounds; round++) begin
      kind = $urandom_range(12);
      jitter(50ns);
      random_event(kind, name);
      settle(name);
    end

    if ((u_rx_link_check.core_releases == 0) || (u_out_link_check.core_releases == 0) || (u_apb_link_check.core_releases == 0)) begin
      fail("a peer side never left a core reset");
    end
    if (core_resets_apb_kept == 0) begin
      fail("no core reset came while the apb registers were out of reset");
    end
    errors += u_pixel_check.errors + u_event_check.errors;
    errors += u_rx_link_check.errors + u_out_link_check.errors + u_apb_link_check.errors;
    $display("tb: pixel buffer %0d words delivered, %0d taken while closed, %0d taken in the reader's reset (%0d in one reset, edge %0d at most)",
             u_pixel_check.reads, u_pixel_check.writes_closed, u_pixel_check.late_writes, u_pixel_check.late_writes_most, u_pixel_check.late_write_edge_max);
    $display("tb: event buffer %0d words delivered, %0d given while closed, %0d given in the writer's reset (%0d in one reset, edge %0d at most)",
             u_event_check.reads, u_event_check.reads_closed, u_event_check.late_reads, u_event_check.late_reads_most, u_event_check.late_read_edge_max);
    $display("tb: link openings rx %0d, out %0d, apb %0d",
             u_rx_link_check.openings, u_out_link_check.openings, u_apb_link_check.openings);
    $display("tb: peer sides out of a core reset rx %0d, out %0d, apb %0d; core resets that kept the apb registers %0d",
             u_rx_link_check.core_releases, u_out_link_check.core_releases, u_apb_link_check.core_releases, core_resets_apb_kept);
    if (errors == 0) begin
      $display("PASS: %0d phases", phases);
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "link testbench failed");
    end
    $finish;
  end

endmodule
