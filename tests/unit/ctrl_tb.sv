// Burst controller unit testbench
`timescale 1ps / 1ps

module ctrl_tb;

  import limpkin_pkg::*;

  // clock and cycle count, cycle 0 is the first one out of reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #444 clk = ~clk;

  always @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
  end

  // device under test
  logic         grant_valid = 1'b0;
  logic         grant_ready;
  logic [63:0]  grant_data = '0;
  logic         report_valid;
  logic         report_ready = 1'b1;
  logic [63:0]  report_data;
  logic [63:0]  perm_table;
  logic [3:0]   lane_open;
  logic [3:0]   acq_arm;
  logic [3:0]   det_valid = '0;
  logic [7:0]   det_slot = '0;
  logic [35:0]  det_peak = '0;
  logic [63:0]  det_freq = '0;
  logic [3:0]   trk_burst;
  logic [3:0]   trk_first;
  logic [31:0]  trk_onu;
  logic [15:0]  trk_chan;
  logic [95:0]  trk_phase;
  logic [95:0]  trk_freq;
  logic [47:0]  trk_gain;
  logic [3:0]   wb_valid = '0;
  logic [7:0]   wb_slot = '0;
  logic [95:0]  wb_phase = '0;
  logic [95:0]  wb_freq = '0;
  logic [47:0]  wb_gain = '0;
  logic [63:0]  perm_shadow = 64'hFEDC_BA98_7654_3210;
  logic         perm_apply = 1'b0;
  logic [2:0]   perm_status;
  logic [31:0]  timebase;
  logic [15:0]  dropped;
  logic [7:0]   queued;
  logic         rec_cmd_valid = 1'b0;
  logic [7:0]   rec_cmd_onu = '0;
  logic         rec_cmd_write = 1'b0;
  logic [127:0] rec_cmd_data = '0;
  logic         rec_busy;
  logic         rec_done;
  logic [127:0] rec_read_data;

  ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .grant_valid   (grant_valid),
    .grant_ready   (grant_ready),
    .grant_data    (grant_data),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report_data   (report_data),
    .perm_table    (perm_table),
    .lane_open     (lane_open),
    .acq_arm       (acq_arm),
    .det_valid     (det_valid),
    .det_slot      (det_slot),
    .det_peak      (det_peak),
    .det_freq      (det_freq),
    .trk_burst     (trk_burst),
    .trk_first     (trk_first),
    .trk_onu       (trk_onu),
    .trk_chan      (trk_chan),
    .trk_phase     (trk_phase),
    .trk_freq      (trk_freq),
    .trk_gain      (trk_gain),
    .wb_valid      (wb_valid),
    .wb_slot       (wb_slot),
    .wb_phase      (wb_phase),
    .wb_freq       (wb_freq),
    .wb_gain       (wb_gain),
    .perm_shadow   (perm_shadow),
    .perm_apply    (perm_apply),
    .perm_status   (perm_status),
    .timebase      (timebase),
    .dropped       (dropped),
    .queued        (queued),
    .rec_cmd_valid (rec_cmd_valid),
    .rec_cmd_onu   (rec_cmd_onu),
    .rec_cmd_write (rec_cmd_write),
    .rec_cmd_data  (rec_cmd_data),
    .rec_busy      (rec_busy),
    .rec_done      (rec_done),
    .rec_read_data (rec_read_data)
  );

  // error count
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Burst plans. The lane stand-ins detect a planned burst at best = S + 8 + offset and
  // freeze a state derived from what the tracker loaded.
  typedef enum int {
    OUTCOME_DETECTED,
    OUTCOME_STALE,
    OUTCOME_SILENT,
    OUTCOME_MISSED,
    OUTCOME_BUSY,
    OUTCOME_EITHER,
    OUTCOME_NONE
  } outcome_t;

  typedef struct {
    int          channel;
    int          onu;
    int          start;
    int          length;
    int          offset;
    int          peak;
    int          freq;
    outcome_t    outcome;
    bit          check_record;
    logic [59:0] load_record;
    bit          taken;
    int          best;
    bit          tracked;
    logic [127:0] frozen;
  } plan_t;

  plan_t plans [$];

  // record contents as the bench expects them
  logic [127:0] records [256];

  // reports by channel
  logic [63:0] expected_reports [16][$];
  logic [63:0] received_reports [16][$];

  function automatic logic [63:0] report_word(int channel, int onu, logic [1:0] status, int frame, int freq,
                                              int peak);
    return {1'b0, 9'(peak), 16'(freq), 24'(frame), status, 8'(onu), 4'(channel)};
  endfunction

  function automatic int add_plan(int channel, int onu, int start, int length, int offset, outcome_t outcome);
    plan_t plan;
    plan.channel = channel;
    plan.onu = onu;
    plan.start = start;
    plan.length = length;
    plan.offset = offset;
    plan.peak = 40 + (onu % 200);
    plan.freq = (onu * 997 + start * 31) % 65536;
    plan.outcome = outcome;
    plan.check_record = 1'b0;
    plan.load_record = '0;
    plan.taken = 1'b0;
    plan.best = start + WINDOW_OPEN + offset;
    plan.tracked = 1'b0;
    plans.push_back(plan);

    // the expected report follows from the outcome
    case (outcome)
      OUTCOME_DETECTED: expected_reports[channel].push_back(
        report_word(channel, onu, STATUS_DETECTED, plan.best, plan.freq, plan.peak));
      OUTCOME_STALE: expected_reports[channel].push_back(
        report_word(channel, onu, STATUS_STALE, plan.best, plan.freq, plan.peak));
      OUTCOME_SILENT: expected_reports[channel].push_back(
        report_word(channel, onu, STATUS_NOT_DETECTED, start, 0, 0));
      OUTCOME_MISSED, OUTCOME_BUSY: expected_reports[channel].push_back(
        report_word(channel, onu, STATUS_MISSED, start, 0, 0));
      default: begin
      end
    endcase
    return plans.size() - 1;
  endfunction

  // tables that u_perm would take, by frame
  logic [63:0] frame_table [int];

  always @(posedge clk) begin
    if (!rst && cycle >= 47 && (cycle - 47) % 4 == 0) begin
      frame_table[(cycle - 47) / 4] = perm_table;
    end
  end

  function automatic int table_channel(int frame, int slot);
    logic [63:0] table_value;
    table_value = frame_table.exists(frame) ? frame_table[frame] : 64'hFEDC_BA98_7654_3210;
    return int'(table_value[4*slot +: 4]);
  endfunction

  // lane stand-in state per slot
  typedef struct {
    bit armed;
    int rise;
    int last_armed;
    int plan;
    bit in_burst;
    int first;
    int count;
    int track_plan;
    logic [23:0] phase;
    logic [23:0] freq;
    logic [11:0] gain;
  } slot_model_t;

  slot_model_t slots [16];

  typedef struct {
    int          when;
    int          lane;
    int          slot;
    bit          writeback;
    logic [8:0]  peak;
    logic [15:0] freq;
    logic [23:0] frozen_phase;
    logic [23:0] frozen_freq;
    logic [11:0] frozen_gain;
  } event_t;

  event_t events [$];
  int     armed_frames [16][$];

  function automatic void clear_lanes();
    for (int i = 0; i < 16; i++) begin
      slots[i].armed = 1'b0;
      slots[i].plan = -1;
      slots[i].in_burst = 1'b0;
      slots[i].track_plan = -1;
      armed_frames[i].delete();
    end
    events.delete();
    frame_table.delete();
  endfunction

  function automatic int find_plan(int channel, int start);
    for (int i = 0; i < plans.size(); i++) begin
      if (plans[i].channel == channel && plans[i].start == start && !plans[i].taken) begin
        return i;
      end
    end
    return -1;
  endfunction

  // The lanes as built hold slot s of frame n in their input register one cycle after the
  // LANE_INPUT_OFFSET count, and the controller is aligned with them, so the stand-ins are too.
  localparam int LANE_REGISTER = LANE_INPUT_OFFSET + 1;

  // acquisition side of the stand-ins: arm sampled with the lane input register
  always @(posedge clk) begin
    if (!rst && cycle >= LANE_REGISTER) begin
      automatic int n = (cycle - LANE_REGISTER) / 4;
      automatic int s = (cycle - LANE_REGISTER) % 4;
      for (int lane = 0; lane < 4; lane++) begin
        automatic int slot = 4 * lane + s;
        automatic int channel = table_channel(n, slot);
        if (acq_arm[lane]) begin
          armed_frames[slot].push_back(n);
          if (!slots[slot].armed) begin
            slots[slot].rise = n;
            slots[slot].plan = find_plan(channel, n - WINDOW_OPEN);
            if (slots[slot].plan < 0) begin
              fail($sformatf("slot %0d armed at frame %0d with no grant of channel %0d starting at %0d",
                             slot, n, channel, n - WINDOW_OPEN));
            end else begin
              plans[slots[slot].plan].taken = 1'b1;
            end
          end
          slots[slot].last_armed = n;
        end

        // detection at the planned peak, confirmed four frames later
        if (acq_arm[lane] && slots[slot].plan >= 0) begin
          automatic plan_t plan = plans[slots[slot].plan];
          if (plan.outcome inside {OUTCOME_DETECTED, OUTCOME_STALE, OUTCOME_BUSY, OUTCOME_EITHER, OUTCOME_NONE}
              && n == plan.best) begin
            automatic event_t detection;
            detection.when = 4 * (n + CONFIRM_FRAMES) + s + LANE_REGISTER + ACQ_EVENT_LATENCY;
            detection.lane = lane;
            detection.slot = s;
            detection.writeback = 1'b0;
            detection.peak = 9'(plan.peak);
            detection.freq = 16'(plan.freq);
            events.push_back(detection);
          end
        end

        // window end
        if (!acq_arm[lane] && slots[slot].armed && slots[slot].plan >= 0) begin
          automatic plan_t plan = plans[slots[slot].plan];
          automatic int last = slots[slot].last_armed;
          if (plan.outcome == OUTCOME_SILENT && last != plan.start + WINDOW_CLOSE) begin
            fail($sformatf("slot %0d window of start %0d ended at %0d", slot, plan.start, last));
          end
          if (plan.outcome != OUTCOME_SILENT && (last < plan.best || last > plan.start + WINDOW_CLOSE)) begin
            fail($sformatf("slot %0d window of start %0d ended at %0d, peak %0d", slot, plan.start, last,
                           plan.best));
          end
          slots[slot].plan = -1;
        end
        slots[slot].armed = acq_arm[lane];
      end
    end
  end

  // A reload still waiting 44 cycles before the lane takes trk_first is read at once, so the
  // deadline request of a slot rises exactly then.
  int late_rise [16];

  always @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        late_rise[i] = -1;
      end else if (u_ctrl.reload_late[i] && late_rise[i] < 0) begin
        late_rise[i] = cycle;
      end
    end
  end

  // tracker side of the stand-ins: trk_* sampled as the sample leaves the delay line
  localparam int TRACK_OFFSET = LANE_REGISTER + 4 * DELAY_FRAMES;

  function automatic int plan_by_first(int channel, int onu, int first);
    for (int i = 0; i < plans.size(); i++) begin
      if (plans[i].channel == channel && plans[i].onu == onu && !plans[i].tracked
          && plans[i].best - PREAMBLE_DIFFS == first) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst && cycle >= TRACK_OFFSET) begin
      automatic int k = (cycle - TRACK_OFFSET) / 4;
      automatic int s = (cycle - TRACK_OFFSET) % 4;
      for (int lane = 0; lane < 4; lane++) begin
        automatic int slot = 4 * lane + s;
        automatic int channel = table_channel(k, slot);
        automatic logic [7:0] onu = trk_onu[8*lane +: 8];

        if (int'(trk_chan[4*lane +: 4]) != channel) begin
          fail($sformatf("lane %0d slot %0d frame %0d: trk_chan %0d, table gives %0d", lane, s, k,
                         trk_chan[4*lane +: 4], channel));
        end
        if (trk_first[lane] && !trk_burst[lane]) begin
          fail($sformatf("slot %0d: first without burst", slot));
        end
        if (!trk_burst[lane] && onu != 8'd0) begin
          fail($sformatf("slot %0d: onu %0d outside a burst", slot, onu));
        end

        // takeover
        if (trk_first[lane]) begin
          automatic int index = plan_by_first(channel, int'(onu), k);
          if (slots[slot].in_burst) begin
            fail($sformatf("slot %0d: takeover at %0d inside a burst", slot, k));
          end
          if (index < 0) begin
            fail($sformatf("slot %0d: takeover at frame %0d of onu %0d channel %0d not planned", slot, k, onu,
                           channel));
          end else begin
            automatic plan_t plan = plans[index];
            automatic logic [59:0] expected = plan.check_record ? plan.load_record : records[plan.onu][59:0];
            plans[index].tracked = 1'b1;
            if (plan.outcome == OUTCOME_BUSY) begin
              fail($sformatf("slot %0d: burst of onu %0d tracked over a busy stage", slot, plan.onu));
            end

            // either the record as it stood at the deadline or the fresh one
            if (plan.outcome == OUTCOME_EITHER) begin
              if (trk_phase[24*lane +: 24] == plan.load_record[47:24]
                  && trk_gain[12*lane +: 12] == plan.load_record[59:48]) begin
                plans[index].outcome = OUTCOME_STALE;
                expected = plan.load_record;
              end else begin
                plans[index].outcome = OUTCOME_DETECTED;
              end
            end
            if (trk_freq[24*lane +: 24] != {16'(plan.freq), 8'd0}) begin
              fail($sformatf("slot %0d: loaded frequency %h", slot, trk_freq[24*lane +: 24]));
            end
            if (trk_phase[24*lane +: 24] != expected[47:24] || trk_gain[12*lane +: 12] != expected[59:48]) begin
              fail($sformatf("slot %0d onu %0d: loaded phase %h gain %h, record gives %h %h", slot, plan.onu,
                             trk_phase[24*lane +: 24], trk_gain[12*lane +: 12], expected[47:24],
                             expected[59:48]));
            end
          end
          if (late_rise[slot] >= 0 && cycle - late_rise[slot] != 44) begin
            fail($sformatf("slot %0d: reload deadline %0d cycles before takeover", slot, cycle - late_rise[slot]));
          end
          late_rise[slot] = -1;
          slots[slot].in_burst = 1'b1;
          slots[slot].first = k;
          slots[slot].count = 0;
          slots[slot].track_plan = index;
          slots[slot].phase = trk_phase[24*lane +: 24];
          slots[slot].freq = trk_freq[24*lane +: 24];
          slots[slot].gain = trk_gain[12*lane +: 12];
        end

        // burst samples and the frozen state after the last
        if (trk_burst[lane]) begin
          if (!slots[slot].in_burst) begin
            fail($sformatf("slot %0d: burst sample at %0d without takeover", slot, k));
          end
          slots[slot].count++;
        end else if (slots[slot].in_burst) begin
          automatic int index = slots[slot].track_plan;
          automatic event_t freeze;
          slots[slot].in_burst = 1'b0;
          if (index >= 0 && slots[slot].count != plans[index].length) begin
            fail($sformatf("slot %0d: burst of %0d samples, grant length %0d", slot, slots[slot].count,
                           plans[index].length));
          end
          freeze.when = 4 * (k - 1) + s + TRACK_OFFSET + 12;
          freeze.lane = lane;
          freeze.slot = s;
          freeze.writeback = 1'b1;
          freeze.frozen_phase = slots[slot].phase + 24'h001000 * 24'(slots[slot].count) + 24'd7;
          freeze.frozen_freq = slots[slot].freq + 24'(slots[slot].count);
          freeze.frozen_gain = slots[slot].gain + 12'd1;
          events.push_back(freeze);
          // a burst started from a stale record is not written back
          if (index >= 0) begin
            plans[index].frozen = {32'd0, 32'(plans[index].best), 4'd0, freeze.frozen_gain, freeze.frozen_phase,
                                   freeze.frozen_freq};
          end
          if (index >= 0 && plans[index].outcome != OUTCOME_STALE) begin
            records[plans[index].onu] = {32'd0, 32'(plans[index].best), 4'd0, freeze.frozen_gain,
                                         freeze.frozen_phase, freeze.frozen_freq};
          end
        end
      end
    end
  end

  // drive the events of the cycle after each rising edge
  always @(negedge clk) begin
    det_valid = '0;
    wb_valid = '0;
    for (int i = events.size() - 1; i >= 0; i--) begin
      if (rst) begin
        events.delete(i);
      end else if (events[i].when == cycle) begin
        automatic int lane = events[i].lane;
        if (events[i].writeback) begin
          wb_valid[lane] = 1'b1;
          wb_slot[2*lane +: 2] = 2'(events[i].slot);
          wb_phase[24*lane +: 24] = events[i].frozen_phase;
          wb_freq[24*lane +: 24] = events[i].frozen_freq;
          wb_gain[12*lane +: 12] = events[i].frozen_gain;
        end else begin
          det_valid[lane] = 1'b1;
          det_slot[2*lane +: 2] = 2'(events[i].slot);
          det_peak[9*lane +: 9] = events[i].peak;
          det_freq[16*lane +: 16] = events[i].freq;
        end
        events.delete(i);
      end
    end
  end

  // Every pop is checked against the first slot tick that can see it. Slot s ticks for frame n three
  // cycles before the lane samples acq_arm, and a grant is missed if that frame is S + 8 or later.
  localparam int TICK_CYCLE = LANE_REGISTER - 3;

  int pops_missed;
  int pops_moved;
  bit pop_outcome [longint];

  always @(posedge clk) begin
    if (!rst && u_ctrl.head_take) begin
      automatic logic [63:0] word = u_ctrl.head_data;
      automatic int channel = int'(word[3:0]);
      automatic int start = int'(word[43:12]);
      automatic int slot = 0;
      automatic int first_tick;
      automatic bit expected;
      automatic bit missed;
      for (int i = 0; i < 16; i++) begin
        if (int'(perm_table[4*i +: 4]) == channel) begin
          slot = i;
        end
      end
      first_tick = (cycle - slot % 4 - TICK_CYCLE) / 4 + 1;
      expected = word[63] || first_tick >= start + WINDOW_OPEN;
      missed = u_ctrl.pop_load == 16'd0;
      if (missed != expected) begin
        fail($sformatf("pop of channel %0d start %0d in cycle %0d: missed %0b, expected %0b", channel, start,
                       cycle, missed, expected));
      end
      pop_outcome[{32'(channel), 32'(start)}] = missed;
      if (missed) begin
        pops_missed++;
      end else begin
        pops_moved++;
      end
    end
  end

  // report link, with ready driven by the bench
  int  ready_mode = 0;
  int  report_count = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: report_ready = 1'b1;
      1: report_ready = ($urandom % 3) != 0;
      default: report_ready = 1'b0;
    endcase
  end

  // the port registers follow the reset one cycle late
  logic rst_seen = 1'b1;

  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst && rst_seen && report_valid) begin
      fail("report_valid in reset");
    end
    if (rst && rst_seen && grant_ready) begin
      fail("grant_ready in reset");
    end
    if (report_valid && report_ready) begin
      received_reports[report_data[3:0]].push_back(report_data);
      report_count++;
    end
  end

  // grant link: words leave the list in order, each held until it moves
  logic [63:0] grant_words [$];
  int          grant_accept_frame [$];
  int          grant_accept_cycle [$];
  logic        grant_accepted = 1'b0;

  always @(negedge clk) begin
    if (grant_valid && grant_accepted) begin
      void'(grant_words.pop_front());
    end
    grant_valid = !rst && grant_words.size() != 0;
    grant_data = grant_valid ? grant_words[0] : {$urandom, $urandom};
  end

  always @(posedge clk) begin
    grant_accepted <= grant_valid && grant_ready;
    if (grant_valid && grant_ready) begin
      grant_accept_frame.push_back(cycle / 4);
      grant_accept_cycle.push_back(cycle);
    end
  end

  function automatic logic [63:0] grant_word(int channel, int onu, int start, int length);
    return {4'd0, 16'(length), 32'(start), 8'(onu), 4'(channel)};
  endfunction

  task automatic grant(int channel, int onu, int start, int length, int offset, outcome_t outcome);
    void'(add_plan(channel, onu, start, length, offset, outcome));
    grant_words.push_back(grant_word(channel, onu, start, length));
  endtask

  // steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frame(int frame);
    while (rst || cycle < 4 * frame) begin
      @(posedge clk);
    end
  endtask

  task automatic reset(int length);
    @(negedge clk);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic start_test(string name);
    $display("TEST %s", name);

    // the bench state is cleared while the reset is asserted, so that no check sees it half done
    @(negedge clk);
    rst = 1'b1;
    plans.delete();
    grant_words.delete();
    grant_accept_frame.delete();
    grant_accept_cycle.delete();
    for (int c = 0; c < 16; c++) begin
      expected_reports[c].delete();
      received_reports[c].delete();
    end
    report_count = 0;
    ready_mode = 0;
    perm_shadow = 64'hFEDC_BA98_7654_3210;
    clear_lanes();
    repeat (16) @(negedge clk);
    rst = 1'b0;
  endtask

  // record commands
  task automatic record_command(int onu, bit write, logic [127:0] data, output logic [127:0] result);
    while (rec_busy) begin
      @(negedge clk);
    end
    @(negedge clk);
    rec_cmd_valid = 1'b1;
    rec_cmd_onu = 8'(onu);
    rec_cmd_write = write;
    rec_cmd_data = data;
    @(negedge clk);
    rec_cmd_valid = 1'b0;
    @(negedge clk);
    while (rec_busy) begin
      @(negedge clk);
    end
    if (!rec_done) begin
      fail("record command not done");
    end
    result = rec_read_data;
  endtask

  task automatic write_record(int onu, logic [127:0] value);
    logic [127:0] unused;
    record_command(onu, 1'b1, value, unused);
    records[onu] = value;
  endtask

  task automatic check_record(int onu);
    logic [127:0] value;
    record_command(onu, 1'b0, '0, value);
    if (value !== records[onu]) begin
      fail($sformatf("record %0d reads %h, expected %h", onu, value, records[onu]));
    end
  endtask

  function automatic logic [127:0] initial_record(int onu);
    return {32'd0, 32'hA000_0000 + 32'(onu), 4'd0, 12'(256 + onu), 24'(onu * 65793), 24'(onu * 4099)};
  endfunction

  // reports of one channel in another order than the plans
  task automatic swap_expected(int channel, int first, int second);
    logic [63:0] word;
    word = expected_reports[channel][first];
    expected_reports[channel][first] = expected_reports[channel][second];
    expected_reports[channel][second] = word;
  endtask

  // end of a test: every planned burst done, reports as expected
  task automatic finish_test();
    wait_cycles(64);
    for (int c = 0; c < 16; c++) begin
      if (received_reports[c].size() != expected_reports[c].size()) begin
        fail($sformatf("channel %0d: %0d reports, expected %0d", c, received_reports[c].size(),
                       expected_reports[c].size()));
      end
      for (int i = 0; i < received_reports[c].size() && i < expected_reports[c].size(); i++) begin
        if (received_reports[c][i] !== expected_reports[c][i]) begin
          fail($sformatf("channel %0d report %0d: %h, expected %h", c, i, received_reports[c][i],
                         expected_reports[c][i]));
        end
      end
    end
    for (int i = 0; i < plans.size(); i++) begin
      if (plans[i].outcome inside {OUTCOME_DETECTED, OUTCOME_STALE} && !plans[i].tracked) begin
        fail($sformatf("burst of onu %0d on channel %0d never tracked", plans[i].onu, plans[i].channel));
      end
    end
    $display("  %0d reports, %0d errors so far", report_count, errors);
  endtask

  `include "ctrl_tests.svh"

endmodule
