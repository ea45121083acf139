module apb_regs (
  input  logic               clk,
  input  logic               rst_n,

  // apb link, peer side
  input  logic               link_open,
  input  logic               link_clear,

  // apb completer
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  // clock stop
  output logic               core_stop,
  input  logic               core_stopped_async,

  // commit handshake
  output logic               commit_request,
  output cpr_pkg::settings_t commit_settings,
  input  logic               commit_acknowledge,

  // readout handshake
  output logic               readout_request,
  input  logic               readout_acknowledge,

  // calibration mailbox handshake
  output logic               cal_request,
  output logic               cal_request_write,
  output logic [11:0]        cal_request_pixel,
  output logic [31:0]        cal_request_data,
  input  logic               cal_acknowledge,
  input  logic [31:0]        cal_acknowledge_data,

  // status mirror handshake
  output logic               mirror_request,
  input  logic               mirror_acknowledge,
  input  logic [15:0]        mirror_frame_count,
  input  logic [15:0]        mirror_commit_frame,
  input  logic [15:0]        mirror_dropped_beats,
  input  logic [31:0]        mirror_cluster_count,
  input  logic [31:0]        mirror_reject_count,
  input  logic [15:0]        mirror_readout_count,
  input  logic               mirror_clear_done
);

  // register map
  localparam logic [11:0] ADDRESS_ID             = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL        = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND        = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS         = 12'h00C;
  localparam logic [11:0] ADDRESS_SEED_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDRESS_PILEUP_LIMIT   = 12'h014;
  localparam logic [11:0] ADDRESS_BIN_OFFSET     = 12'h018;
  localparam logic [11:0] ADDRESS_BIN_SHIFT      = 12'h01C;
  localparam logic [11:0] ADDRESS_FRAME_COUNT    = 12'h020;
  localparam logic [11:0] ADDRESS_COMMIT_FRAME   = 12'h024;
  localparam logic [11:0] ADDRESS_DROPPED_BEATS  = 12'h028;
  localparam logic [11:0] ADDRESS_CLUSTER_COUNT  = 12'h02C;
  localparam logic [11:0] ADDRESS_REJECT_COUNT   = 12'h030;
  localparam logic [11:0] ADDRESS_READOUT_COUNT  = 12'h034;
  localparam logic [11:0] ADDRESS_CAL_PIXEL      = 12'h040;
  localparam logic [11:0] ADDRESS_CAL_WRITE_DATA = 12'h044;
  localparam logic [11:0] ADDRESS_CAL_COMMAND    = 12'h048;
  localparam logic [11:0] ADDRESS_CAL_READ_DATA  = 12'h04C;

  // ID: bits 31:8 are the design's, bits 7:0 the metal revision
  localparam logic [23:0] ID_DESIGN = 24'h43_5052;
  localparam logic [7:0] ID_REVISION = 8'h02;

  localparam cpr_pkg::settings_t SETTINGS_RESET = '{
    seed_threshold: 16'h0100,
    pileup_limit:   16'h0400,
    bin_offset:     20'h0_0000,
    bin_shift:      4'h4
  };

  typedef struct packed {
    logic control;
    logic seed_threshold;
    logic pileup_limit;
    logic bin_offset;
    logic bin_shift;
    logic cal_pixel;
    logic cal_write_data;
    logic commit;
    logic readout;
    logic cal_command;
    logic clear_link_lost;
  } write_select_t;

  logic               commit_acknowledge_sync;
  logic               readout_acknowledge_sync;
  logic               cal_acknowledge_sync;
  logic               mirror_acknowledge_sync;
  logic               core_stopped;

  logic               commit_pending;
  logic               readout_pending;
  logic               cal_busy;
  logic               cal_acknowledge_seen;

  cpr_pkg::settings_t shadow;
  logic [11:0]        cal_pixel;
  logic [31:0]        cal_write_data;
  logic [31:0]        cal_read_data;

  logic               link_open_previous;
  logic               link_lost;

  logic               mirror_busy;
  logic               mirror_valid;
  logic [15:0]        mirrored_frame_count;
  logic [15:0]        mirrored_commit_frame;
  logic [15:0]        mirrored_dropped_beats;
  logic [31:0]        mirrored_cluster_count;
  logic [31:0]        mirrored_reject_count;
  logic [15:0]        mirrored_readout_count;
  logic               mirrored_clear_done;

  // the metal revision's eight nets, kept through synthesis
  (* keep *) logic [7:0] revision;

  logic               access_end;
  logic               decode;
  logic [31:0]        read_value;
  logic               address_known;
  logic               read_only;
  logic               command_refused;
  logic               cal_command_refused;
  logic               access_error;
  write_select_t      write_select_next;
  write_select_t      write_select;

  // synchronizers from the core
  sync_2ff #(
    .WIDTH (4)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({commit_acknowledge, readout_acknowledge, cal_acknowledge, mirror_acknowledge}),
    .sync_out ({commit_acknowledge_sync, readout_acknowledge_sync, cal_acknowledge_sync,
                mirror_acknowledge_sync})
  );

  sync_2ff u_stopped_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_stopped_async),
    .sync_out (core_stopped)
  );

  // metal revision: one tie-high and tie-low pair per bit
  revision_bits #(
    .REVISION (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // handshake status
  assign commit_pending = link_open & (commit_request ^ commit_acknowledge_sync);
  assign readout_pending = link_open & (readout_request ^ readout_acknowledge_sync);
  assign cal_busy = link_open & (cal_request ^ cal_acknowledge_seen);

  // access phases
  // the response is decoded at every edge of an access that does not end it,
  // so an access held in its access phase through a reset is still decoded.
  assign access_end = apb_psel & apb_penable & apb_pready;
  assign decode = apb_psel & ~access_end;

  // read data and address decode
  always_comb begin
    read_value = '0;
    address_known = 1'b1;
    read_only = 1'b0;
    case (apb_paddr)
      ADDRESS_ID: begin
        read_value = {ID_DESIGN, revision};
        read_only = 1'b1;
      end
      ADDRESS_CONTROL: begin
        read_value[0] = core_stop;
      end
      ADDRESS_COMMAND: begin
      end
      ADDRESS_STATUS: begin
        read_value[7:0] = {link_lost, mirrored_clear_done, core_stopped, cal_busy,
                           readout_pending, commit_pending, mirror_valid, link_open};
        read_only = 1'b1;
      end
      ADDRESS_SEED_THRESHOLD: begin
        read_value[15:0] = shadow.seed_threshold;
      end
      ADDRESS_PILEUP_LIMIT: begin
        read_value[15:0] = shadow.pileup_limit;
      end
      ADDRESS_BIN_OFFSET: begin
        read_value[19:0] = shadow.bin_offset;
      end
      ADDRESS_BIN_SHIFT: begin
        read_value[3:0] = shadow.bin_shift;
      end
      ADDRESS_FRAME_COUNT: begin
        read_value[15:0] = mirrored_frame_count;
        read_only = 1'b1;
      end
      ADDRESS_COMMIT_FRAME: begin
        read_value[15:0] = mirrored_commit_frame;
        read_only = 1'b1;
      end
      ADDRESS_DROPPED_BEATS: begin
        read_value[15:0] = mirrored_dropped_beats;
        read_only = 1'b1;
      end
      ADDRESS_CLUSTER_COUNT: begin
        read_value = mirrored_cluster_count;
        read_only = 1'b1;
      end
      ADDRESS_REJECT_COUNT: begin
        read_value = mirrored_reject_count;
        read_only = 1'b1;
      end
      ADDRESS_READOUT_COUNT: begin
        read_value[15:0] = mirrored_readout_count;
        read_only = 1'b1;
      end
      ADDRESS_CAL_PIXEL: begin
        read_value[11:0] = cal_pixel;
      end
      ADDRESS_CAL_WRITE_DATA: begin
        read_value = cal_write_data;
      end
      ADDRESS_CAL_COMMAND: begin
      end
      ADDRESS_CAL_READ_DATA: begin
        read_value = cal_read_data;
        read_only = 1'b1;
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  // refusals
  assign command_refused = (apb_pwdata[0] & (commit_pending | ~link_open))
                         | (apb_pwdata[1] & (readout_pending | ~link_open));
  assign cal_command_refused = (apb_pwdata[0] | apb_pwdata[1])
                             & (cal_busy | (apb_pwdata[0] & apb_pwdata[1]) | ~link_open);

  always_comb begin
    access_error = ~address_known;
    if (apb_pwrite && read_only) begin
      access_error = 1'b1;
    end
    if (apb_pwrite && apb_paddr == ADDRESS_COMMAND && command_refused) begin
      access_error = 1'b1;
    end
    if (apb_pwrite && apb_paddr == ADDRESS_CAL_COMMAND && cal_command_refused) begin
      access_error = 1'b1;
    end
  end

  // write selects
  always_comb begin
    write_select_next = '0;
    if (apb_pwrite && !access_error) begin
      write_select_next.control = apb_paddr == ADDRESS_CONTROL;
      write_select_next.seed_threshold = apb_paddr == ADDRESS_SEED_THRESHOLD;
      write_select_next.pileup_limit = apb_paddr == ADDRESS_PILEUP_LIMIT;
      write_select_next.bin_offset = apb_paddr == ADDRESS_BIN_OFFSET;
      write_select_next.bin_shift = apb_paddr == ADDRESS_BIN_SHIFT;
      write_select_next.cal_pixel = apb_paddr == ADDRESS_CAL_PIXEL;
      write_select_next.cal_write_data = apb_paddr == ADDRESS_CAL_WRITE_DATA;
      write_select_next.commit = (apb_paddr == ADDRESS_COMMAND) & apb_pwdata[0];
      write_select_next.readout = (apb_paddr == ADDRESS_COMMAND) & apb_pwdata[1];
      write_select_next.cal_command = (apb_paddr == ADDRESS_CAL_COMMAND)
                                    & (apb_pwdata[0] | apb_pwdata[1]);
      write_select_next.clear_link_lost = (apb_paddr == ADDRESS_COMMAND) & apb_pwdata[2];
    end
  end

  // registered response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      write_select <= '0;
    end else begin
      apb_pready <= 1'b1;
      if (decode) begin
        apb_prdata <= apb_pwrite ? '0 : read_value;
        apb_pslverr <= access_error;
        write_select <= write_select_next;
      end else if (access_end) begin
        write_select <= '0;
      end
    end
  end

  // control, shadows and calibration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_stop <= 1'b0;
      shadow <= SETTINGS_RESET;
      cal_pixel <= '0;
      cal_write_data <= '0;
    end else if (access_end) begin
      if (write_select.control) begin
        core_stop <= apb_pwdata[0];
      end
      if (write_select.seed_threshold) begin
        shadow.seed_threshold <= apb_pwdata[15:0];
      end
      if (write_select.pileup_limit) begin
        shadow.pileup_limit <= apb_pwdata[15:0];
      end
      if (write_select.bin_offset) begin
        shadow.bin_offset <= apb_pwdata[19:0];
      end
      if (write_select.bin_shift) begin
        shadow.bin_shift <= apb_pwdata[3:0];
      end
      if (write_select.cal_pixel) begin
        cal_pixel <= apb_pwdata[11:0];
      end
      if (write_select.cal_write_data) begin
        cal_write_data <= apb_pwdata;
      end
    end
  end

  // commit request
  // an access decoded while the link was open but ending after it closed
  // gives OKAY and starts nothing, as the clear drops pending commands anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      commit_settings <= SETTINGS_RESET;
    end else if (link_clear) begin
      commit_request <= 1'b0;
    end else if (access_end && write_select.commit && link_open) begin
      commit_request <= ~commit_request;
      commit_settings <= shadow;
    end
  end

  // readout request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_request <= 1'b0;
    end else if (link_clear) begin
      readout_request <= 1'b0;
    end else if (access_end && write_select.readout && link_open) begin
      readout_request <= ~readout_request;
    end
  end

  // calibration mailbox
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_request <= 1'b0;
      cal_request_write <= 1'b0;
      cal_request_pixel <= '0;
      cal_request_data <= '0;
      cal_acknowledge_seen <= 1'b0;
      cal_read_data <= '0;
    end else if (link_clear) begin
      cal_request <= 1'b0;
      cal_acknowledge_seen <= 1'b0;
    end else if (link_open) begin
      if (access_end && write_select.cal_command) begin
        cal_request <= ~cal_request;
        cal_request_write <= apb_pwdata[0];
        cal_request_pixel <= cal_pixel;
        cal_request_data <= cal_write_data;
      end
      if (cal_acknowledge_sync != cal_acknowledge_seen) begin
        cal_acknowledge_seen <= cal_acknowledge_sync;
        if (!cal_request_write) begin
          cal_read_data <= cal_acknowledge_data;
        end
      end
    end
  end

  // lost link, sticky until cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_open_previous <= 1'b0;
      link_lost <= 1'b0;
    end else begin
      link_open_previous <= link_open;
      if (link_open_previous && !link_open) begin
        link_lost <= 1'b1;
      end else if (access_end && write_select.clear_link_lost) begin
        link_lost <= 1'b0;
      end
    end
  end

  // status mirror refresh
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_request <= 1'b0;
      mirror_busy <= 1'b0;
      mirror_valid <= 1'b0;
      mirrored_frame_count <= '0;
      mirrored_commit_frame <= '0;
      mirrored_dropped_beats <= '0;
      mirrored_cluster_count <= '0;
      mirrored_reject_count <= '0;
      mirrored_readout_count <= '0;
      mirrored_clear_done <= 1'b0;
    end else if (link_clear) begin
      mirror_request <= 1'b0;
      mirror_busy <= 1'b0;
      mirror_valid <= 1'b0;
      mirrored_frame_count <= '0;
      mirrored_commit_frame <= '0;
      mirrored_dropped_beats <= '0;
      mirrored_cluster_count <= '0;
      mirrored_reject_count <= '0;
      mirrored_readout_count <= '0;
      mirrored_clear_done <= 1'b0;
    end else if (link_open) begin
      if (!mirror_busy) begin
        mirror_request <= ~mirror_request;
        mirror_busy <= 1'b1;
      end else if (mirror_acknowledge_sync == mirror_request) begin
        mirror_request <= ~mirror_request;
        mirror_valid <= 1'b1;
        mirrored_frame_count <= mirror_frame_count;
        mirrored_commit_frame <= mirror_commit_frame;
        mirrored_dropped_beats <= mirror_dropped_beats;
        mirrored_cluster_count <= mirror_cluster_count;
        mirrored_reject_count <= mirror_reject_count;
        mirrored_readout_count <= mirror_readout_count;
        mirrored_clear_done <= mirror_clear_done;
      end
    end
  end

endmodule
