module frame_control #(
  parameter int unsigned LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // pixel buffer read side
  input  logic                   rx_link_open,
  input  logic                   fifo_valid,
  output logic                   fifo_ready,
  input  logic [128:0]           fifo_data,

  // beat commands
  output logic                   command_valid,
  input  logic                   command_ready,
  output cpr_pkg::beat_command_t command,

  // frame trigger
  input  logic                   frame_trigger,

  // calibration mailbox
  output logic                   mailbox_valid,
  output logic                   mailbox_write,
  output logic [11:0]            mailbox_pixel,
  output logic [31:0]            mailbox_write_data,
  input  logic                   mailbox_done,
  input  logic [31:0]            mailbox_read_data,

  // cluster queue
  input  logic                   marker_passed,
  input  logic [2:0]             accepted_count,
  input  logic [2:0]             rejected_count,

  // spectrum readout
  output logic                   clear_start,
  input  logic                   clear_done,
  output logic                   readout_start,
  output logic [15:0]            readout_number,
  output logic [15:0]            readout_frame,
  input  logic                   readout_busy,
  input  logic                   readout_done,

  // core bridge
  input  logic                   commit_pending,
  input  cpr_pkg::settings_t     pending_settings,
  output logic                   commit_take,
  input  logic                   readout_pending,
  output logic                   readout_take,
  output logic                   readout_complete,
  input  logic                   cal_pending,
  input  logic                   cal_pending_write,
  input  logic [11:0]            cal_pending_pixel,
  input  logic [31:0]            cal_pending_data,
  output logic                   cal_take,
  output logic                   cal_complete,
  output logic [31:0]            cal_complete_data,
  output logic [15:0]            status_frame_count,
  output logic [15:0]            status_commit_frame,
  output logic [15:0]            status_dropped_beats,
  output logic [31:0]            status_cluster_count,
  output logic [31:0]            status_reject_count,
  output logic [15:0]            status_readout_count,
  output logic                   status_clear_done
);

  import cpr_pkg::*;

  localparam settings_t SETTINGS_RESET = '{
    seed_threshold: 16'h0100,
    pileup_limit:   16'h0400,
    bin_offset:     20'h0_0000,
    bin_shift:      4'h4
  };

  // the wait counts 6 down to 0 after marker_passed, which puts readout_start
  // 8 cycles after it
  localparam logic [2:0] READOUT_DELAY = 3'd6;

  typedef enum logic [2:0] {
    READOUT_IDLE,
    READOUT_MARKER,
    READOUT_PASS,
    READOUT_WAIT,
    READOUT_RUN
  } readout_state_t;

  logic            trigger_sample;
  logic            trigger_previous;
  logic            trigger;

  logic            clear_issued;
  logic            clear_complete;

  logic            frame_active;
  logic [8:0]      beat_index;
  logic            flush_active;
  logic [3:0]      flush_index;
  logic [15:0]     frame_number;
  logic [15:0]     current_frame;
  settings_t       active_settings;
  settings_t       frame_settings;

  logic            command_free;
  logic            intake_open;
  logic            first_beat;
  logic            abort_needed;
  logic            link_closed;
  logic            marker_waiting;
  logic            cal_idle;
  logic            beat_slot;
  logic            read_pixel;
  logic            read_first;
  logic            drop_beat;
  logic            issue_flush;
  logic            issue_abort;
  logic            issue_marker;
  logic            issue_command;
  logic            pixel_in_register;
  beat_command_t   command_next;

  readout_state_t  readout_state;
  logic [2:0]      readout_delay;

  logic [2:0]      accepted_sample;
  logic [2:0]      rejected_sample;
  logic [15:0]     commit_frame;
  logic [15:0]     dropped_beats;
  logic [31:0]     cluster_count;
  logic [31:0]     reject_count;
  logic [15:0]     readout_count;

  // bank clocks
  logic            command_clock;
  logic            frame_start_load;
  logic            frame_start_clock;
  logic            commit_load;
  logic            commit_clock;
  logic            readout_take_clock;
  logic            readout_count_clock;
  logic            mailbox_request_clock;
  logic            mailbox_result_load;
  logic            mailbox_result_clock;
  logic            count_load;
  logic            count_clock;
  logic            dropped_clock;

  // trigger edge
  // both flops leave reset at 1, so a trigger held high through a core reset
  // is not seen when the reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_sample <= 1'b1;
      trigger_previous <= 1'b1;
    end else begin
      trigger_sample <= frame_trigger;
      trigger_previous <= trigger_sample;
    end
  end

  assign trigger = trigger_sample & ~trigger_previous;

  // bin clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_issued <= 1'b0;
      clear_start <= 1'b0;
      clear_complete <= 1'b0;
    end else begin
      clear_issued <= 1'b1;
      clear_start <= ~clear_issued;
      if (clear_issued && !clear_start && clear_done) begin
        clear_complete <= 1'b1;
      end
    end
  end

  // intake decisions
  assign command_free = ~command_valid | command_ready;
  assign intake_open = clear_complete & rx_link_open;
  assign first_beat = fifo_valid & fifo_data[128];
  assign abort_needed = frame_active & (~rx_link_open | link_closed | first_beat);
  assign marker_waiting = readout_state == READOUT_MARKER;
  assign cal_idle = ~cal_pending & ~mailbox_valid;

  assign issue_flush = command_free & flush_active;
  assign issue_abort = command_free & ~flush_active & abort_needed;
  assign issue_marker = command_free & ~flush_active & ~abort_needed & marker_waiting;
  assign beat_slot = command_free & ~flush_active & ~abort_needed & ~marker_waiting
                   & intake_open & fifo_valid;
  assign read_pixel = beat_slot & frame_active;
  assign read_first = beat_slot & ~frame_active & fifo_data[128] & cal_idle & ~trigger;
  assign drop_beat = intake_open & fifo_valid & ~frame_active & ~fifo_data[128];
  assign issue_command = issue_flush | issue_abort | issue_marker | read_pixel | read_first;

  assign fifo_ready = read_pixel | read_first | drop_beat;

  // rx link closure held until its abort issues
  // the cluster queue can hold the command register for longer than the link
  // takes to close and open again, so the closure must not be seen as a level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_closed <= 1'b0;
    end else if (issue_abort) begin
      link_closed <= 1'b0;
    end else if (frame_active && !rx_link_open) begin
      link_closed <= 1'b1;
    end
  end

  // next command
  always_comb begin
    command_next = '0;
    command_next.frame = current_frame;
    command_next.settings = frame_settings;
    if (flush_active) begin
      command_next.kind = COMMAND_FLUSH;
      command_next.row = flush_index[3] ? 7'd65 : 7'd64;
      command_next.beat = flush_index[3] ? 3'd0 : flush_index[2:0];
    end else if (abort_needed) begin
      command_next.kind = COMMAND_ABORT;
    end else if (marker_waiting) begin
      command_next.kind = COMMAND_MARKER;
    end else begin
      command_next.kind = COMMAND_PIXEL;
      command_next.pixels = fifo_data[127:0];
      if (frame_active) begin
        command_next.row = {1'b0, beat_index[8:3]};
        command_next.beat = beat_index[2:0];
      end else begin
        command_next.frame = frame_number;
        command_next.settings = active_settings;
      end
    end
  end

  // command register and frame sequence
  // every issue term already includes command_free, so issue_command is the
  // whole load condition of the command and of the beat and flush state
  clock_gate u_command_gate (
    .clk_in      (clk),
    .enable      (issue_command),
    .test_enable (scan_en),
    .clk_out     (command_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (command_free) begin
      command_valid <= issue_command;
    end
  end

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= command_next;
    end
  end

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      beat_index <= '0;
      flush_active <= 1'b0;
      flush_index <= '0;
    end else begin
      if (read_first) begin
        frame_active <= 1'b1;
        beat_index <= 9'd1;
      end else if (read_pixel) begin
        beat_index <= beat_index + 9'd1;
        if (beat_index == 9'd511) begin
          frame_active <= 1'b0;
          flush_active <= 1'b1;
          flush_index <= '0;
        end
      end else if (issue_abort) begin
        frame_active <= 1'b0;
      end
      if (issue_flush) begin
        flush_index <= flush_index + 4'd1;
        if (flush_index == 4'd8) begin
          flush_active <= 1'b0;
        end
      end
    end
  end

  // frame number and settings at a first beat
  // the settings gates also open in reset, since the defaults are not zero and
  // a reset held from time zero gives the simulator no falling edge
  assign frame_start_load = read_first | ~rst_n;

  clock_gate u_frame_start_gate (
    .clk_in      (clk),
    .enable      (frame_start_load),
    .test_enable (scan_en),
    .clk_out     (frame_start_clock)
  );

  always_ff @(posedge frame_start_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      current_frame <= '0;
      frame_settings <= SETTINGS_RESET;
    end else begin
      frame_number <= frame_number + 16'd1;
      current_frame <= frame_number;
      frame_settings <= active_settings;
    end
  end

  // commit at a trigger
  // no first beat is read in the trigger cycle, so frame_number is the number
  // of the next first beat and no intake path reaches the trigger logic.
  assign commit_take = trigger & commit_pending;

  assign commit_load = commit_take | ~rst_n;

  clock_gate u_commit_gate (
    .clk_in      (clk),
    .enable      (commit_load),
    .test_enable (scan_en),
    .clk_out     (commit_clock)
  );

  always_ff @(posedge commit_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_settings <= SETTINGS_RESET;
      commit_frame <= '0;
    end else begin
      active_settings <= pending_settings;
      commit_frame <= frame_number;
    end
  end

  // readout sequence
  assign readout_take = trigger & readout_pending & clear_complete & ~readout_busy
                      & (readout_state == READOUT_IDLE);
  assign readout_complete = (readout_state == READOUT_RUN) & readout_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_state <= READOUT_IDLE;
      readout_delay <= '0;
      readout_start <= 1'b0;
    end else begin
      readout_start <= 1'b0;
      case (readout_state)
        READOUT_IDLE: begin
          if (readout_take) begin
            readout_state <= READOUT_MARKER;
          end
        end
        READOUT_MARKER: begin
          if (issue_marker) begin
            readout_state <= READOUT_PASS;
          end
        end
        READOUT_PASS: begin
          if (marker_passed) begin
            readout_state <= READOUT_WAIT;
            readout_delay <= READOUT_DELAY;
          end
        end
        READOUT_WAIT: begin
          readout_delay <= readout_delay - 3'd1;
          if (readout_delay == 3'd0) begin
            readout_state <= READOUT_RUN;
            readout_start <= 1'b1;
          end
        end
        READOUT_RUN: begin
          if (readout_done) begin
            readout_state <= READOUT_IDLE;
          end
        end
        default: begin
          readout_state <= READOUT_IDLE;
        end
      endcase
    end
  end

  // readout number and frame at a take
  clock_gate u_readout_take_gate (
    .clk_in      (clk),
    .enable      (readout_take),
    .test_enable (scan_en),
    .clk_out     (readout_take_clock)
  );

  always_ff @(posedge readout_take_clock or negedge rst_n) begin
    if (!rst_n) begin
      readout_number <= '0;
      readout_frame <= '0;
    end else begin
      readout_number <= readout_count;
      readout_frame <= frame_number;
    end
  end

  clock_gate u_readout_count_gate (
    .clk_in      (clk),
    .enable      (readout_complete),
    .test_enable (scan_en),
    .clk_out     (readout_count_clock)
  );

  always_ff @(posedge readout_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      readout_count <= '0;
    end else begin
      readout_count <= readout_count + 16'd1;
    end
  end

  // calibration mailbox
  // the access starts between frames, once the last pixel beat has left the
  // command register.
  assign pixel_in_register = command_valid & (command.kind == COMMAND_PIXEL);
  assign cal_take = cal_pending & ~mailbox_valid & ~frame_active & ~pixel_in_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mailbox_valid <= 1'b0;
      cal_complete <= 1'b0;
    end else begin
      cal_complete <= mailbox_valid & mailbox_done;
      if (cal_take) begin
        mailbox_valid <= 1'b1;
      end else if (mailbox_valid && mailbox_done) begin
        mailbox_valid <= 1'b0;
      end
    end
  end

  clock_gate u_mailbox_request_gate (
    .clk_in      (clk),
    .enable      (cal_take),
    .test_enable (scan_en),
    .clk_out     (mailbox_request_clock)
  );

  always_ff @(posedge mailbox_request_clock or negedge rst_n) begin
    if (!rst_n) begin
      mailbox_write <= 1'b0;
      mailbox_pixel <= '0;
      mailbox_write_data <= '0;
    end else begin
      mailbox_write <= cal_pending_write;
      mailbox_pixel <= cal_pending_pixel;
      mailbox_write_data <= cal_pending_data;
    end
  end

  // cal_take needs mailbox_valid low, so it never meets a result
  assign mailbox_result_load = mailbox_valid & mailbox_done;

  clock_gate u_mailbox_result_gate (
    .clk_in      (clk),
    .enable      (mailbox_result_load),
    .test_enable (scan_en),
    .clk_out     (mailbox_result_clock)
  );

  always_ff @(posedge mailbox_result_clock or negedge rst_n) begin
    if (!rst_n) begin
      cal_complete_data <= '0;
    end else begin
      cal_complete_data <= mailbox_read_data;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_sample <= '0;
      rejected_sample <= '0;
    end else begin
      accepted_sample <= accepted_count;
      rejected_sample <= rejected_count;
    end
  end

  // a zero sample leaves its count unchanged
  assign count_load = (|accepted_sample) | (|rejected_sample);

  clock_gate u_count_gate (
    .clk_in      (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .clk_out     (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      cluster_count <= '0;
      reject_count <= '0;
    end else begin
      cluster_count <= cluster_count + 32'(accepted_sample);
      reject_count <= reject_count + 32'(rejected_sample);
    end
  end

  clock_gate u_dropped_gate (
    .clk_in      (clk),
    .enable      (drop_beat),
    .test_enable (scan_en),
    .clk_out     (dropped_clock)
  );

  // saturates at 0xFFFF, so that a long run of dropped beats never reads as a small count;
  // the beat is dropped all the same (fifo_ready)
  always_ff @(posedge dropped_clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped_beats <= '0;
    end else if (dropped_beats != 16'hFFFF) begin
      dropped_beats <= dropped_beats + 16'd1;
    end
  end

  // status for the mirror
  assign status_frame_count = frame_number;
  assign status_commit_frame = commit_frame;
  assign status_dropped_beats = dropped_beats;
  assign status_cluster_count = cluster_count;
  assign status_reject_count = reject_count;
  assign status_readout_count = readout_count;
  assign status_clear_done = clear_complete;

endmodule
