module cpr #(
  parameter int unsigned LANES = 8
) (
  // clocks
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         out_clk,
  input  logic         apb_clk,
  input  logic         scan_clk,

  // resets
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         out_rst_n,
  input  logic         apb_rst_n,

  // pixel stream
  input  logic [127:0] px_data,
  input  logic         px_sof,
  input  logic         px_valid,
  output logic         px_ready,

  // event stream
  output logic [63:0]  evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  // apb
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // frame trigger
  input  logic         frame_trigger,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import cpr_pkg::*;

  localparam int unsigned BANKS = 8;

  // core regions for reset distribution
  localparam int unsigned REGION_WEST = 0;
  localparam int unsigned REGION_CENTRE = 1;
  localparam int unsigned REGION_NORTH_EAST = 2;
  localparam int unsigned REGION_SOUTH_EAST = 3;

  logic clk_core_free;
  logic clk_core;
  logic clk_rx;
  logic clk_out;
  logic clk_apb;

  logic core_stop;
  logic core_stopped;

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

  logic core_rst_sync_n;
  logic rx_rst_sync_n;
  logic out_rst_sync_n;
  logic apb_rst_sync_n;
  logic apb_peer_rst_sync_n;
  logic rx_peer_assert_n;
  logic out_peer_assert_n;
  logic apb_peer_assert_n;
  logic [3:0] core_rst_region_n;
  logic rst_core_west_n;
  logic rst_core_centre_n;
  logic rst_core_north_east_n;
  logic rst_core_south_east_n;
  logic rst_rx_n;
  logic rst_out_n;
  logic rst_apb_n;
  logic rst_apb_peer_n;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // domain roots
  clock_mux u_core_clock_mux (
    .clk_functional (core_clk),
    .clk_scan       (scan_clk),
    .select_scan    (scan_mode),
    .clk_out        (clk_core_free)
  );

  clock_mux u_rx_clock_mux (
    .clk_functional (rx_clk),
    .clk_scan       (scan_clk),
    .select_scan    (scan_mode),
    .clk_out        (clk_rx)
  );

  clock_mux u_out_clock_mux (
    .clk_functional (out_clk),
    .clk_scan       (scan_clk),
    .select_scan    (scan_mode),
    .clk_out        (clk_out)
  );

  clock_mux u_apb_clock_mux (
    .clk_functional (apb_clk),
    .clk_scan       (scan_clk),
    .select_scan    (scan_mode),
    .clk_out        (clk_apb)
  );

  core_clock_root u_core_clock_root (
    .clk_free   (clk_core_free),
    .rst_n      (rst_core_centre_n),
    .scan_mode  (scan_mode),
    .stop_async (core_stop),
    .clk_gated  (clk_core),
    .stopped    (core_stopped)
  );

  // reset sequencers, all on the free core clock
  reset_sequencer u_core_reset_sequencer (
    .clk        (clk_core_free),
    .scan_mode  (scan_mode),
    .rst_port_n (core_rst_n),
    .warn       (core_warn),
    .busy       (core_busy),
    .assert_n   (core_assert_n)
  );

  reset_sequencer u_rx_reset_sequencer (
    .clk        (clk_core_free),
    .scan_mode  (scan_mode),
    .rst_port_n (rx_rst_n),
    .warn       (rx_warn),
    .busy       (rx_busy),
    .assert_n   (rx_assert_n)
  );

  reset_sequencer u_out_reset_sequencer (
    .clk        (clk_core_free),
    .scan_mode  (scan_mode),
    .rst_port_n (out_rst_n),
    .warn       (out_warn),
    .busy       (out_busy),
    .assert_n   (out_assert_n)
  );

  reset_sequencer u_apb_reset_sequencer (
    .clk        (clk_core_free),
    .scan_mode  (scan_mode),
    .rst_port_n (apb_rst_n),
    .warn       (apb_warn),
    .busy       (apb_busy),
    .assert_n   (apb_assert_n)
  );

  // The core's delayed assertion also resets the peer side of each link and buffer, so that a
  // peer whose clock is stopped cannot transfer while the core is in reset. The rx and out domains
  // hold nothing else, so both assertions enter their one chain; the apb registers keep their
  // values across a core reset, so the apb link's peer side has a chain of its own.
  assign rx_peer_assert_n = rx_assert_n & core_assert_n;
  assign out_peer_assert_n = out_assert_n & core_assert_n;
  assign apb_peer_assert_n = apb_assert_n & core_assert_n;

  // reset release and distribution, each on its own domain clock
  reset_sync u_core_reset_sync (
    .clk        (clk_core_free),
    .assert_n   (core_assert_n),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_distribution #(
    .REGIONS (4)
  ) u_core_reset_distribution (
    .clk          (clk_core_free),
    .assert_n     (core_assert_n),
    .rst_sync_n   (core_rst_sync_n),
    .scan_mode    (scan_mode),
    .rst_port_n   (core_rst_n),
    .rst_region_n (core_rst_region_n)
  );

  assign rst_core_west_n = core_rst_region_n[REGION_WEST];
  assign rst_core_centre_n = core_rst_region_n[REGION_CENTRE];
  assign rst_core_north_east_n = core_rst_region_n[REGION_NORTH_EAST];
  assign rst_core_south_east_n = core_rst_region_n[REGION_SOUTH_EAST];

  reset_sync u_rx_reset_sync (
    .clk        (clk_rx),
    .assert_n   (rx_peer_assert_n),
    .rst_sync_n (rx_rst_sync_n)
  );

  reset_distribution #(
    .REGIONS (1)
  ) u_rx_reset_distribution (
    .clk          (clk_rx),
    .assert_n     (rx_peer_assert_n),
    .rst_sync_n   (rx_rst_sync_n),
    .scan_mode    (scan_mode),
    .rst_port_n   (rx_rst_n & core_rst_n),
    .rst_region_n (rst_rx_n)
  );

  reset_sync u_out_reset_sync (
    .clk        (clk_out),
    .assert_n   (out_peer_assert_n),
    .rst_sync_n (out_rst_sync_n)
  );

  reset_distribution #(
    .REGIONS (1)
  ) u_out_reset_distribution (
    .clk          (clk_out),
    .assert_n     (out_peer_assert_n),
    .rst_sync_n   (out_rst_sync_n),
    .scan_mode    (scan_mode),
    .rst_port_n   (out_rst_n & core_rst_n),
    .rst_region_n (rst_out_n)
  );

  reset_sync u_apb_reset_sync (
    .clk        (clk_apb),
    .assert_n   (apb_assert_n),
    .rst_sync_n (apb_rst_sync_n)
  );

  reset_distribution #(
    .REGIONS (1)
  ) u_apb_reset_distribution (
    .clk          (clk_apb),
    .assert_n     (apb_assert_n),
    .rst_sync_n   (apb_rst_sync_n),
    .scan_mode    (scan_mode),
    .rst_port_n   (apb_rst_n),
    .rst_region_n (rst_apb_n)
  );

  reset_sync u_apb_peer_reset_sync (
    .clk        (clk_apb),
    .assert_n   (apb_peer_assert_n),
    .rst_sync_n (apb_peer_rst_sync_n)
  );

  reset_distribution #(
    .REGIONS (1)
  ) u_apb_peer_reset_distribution (
    .clk          (clk_apb),
    .assert_n     (apb_peer_assert_n),
    .rst_sync_n   (apb_peer_rst_sync_n),
    .scan_mode    (scan_mode),
    .rst_port_n   (apb_rst_n & core_rst_n),
    .rst_region_n (rst_apb_peer_n)
  );

  // links between the core and the other domains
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
    .clk_free        (clk_core_free),
    .clk_gated       (clk_core),
    .rst_n           (rst_core_west_n),
    .core_warn       (core_warn),
    .peer_busy       (rx_busy),
    .peer_down_async (rx_peer_down),
    .core_down       (rx_core_down),
    .link_open       (rx_core_open),
    .link_clear      (rx_core_clear)
  );

  link_peer_side u_rx_link_peer (
    .clk             (clk_rx),
    .rst_n           (rst_rx_n),
    .core_down_async (rx_core_down),
    .peer_down       (rx_peer_down),
    .link_open       (rx_peer_open),
    .link_clear      (rx_peer_clear)
  );

  link_core_side u_out_link_core (
    .clk_free        (clk_core_free),
    .clk_gated       (clk_core),
    .rst_n           (rst_core_south_east_n),
    .core_warn       (core_warn),
    .peer_busy       (out_busy),
    .peer_down_async (out_peer_down),
    .core_down       (out_core_down),
    .link_open       (out_core_open),
    .link_clear      (out_core_clear)
  );

  link_peer_side u_out_link_peer (
    .clk             (clk_out),
    .rst_n           (rst_out_n),
    .core_down_async (out_core_down),
    .peer_down       (out_peer_down),
    .link_open       (out_peer_open),
    .link_clear      (out_peer_clear)
  );

  link_core_side u_apb_link_core (
    .clk_free        (clk_core_free),
    .clk_gated       (clk_core),
    .rst_n           (rst_core_centre_n),
    .core_warn       (core_warn),
    .peer_busy       (apb_busy),
    .peer_down_async (apb_peer_down),
    .core_down       (apb_core_down),
    .link_open       (apb_core_open),
    .link_clear      (apb_core_clear)
  );

  link_peer_side u_apb_link_peer (
    .clk             (clk_apb),
    .rst_n           (rst_apb_peer_n),
    .core_down_async (apb_core_down),
    .peer_down       (apb_peer_down),
    .link_open       (apb_peer_open),
    .link_clear      (apb_peer_clear)
  );

  // pixel buffer, rx to core
  logic pixel_valid;
  logic pixel_ready;
  logic [128:0] pixel_data;

  async_fifo #(
    .WIDTH (129),
    .DEPTH (16)
  ) u_pixel_fifo (
    .scan_en     (scan_en),
    .wr_clk      (clk_rx),
    .wr_sync_clk (clk_rx),
    .wr_rst_n    (rst_rx_n),
    .wr_open     (rx_peer_open),
    .wr_clear    (rx_peer_clear),
    .wr_valid    (px_valid),
    .wr_ready    (px_ready),
    .wr_data     ({px_sof, px_data}),
    .rd_clk      (clk_core),
    .rd_sync_clk (clk_core_free),
    .rd_rst_n    (rst_core_west_n),
    .rd_open     (rx_core_open),
    .rd_clear    (rx_core_clear),
    .rd_valid    (pixel_valid),
    .rd_ready    (pixel_ready),
    .rd_data     (pixel_data)
  );

  // frame control and registers
  logic command_valid;
  logic command_ready;
  beat_command_t command;
  logic mailbox_valid;
  logic mailbox_write;
  logic [11:0] mailbox_pixel;
  logic [31:0] mailbox_write_data;
  logic mailbox_done;
  logic [31:0] mailbox_read_data;
  logic marker_passed;
  logic [2:0] accepted_count;
  logic [2:0] rejected_count;
  logic clear_start;
  logic clear_done;
  logic readout_start;
  logic [15:0] readout_number;
  logic [15:0] readout_frame;
  logic readout_busy;
  logic readout_done;

  // apb to core handshakes
  logic commit_request;
  settings_t commit_settings;
  logic commit_acknowledge;
  logic commit_pending;
  settings_t pending_settings;
  logic commit_take;
  logic readout_request;
  logic readout_acknowledge;
  logic readout_pending;
  logic readout_take;
  logic readout_complete;
  logic cal_request;
  logic cal_request_write;
  logic [11:0] cal_request_pixel;
  logic [31:0] cal_request_data;
  logic cal_acknowledge;
  logic [31:0] cal_acknowledge_data;
  logic cal_pending;
  logic cal_pending_write;
  logic [11:0] cal_pending_pixel;
  logic [31:0] cal_pending_data;
  logic cal_take;
  logic cal_complete;
  logic [31:0] cal_complete_data;
  logic mirror_request;
  logic mirror_acknowledge;
  logic [15:0] mirror_frame_count;
  logic [15:0] mirror_commit_frame;
  logic [15:0] mirror_dropped_beats;
  logic [31:0] mirror_cluster_count;
  logic [31:0] mirror_reject_count;
  logic [15:0] mirror_readout_count;
  logic mirror_clear_done;
  logic [15:0] status_frame_count;
  logic [15:0] status_commit_frame;
  logic [15:0] status_dropped_beats;
  logic [31:0] status_cluster_count;
  logic [31:0] status_reject_count;
  logic [15:0] status_readout_count;
  logic status_clear_done;

  apb_regs u_apb_regs (
    .clk                  (clk_apb),
    .rst_n                (rst_apb_n),
    .link_open            (apb_peer_open),
    .link_clear           (apb_peer_clear),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .core_stop            (core_stop),
    .core_stopped_async   (core_stopped),
    .commit_request       (commit_request),
    .commit_settings      (commit_settings),
    .commit_acknowledge   (commit_acknowledge),
    .readout_request      (readout_request),
    .readout_acknowledge  (readout_acknowledge),
    .cal_request          (cal_request),
    .cal_request_write    (cal_request_write),
    .cal_request_pixel    (cal_request_pixel),
    .cal_request_data     (cal_request_data),
    .cal_acknowledge      (cal_acknowledge),
    .cal_acknowledge_data (cal_acknowledge_data),
    .mirror_request       (mirror_request),
    .mirror_acknowledge   (mirror_acknowledge),
    .mirror_frame_count   (mirror_frame_count),
    .mirror_commit_frame  (mirror_commit_frame),
    .mirror_dropped_beats (mirror_dropped_beats),
    .mirror_cluster_count (mirror_cluster_count),
    .mirror_reject_count  (mirror_reject_count),
    .mirror_readout_count (mirror_readout_count),
    .mirror_clear_done    (mirror_clear_done)
  );

  core_bridge u_core_bridge (
    .clk                  (clk_core),
    .clk_free             (clk_core_free),
    .rst_n                (rst_core_centre_n),
    .scan_en              (scan_en),
    .link_open            (apb_core_open),
    .link_clear           (apb_core_clear),
    .commit_request       (commit_request),
    .commit_settings      (commit_settings),
    .commit_acknowledge   (commit_acknowledge),
    .commit_pending       (commit_pending),
    .pending_settings     (pending_settings),
    .commit_take          (commit_take),
    .readout_request      (readout_request),
    .readout_acknowledge  (readout_acknowledge),
    .readout_pending      (readout_pending),
    .readout_take         (readout_take),
    .readout_complete     (readout_complete),
    .cal_request          (cal_request),
    .cal_request_write    (cal_request_write),
    .cal_request_pixel    (cal_request_pixel),
    .cal_request_data     (cal_request_data),
    .cal_acknowledge      (cal_acknowledge),
    .cal_acknowledge_data (cal_acknowledge_data),
    .cal_pending          (cal_pending),
    .cal_pending_write    (cal_pending_write),
    .cal_pending_pixel    (cal_pending_pixel),
    .cal_pending_data     (cal_pending_data),
    .cal_take             (cal_take),
    .cal_complete         (cal_complete),
    .cal_complete_data    (cal_complete_data),
    .mirror_request       (mirror_request),
    .mirror_acknowledge   (mirror_acknowledge),
    .mirror_frame_count   (mirror_frame_count),
    .mirror_commit_frame  (mirror_commit_frame),
    .mirror_dropped_beats (mirror_dropped_beats),
    .mirror_cluster_count (mirror_cluster_count),
    .mirror_reject_count  (mirror_reject_count),
    .mirror_readout_count (mirror_readout_count),
    .mirror_clear_done    (mirror_clear_done),
    .status_frame_count   (status_frame_count),
    .status_commit_frame  (status_commit_frame),
    .status_dropped_beats (status_dropped_beats),
    .status_cluster_count (status_cluster_count),
    .status_reject_count  (status_reject_count),
    .status_readout_count (status_readout_count),
    .status_clear_done    (status_clear_done)
  );

  logic trigger_pulse;

  trigger_edge u_trigger_edge (
    .clk_free      (clk_core_free),
    .rst_n         (rst_core_centre_n),
    .trigger       (frame_trigger),
    .trigger_pulse (trigger_pulse)
  );

  frame_control #(
    .LANES (LANES)
  ) u_frame_control (
    .clk                  (clk_core),
    .rst_n                (rst_core_centre_n),
    .scan_en              (scan_en),
    .rx_link_open         (rx_core_open),
    .fifo_valid           (pixel_valid),
    .fifo_ready           (pixel_ready),
    .fifo_data            (pixel_data),
    .command_valid        (command_valid),
    .command_ready        (command_ready),
    .command              (command),
    .frame_trigger        (trigger_pulse),
    .mailbox_valid        (mailbox_valid),
    .mailbox_write        (mailbox_write),
    .mailbox_pixel        (mailbox_pixel),
    .mailbox_write_data   (mailbox_write_data),
    .mailbox_done         (mailbox_done),
    .mailbox_read_data    (mailbox_read_data),
    .marker_passed        (marker_passed),
    .accepted_count       (accepted_count),
    .rejected_count       (rejected_count),
    .clear_start          (clear_start),
    .clear_done           (clear_done),
    .readout_start        (readout_start),
    .readout_number       (readout_number),
    .readout_frame        (readout_frame),
    .readout_busy         (readout_busy),
    .readout_done         (readout_done),
    .commit_pending       (commit_pending),
    .pending_settings     (pending_settings),
    .commit_take          (commit_take),
    .readout_pending      (readout_pending),
    .readout_take         (readout_take),
    .readout_complete     (readout_complete),
    .cal_pending          (cal_pending),
    .cal_pending_write    (cal_pending_write),
    .cal_pending_pixel    (cal_pending_pixel),
    .cal_pending_data     (cal_pending_data),
    .cal_take             (cal_take),
    .cal_complete         (cal_complete),
    .cal_complete_data    (cal_complete_data),
    .status_frame_count   (status_frame_count),
    .status_commit_frame  (status_commit_frame),
    .status_dropped_beats (status_dropped_beats),
    .status_cluster_count (status_cluster_count),
    .status_reject_count  (status_reject_count),
    .status_readout_count (status_readout_count),
    .status_clear_done    (status_clear_done)
  );

  // cluster pipeline
  logic cluster_valid;
  logic cluster_ready;
  cluster_t cluster;

  cluster_pipeline #(
    .LANES (LANES)
  ) u_cluster_pipeline (
    .clk                (clk_core),
    .rst_n              (rst_core_centre_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .memory_hold        (core_warn),
    .command_valid      (command_valid),
    .command_ready      (command_ready),
    .command            (command),
    .mailbox_valid      (mailbox_valid),
    .mailbox_write      (mailbox_write),
    .mailbox_pixel      (mailbox_pixel),
    .mailbox_write_data (mailbox_write_data),
    .mailbox_done       (mailbox_done),
    .mailbox_read_data  (mailbox_read_data),
    .cluster_valid      (cluster_valid),
    .cluster_ready      (cluster_ready),
    .cluster            (cluster),
    .marker_passed      (marker_passed),
    .accepted_count     (accepted_count),
    .rejected_count     (rejected_count)
  );

  // events and counts leave the queue together
  logic event_valid;
  logic event_ready;
  logic [63:0] event_word;
  logic dispatch_ready;
  logic cluster_fire;

  assign event_valid = cluster_valid & dispatch_ready;
  assign cluster_ready = event_ready & dispatch_ready;
  assign cluster_fire = cluster_valid & cluster_ready;

  event_format u_event_format (
    .cluster (cluster),
    .word    (event_word)
  );

  logic [BANKS-1:0] update_valid;
  logic [BANKS-1:0][8:0] update_address;
  logic [BANKS-1:0] update_ready;

  spectrum_dispatch #(
    .BANKS (BANKS)
  ) u_spectrum_dispatch (
    .clk            (clk_core),
    .rst_n          (rst_core_south_east_n),
    .cluster        (cluster),
    .cluster_valid  (cluster_valid),
    .dispatch_ready (dispatch_ready),
    .fire           (cluster_fire),
    .update_valid   (update_valid),
    .update_address (update_address),
    .update_ready   (update_ready)
  );

  // bin banks
  logic [BANKS-1:0] scan_valid;
  logic [8:0] scan_address;
  logic [BANKS-1:0] scan_data_valid;
  logic [BANKS-1:0][31:0] scan_data;
  logic [BANKS-1:0] bank_idle;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_rst_n;

    assign bank_rst_n = (bank < BANKS / 2) ? rst_core_north_east_n : rst_core_south_east_n;

    bin_bank u_bin_bank (
      .clk             (clk_core),
      .rst_n           (bank_rst_n),
      .scan_mode       (scan_mode),
      .scan_en         (scan_en),
      .update_valid    (update_valid[bank]),
      .update_ready    (update_ready[bank]),
      .update_address  (update_address[bank]),
      .scan_valid      (scan_valid[bank]),
      .scan_address    (scan_address),
      .scan_data_valid (scan_data_valid[bank]),
      .scan_data       (scan_data[bank]),
      .idle            (bank_idle[bank])
    );
  end

  // readout and output
  logic readout_word_valid;
  logic readout_word_ready;
  logic [63:0] readout_word;

  spectrum_readout #(
    .BANKS (BANKS)
  ) u_spectrum_readout (
    .clk             (clk_core),
    .rst_n           (rst_core_south_east_n),
    .scan_en         (scan_en),
    .clear_start     (clear_start),
    .clear_done      (clear_done),
    .readout_start   (readout_start),
    .readout_number  (readout_number),
    .readout_frame   (readout_frame),
    .readout_busy    (readout_busy),
    .readout_done    (readout_done),
    .scan_valid      (scan_valid),
    .scan_address    (scan_address),
    .scan_data_valid (scan_data_valid),
    .scan_data       (scan_data),
    .word_valid      (readout_word_valid),
    .word_ready      (readout_word_ready),
    .word            (readout_word)
  );

  logic output_valid;
  logic output_ready;
  logic [63:0] output_word;

  output_arbiter u_output_arbiter (
    .clk           (clk_core),
    .rst_n         (rst_core_south_east_n),
    .scan_en       (scan_en),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .event_word    (event_word),
    .readout_valid (readout_word_valid),
    .readout_ready (readout_word_ready),
    .readout_word  (readout_word),
    .fifo_valid    (output_valid),
    .fifo_ready    (output_ready),
    .fifo_word     (output_word)
  );

  // event buffer, core to out
  async_fifo #(
    .WIDTH (64),
    .DEPTH (32)
  ) u_event_fifo (
    .scan_en     (scan_en),
    .wr_clk      (clk_core),
    .wr_sync_clk (clk_core_free),
    .wr_rst_n    (rst_core_south_east_n),
    .wr_open     (out_core_open),
    .wr_clear    (out_core_clear),
    .wr_valid    (output_valid),
    .wr_ready    (output_ready),
    .wr_data     (output_word),
    .rd_clk      (clk_out),
    .rd_sync_clk (clk_out),
    .rd_rst_n    (rst_out_n),
    .rd_open     (out_peer_open),
    .rd_clear    (out_peer_clear),
    .rd_valid    (evt_valid),
    .rd_ready    (evt_ready),
    .rd_data     (evt_data)
  );

endmodule
