// Burst stages of one slot
module burst_slot #(
  parameter int TAKEOVER_COUNT = 40,
  parameter int SILENT_COUNT = 24,
  parameter int LATE_COUNT = 10
) (
  input  logic        clk,
  input  logic        rst,

  // frame tick of this slot
  input  logic        tick,
  input  logic        before_tick,
  input  logic        release_point,
  input  logic [31:0] window_frame,
  input  logic [31:0] takeover_frame,

  // pop into the next stage
  input  logic        pop_load,
  input  logic [7:0]  pop_onu,
  input  logic [31:0] pop_start,
  input  logic [15:0] pop_length,
  output logic        accept,

  // detection event
  input  logic        detect_load,
  input  logic [15:0] detect_freq,
  input  logic [8:0]  detect_peak,

  // frozen state event
  input  logic        freeze_load,
  input  logic [23:0] freeze_phase,
  input  logic [23:0] freeze_freq,
  input  logic [11:0] freeze_gain,

  // record engine
  output logic        writeback_request,
  output logic        released,
  input  logic        writeback_done,
  output logic        reload_waiting,
  output logic        reload_request,
  output logic        reload_late,
  output logic        reload_fresh,
  output logic        reload_pending,
  output logic        reload_deadline,
  input  logic        reload_load,
  input  logic        reload_stale,
  input  logic [23:0] reload_phase,
  input  logic [11:0] reload_gain,
  output logic        held,
  output logic [7:0]  held_onu,
  output logic        track_owner,
  output logic [7:0]  track_onu,
  output logic [31:0] track_frame,
  output logic [23:0] buffer_phase,
  output logic [23:0] buffer_freq,
  output logic [11:0] buffer_gain,

  // report
  output logic        report_request,
  output logic [1:0]  report_status,
  output logic [7:0]  report_onu,
  output logic [23:0] report_frame,
  output logic [15:0] report_freq,
  output logic [8:0]  report_peak,
  input  logic        report_taken,

  // lane values of the last tick
  output logic        arm,
  output logic        burst,
  output logic        first,
  output logic [15:0] held_freq,

  output logic        idle
);

  import limpkin_pkg::*;

  typedef enum logic [1:0] {
    NEXT_EMPTY,
    NEXT_WAIT,
    NEXT_SEARCH
  } next_state_t;

  typedef enum logic [1:0] {
    TRACK_FREE,
    TRACK_LIVE,
    TRACK_DRAIN,
    TRACK_WRITEBACK
  } track_state_t;

  // next stage
  next_state_t next_state;
  logic [7:0]  next_onu;
  logic [31:0] next_start;
  logic [15:0] next_length;

  // frames into the window
  logic [5:0]  search_count;

  // frames to the takeover of the held burst
  logic [5:0]  hold_count;

  // acquisition stage
  logic [15:0] held_length;
  logic [8:0]  held_peak;
  logic [23:0] held_start;

  // tracking stage
  track_state_t track_state;
  logic [15:0]  remaining;
  logic         reload_done;
  logic         stale;
  logic         conflict;
  logic         frozen_ticked;
  logic         frozen_released;

  // pending reports, the next stage's first
  logic report_next;
  logic report_track;

  // report fields of the burst taken over
  logic [31:0] taken;

  // one record read lands for the held burst
  logic reload_accept;

  assign reload_accept = reload_load & held & (track_state == TRACK_FREE) & ~reload_done;

  // tick events, the tracking stage's takeover first
  logic takeover;
  logic search_event;
  logic silent_event;
  logic detect_event;
  logic freeze_event;
  logic track_start;
  logic track_end;

  assign takeover = tick & held & (hold_count == 6'd0);
  assign search_event = tick & (next_state == NEXT_WAIT) & (next_start == window_frame);
  assign silent_event = tick & (next_state == NEXT_SEARCH) & (search_count == 6'(SILENT_COUNT));

  // A peak confirmed while the last burst is still held is dropped and the search goes on. The lane clears
  // its candidate at every confirmation, so the grant's own preamble is still found later in the window.
  assign detect_event = detect_load & (next_state == NEXT_SEARCH) & ~held;
  assign freeze_event = freeze_load & (track_state == TRACK_DRAIN);
  assign track_start = takeover & (track_state == TRACK_FREE) & reload_done;
  assign track_end = tick & (track_state == TRACK_LIVE) & (remaining[15:1] == 15'd0);

  // next and acquisition stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      next_state <= NEXT_EMPTY;
      held <= 1'b0;
      report_next <= 1'b0;
      arm <= 1'b0;
    end else begin
      if (pop_load) begin
        next_state <= NEXT_WAIT;
      end
      if (search_event) begin
        next_state <= NEXT_SEARCH;
      end
      if (silent_event | detect_event) begin
        next_state <= NEXT_EMPTY;
      end

      if (takeover) begin
        held <= 1'b0;
      end
      if (detect_event) begin
        held <= 1'b1;
      end

      if (tick) begin
        arm <= search_event | ((next_state == NEXT_SEARCH) & (search_count <= 6'(WINDOW_CLOSE - WINDOW_OPEN)));
      end

      if (silent_event) begin
        report_next <= 1'b1;
      end else if (report_taken) begin
        report_next <= 1'b0;
      end
    end
  end

  // next and acquisition stage data
  always_ff @(posedge clk) begin
    if (pop_load) begin
      next_onu <= pop_onu;
      next_start <= pop_start;
      next_length <= pop_length;
    end

    if (search_event) begin
      search_count <= 6'd1;
    end else if (tick & (next_state == NEXT_SEARCH)) begin
      search_count <= search_count + 6'd1;
    end

    if (detect_event) begin
      hold_count <= 6'(TAKEOVER_COUNT);
    end else if (tick & held) begin
      hold_count <= hold_count - 6'd1;
    end

    if (detect_event) begin
      held_onu <= next_onu;
      held_length <= next_length;
      held_start <= next_start[23:0];
      held_freq <= detect_freq;
      held_peak <= detect_peak;
    end
  end

  // tracking stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      track_state <= TRACK_FREE;
      frozen_ticked <= 1'b0;
      frozen_released <= 1'b0;
      reload_done <= 1'b0;
      reload_fresh <= 1'b0;
      report_track <= 1'b0;
      burst <= 1'b0;
      first <= 1'b0;
    end else begin
      if (tick) begin
        burst <= track_start | ((track_state == TRACK_LIVE) & ~track_end);
        first <= track_start;
      end

      if (track_start) begin
        track_state <= TRACK_LIVE;
      end
      if (track_end) begin
        track_state <= TRACK_DRAIN;
      end
      if (freeze_event) begin
        track_state <= stale ? TRACK_FREE : TRACK_WRITEBACK;
      end
      if (writeback_done) begin
        track_state <= TRACK_FREE;
      end

      if (takeover) begin
        reload_done <= 1'b0;
        reload_fresh <= 1'b0;
      end else if (reload_accept) begin
        reload_done <= 1'b1;
        reload_fresh <= ~reload_stale;
      end

      frozen_ticked <= (track_state == TRACK_WRITEBACK) & (frozen_ticked | tick);
      frozen_released <= released;

      if (takeover) begin
        report_track <= 1'b1;
      end else if (report_taken & ~report_next) begin
        report_track <= 1'b0;
      end
    end
  end

  // tracking stage data
  always_ff @(posedge clk) begin
    if (takeover) begin
      conflict <= ~track_start;
    end

    // The next burst can be detected before this report leaves, so the report keeps what the tracking stage
    // does not: the estimate and peak of a burst taken over, or the ONU and start of one that found it busy.
    if (takeover) begin
      taken <= track_start ? {7'd0, held_peak, held_freq} : {held_onu, held_start};
    end

    if (track_start) begin
      stale <= ~reload_fresh;
    end

    if (track_start) begin
      track_onu <= held_onu;
      track_frame <= takeover_frame;
      remaining <= held_length;
    end else if (tick & (track_state == TRACK_LIVE)) begin
      remaining <= remaining - 16'd1;
    end

    if (freeze_event) begin
      buffer_phase <= freeze_phase;
      buffer_freq <= freeze_freq;
      buffer_gain <= freeze_gain;
    end else if (reload_accept) begin
      buffer_phase <= reload_phase;
      buffer_gain <= reload_gain;
    end
  end

  // record engine requests
  // The reload shares the buffer of the write-back, so it waits for the slot's own write-back.
  // From the deadline on it is read at once, owned or not.
  logic deadline;

  assign deadline = (hold_count < 6'(LATE_COUNT)) | ((hold_count == 6'(LATE_COUNT)) & before_tick);
  // A frozen state is released to later bursts of its ONU at the first release point after the slot's next
  // tick, which puts the release of every slot in the same cycle of a frame. The write-back waits for it, so
  // that no reload of the ONU is served before the release.
  assign released = (track_state == TRACK_WRITEBACK) & (frozen_released | ((frozen_ticked | tick) & release_point));
  assign writeback_request = released;
  assign reload_waiting = held & (track_state == TRACK_FREE) & ~reload_done;
  assign reload_request = reload_waiting & ~deadline;
  assign reload_late = reload_waiting & deadline;

  // The record engine decides a late reload's outcome in the deadline cycle itself, whether or not the slot is
  // free by then, so that the outcome never depends on when other requests are served.
  assign reload_pending = held & ~reload_done;
  assign reload_deadline = reload_pending & (hold_count == 6'(LATE_COUNT)) & before_tick;

  // a burst started from a stale record is never written back and owns nothing
  assign track_owner = (track_state != TRACK_FREE) & ~stale;

  // report fields, the next stage's report first
  // A burst that finds the tracking stage busy, or no record read, is reported missed.
  assign report_request = report_next | report_track;
  assign report_status = report_next ? STATUS_NOT_DETECTED
                       : conflict ? STATUS_MISSED
                       : stale ? STATUS_STALE
                       : STATUS_DETECTED;
  assign report_onu = report_next ? next_onu : conflict ? taken[31:24] : track_onu;
  assign report_frame = report_next ? next_start[23:0] : conflict ? taken[23:0] : track_frame[23:0];
  assign report_freq = (report_next | conflict) ? 16'd0 : taken[15:0];
  assign report_peak = (report_next | conflict) ? 9'd0 : taken[24:16];

  // pops wait for the slot's reports, which keeps each channel's reports in event order
  assign accept = (next_state == NEXT_EMPTY) & ~report_request;
  assign idle = accept & ~held & (track_state == TRACK_FREE);

endmodule
