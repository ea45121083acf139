module core_bridge (
  input  logic               clk,
  input  logic               clk_free,
  input  logic               rst_n,
  input  logic               scan_en,

  // apb link, core side
  input  logic               link_open,
  input  logic               link_clear,

  // commit handshake
  input  logic               commit_request,
  input  cpr_pkg::settings_t commit_settings,
  output logic               commit_acknowledge,
  output logic               commit_pending,
  output cpr_pkg::settings_t pending_settings,
  input  logic               commit_take,

  // readout handshake
  input  logic               readout_request,
  output logic               readout_acknowledge,
  output logic               readout_pending,
  input  logic               readout_take,
  input  logic               readout_complete,

  // calibration mailbox handshake
  input  logic               cal_request,
  input  logic               cal_request_write,
  input  logic [11:0]        cal_request_pixel,
  input  logic [31:0]        cal_request_data,
  output logic               cal_acknowledge,
  output logic [31:0]        cal_acknowledge_data,
  output logic               cal_pending,
  output logic               cal_pending_write,
  output logic [11:0]        cal_pending_pixel,
  output logic [31:0]        cal_pending_data,
  input  logic               cal_take,
  input  logic               cal_complete,
  input  logic [31:0]        cal_complete_data,

  // status mirror handshake
  input  logic               mirror_request,
  output logic               mirror_acknowledge,
  output logic [15:0]        mirror_frame_count,
  output logic [15:0]        mirror_commit_frame,
  output logic [15:0]        mirror_dropped_beats,
  output logic [31:0]        mirror_cluster_count,
  output logic [31:0]        mirror_reject_count,
  output logic [15:0]        mirror_readout_count,
  output logic               mirror_clear_done,

  // status from frame control
  input  logic [15:0]        status_frame_count,
  input  logic [15:0]        status_commit_frame,
  input  logic [15:0]        status_dropped_beats,
  input  logic [31:0]        status_cluster_count,
  input  logic [31:0]        status_reject_count,
  input  logic [15:0]        status_readout_count,
  input  logic               status_clear_done
);

  localparam cpr_pkg::settings_t SETTINGS_RESET = '{
    seed_threshold: 16'h0100,
    pileup_limit:   16'h0400,
    bin_offset:     20'h0_0000,
    bin_shift:      4'h4
  };

  logic commit_request_sync;
  logic readout_request_sync;
  logic cal_request_sync;
  logic mirror_request_sync;
  logic readout_active;
  logic cal_active;

  // data word loads and their clocks
  logic settings_load;
  logic settings_clock;
  logic cal_request_load;
  logic cal_request_clock;
  logic cal_acknowledge_load;
  logic cal_acknowledge_clock;
  logic mirror_load;
  logic mirror_clock;

  // synchronizers from the apb domain
  // these run on the free clock so that their outputs are current in the
  // first cycle after the root gate opens again.
  sync_2ff #(
    .WIDTH (4)
  ) u_request_sync (
    .clk      (clk_free),
    .rst_n    (rst_n),
    .async_in ({commit_request, readout_request, cal_request, mirror_request}),
    .sync_out ({commit_request_sync, readout_request_sync, cal_request_sync, mirror_request_sync})
  );

  // commit
  // the handshake flags stay on the core clock because the link clear resets
  // them; only the data words sit behind gates, each opened by its own load
  assign settings_load = ~link_clear & ~commit_pending & link_open
                       & (commit_request_sync != commit_acknowledge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else if (link_clear) begin
      commit_pending <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else if (commit_pending) begin
      if (commit_take) begin
        commit_pending <= 1'b0;
        commit_acknowledge <= ~commit_acknowledge;
      end
    end else if (settings_load) begin
      commit_pending <= 1'b1;
    end
  end

  // open in reset too, since the defaults are not zero and a reset held from
  // time zero gives the simulator no falling edge
  clock_gate u_settings_gate (
    .clk_in      (clk),
    .enable      (settings_load | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_settings <= SETTINGS_RESET;
    end else begin
      pending_settings <= commit_settings;
    end
  end

  // readout
  // the acknowledge waits for the trailer. A readout taken before a clear of
  // the link is no longer active, and its end must not toggle the acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
      readout_active <= 1'b0;
      readout_acknowledge <= 1'b0;
    end else if (link_clear) begin
      readout_pending <= 1'b0;
      readout_active <= 1'b0;
      readout_acknowledge <= 1'b0;
    end else begin
      if (readout_pending) begin
        if (readout_take) begin
          readout_pending <= 1'b0;
          readout_active <= 1'b1;
        end
      end else if (link_open && !readout_active && readout_request_sync != readout_acknowledge) begin
        readout_pending <= 1'b1;
      end
      if (readout_active && readout_complete) begin
        readout_active <= 1'b0;
        readout_acknowledge <= ~readout_acknowledge;
      end
    end
  end

  // calibration mailbox
  assign cal_request_load = ~link_clear & ~cal_pending & link_open & ~cal_active
                          & (cal_request_sync != cal_acknowledge);
  assign cal_acknowledge_load = ~link_clear & cal_active & cal_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_pending <= 1'b0;
      cal_active <= 1'b0;
      cal_acknowledge <= 1'b0;
    end else if (link_clear) begin
      cal_pending <= 1'b0;
      cal_active <= 1'b0;
      cal_acknowledge <= 1'b0;
    end else begin
      if (cal_pending) begin
        if (cal_take) begin
          cal_pending <= 1'b0;
          cal_active <= 1'b1;
        end
      end else if (cal_request_load) begin
        cal_pending <= 1'b1;
      end
      if (cal_acknowledge_load) begin
        cal_active <= 1'b0;
        cal_acknowledge <= ~cal_acknowledge;
      end
    end
  end

  clock_gate u_cal_request_gate (
    .clk_in      (clk),
    .enable      (cal_request_load),
    .test_enable (scan_en),
    .clk_out     (cal_request_clock)
  );

  always_ff @(posedge cal_request_clock or negedge rst_n) begin
    if (!rst_n) begin
      cal_pending_write <= 1'b0;
      cal_pending_pixel <= '0;
      cal_pending_data <= '0;
    end else begin
      cal_pending_write <= cal_request_write;
      cal_pending_pixel <= cal_request_pixel;
      cal_pending_data <= cal_request_data;
    end
  end

  clock_gate u_cal_acknowledge_gate (
    .clk_in      (clk),
    .enable      (cal_acknowledge_load),
    .test_enable (scan_en),
    .clk_out     (cal_acknowledge_clock)
  );

  always_ff @(posedge cal_acknowledge_clock or negedge rst_n) begin
    if (!rst_n) begin
      cal_acknowledge_data <= '0;
    end else begin
      cal_acknowledge_data <= cal_complete_data;
    end
  end

  // status mirror capture
  assign mirror_load = ~link_clear & link_open & (mirror_request_sync != mirror_acknowledge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_acknowledge <= 1'b0;
    end else if (link_clear) begin
      mirror_acknowledge <= 1'b0;
    end else if (mirror_load) begin
      mirror_acknowledge <= mirror_request_sync;
    end
  end

  clock_gate u_mirror_gate (
    .clk_in      (clk),
    .enable      (mirror_load),
    .test_enable (scan_en),
    .clk_out     (mirror_clock)
  );

  always_ff @(posedge mirror_clock or negedge rst_n) begin
    if (!rst_n) begin
      mirror_frame_count <= '0;
      mirror_commit_frame <= '0;
      mirror_dropped_beats <= '0;
      mirror_cluster_count <= '0;
      mirror_reject_count <= '0;
      mirror_readout_count <= '0;
      mirror_clear_done <= 1'b0;
    end else begin
      mirror_frame_count <= status_frame_count;
      mirror_commit_frame <= status_commit_frame;
      mirror_dropped_beats <= status_dropped_beats;
      mirror_cluster_count <= status_cluster_count;
      mirror_reject_count <= status_reject_count;
      mirror_readout_count <= status_readout_count;
      mirror_clear_done <= status_clear_done;
    end
  end

endmodule
