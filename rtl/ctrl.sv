// Burst controller
module ctrl (
  input  logic         clk,
  input  logic         rst,

  // grant link
  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic [63:0]  grant_data,

  // report link
  output logic         report_valid,
  input  logic         report_ready,
  output logic [63:0]  report_data,

  // permutation
  output logic [63:0]  perm_table,

  // lanes
  output logic [3:0]   lane_open,
  output logic [3:0]   acq_arm,
  input  logic [3:0]   det_valid,
  input  logic [7:0]   det_slot,
  input  logic [35:0]  det_peak,
  input  logic [63:0]  det_freq,
  output logic [3:0]   trk_burst,
  output logic [3:0]   trk_first,
  output logic [31:0]  trk_onu,
  output logic [15:0]  trk_chan,
  output logic [95:0]  trk_phase,
  output logic [95:0]  trk_freq,
  output logic [47:0]  trk_gain,
  input  logic [3:0]   wb_valid,
  input  logic [7:0]   wb_slot,
  input  logic [95:0]  wb_phase,
  input  logic [95:0]  wb_freq,
  input  logic [47:0]  wb_gain,

  // register block
  input  logic [63:0]  perm_shadow,
  input  logic         perm_apply,
  output logic [2:0]   perm_status,
  output logic [31:0]  timebase,
  output logic [15:0]  dropped,
  output logic [7:0]   queued,
  input  logic         rec_cmd_valid,
  input  logic [7:0]   rec_cmd_onu,
  input  logic         rec_cmd_write,
  input  logic [127:0] rec_cmd_data,
  output logic         rec_busy,
  output logic         rec_done,
  output logic [127:0] rec_read_data
);

  import limpkin_pkg::*;

  // Slot timing. The lanes hold slot s of frame n in their input register in cycle
  // 4n + s + LANE_REGISTER, one cycle after the LANE_INPUT_OFFSET count, and take acq_arm and trk_*
  // with it. A slot ticks once per frame three cycles earlier: the slot register and the two
  // transport stages.
  localparam int LANE_REGISTER = LANE_INPUT_OFFSET + 1;
  localparam int OUT_STAGES = 2;
  localparam int DETECT_STAGES = 2;
  localparam int FREEZE_STAGES = 1;
  localparam int TICK_OFFSET = LANE_REGISTER - OUT_STAGES - 1;
  localparam int WINDOW_OFFSET = TICK_OFFSET + 4 * WINDOW_OPEN;
  localparam int TAKEOVER_OFFSET = TICK_OFFSET + 4 * (DELAY_FRAMES - PREAMBLE_DIFFS);

  // A detection event reaches the slot between two of its ticks, and the first tick after it
  // comes EVENT_TICKS frames after the peak.
  localparam int DETECT_ARRIVAL = LANE_REGISTER + 4 * CONFIRM_FRAMES + ACQ_EVENT_LATENCY + DETECT_STAGES;
  localparam int EVENT_TICKS = (DETECT_ARRIVAL - TICK_OFFSET + 4) / 4;
  localparam int TAKEOVER_COUNT = DELAY_FRAMES - PREAMBLE_DIFFS - EVENT_TICKS;
  localparam int SILENT_COUNT = WINDOW_CLOSE - WINDOW_OPEN + EVENT_TICKS;

  // A reload still waiting RELOAD_LEAD cycles before the lane takes trk_first is read at once.
  // Counted back from the slot's takeover tick, that is LATE_COUNT ticks and one cycle.
  localparam int RELOAD_LEAD = 44;
  localparam int LATE_COUNT = (RELOAD_LEAD - OUT_STAGES - 1) / 4;

  // Apply is decided in the last cycle before u_perm samples the table for a new frame. The
  // tracker side changes just before the lane links select the first slot of that frame 64 frames on.
  localparam int TRACK_COUNT = (4 * DELAY_FRAMES + TICK_OFFSET - PFB_LATENCY - FFT_LATENCY + 3) / 4;
  localparam int SWITCH_PHASE = TICK_OFFSET % 4;

  // the slots take the deadline as LATE_COUNT ticks and the cycle before the next one
  if ((RELOAD_LEAD - OUT_STAGES - 1) % 4 != 1) begin : g_deadline_check
    $error("reload deadline is not one cycle before a slot tick");
  end

  // timebase
  logic [1:0]  phase;
  logic [1:0]  tick_position;
  logic [1:0]  select;
  logic [31:0] tick_frame;
  logic [31:0] window_frame;
  logic [31:0] takeover_frame;

  ctrl_timebase #(
    .TICK_OFFSET     (TICK_OFFSET),
    .WINDOW_OFFSET   (WINDOW_OFFSET),
    .TAKEOVER_OFFSET (TAKEOVER_OFFSET)
  ) u_timebase (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .tick_position  (tick_position),
    .frame          (timebase),
    .tick_frame     (tick_frame),
    .window_frame   (window_frame),
    .takeover_frame (takeover_frame)
  );

  assign select = tick_position - 2'd1;

  // grant link and queue
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_take;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_take;

  grant_link u_grant_link (
    .clk         (clk),
    .rst         (rst),
    .grant_valid (grant_valid),
    .grant_ready (grant_ready),
    .grant_data  (grant_data),
    .frame       (timebase),
    .phase       (phase),
    .out_valid   (skid_valid),
    .out_data    (skid_data),
    .out_take    (skid_take)
  );

  grant_queue u_grant_queue (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (skid_valid),
    .in_data    (skid_data),
    .in_take    (skid_take),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take),
    .queued     (queued)
  );

  // tables
  logic [63:0] track_table;
  logic        table_change;
  logic [15:0] slot_idle;

  perm_control #(
    .TRACK_COUNT  (TRACK_COUNT),
    .SWITCH_PHASE (SWITCH_PHASE)
  ) u_perm_control (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .shadow_table  (perm_shadow),
    .apply_request (perm_apply),
    .status        (perm_status),
    .slot_idle     (slot_idle),
    .active_table  (perm_table),
    .track_table   (track_table),
    .table_change  (table_change)
  );

  // dispatch
  logic [15:0] slot_accept;
  logic [15:0] pop_load;
  logic [7:0]  pop_onu;
  logic [31:0] pop_start;
  logic [15:0] pop_length;
  logic        pop_report_valid;
  logic [63:0] pop_report_word;
  logic        pop_report_taken;

  grant_dispatch u_dispatch (
    .clk           (clk),
    .rst           (rst),
    .tick_position (tick_position),
    .tick_frame    (tick_frame),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_take     (head_take),
    .active_table  (perm_table),
    .table_change  (table_change),
    .slot_accept   (slot_accept),
    .pop_load      (pop_load),
    .pop_onu       (pop_onu),
    .pop_start     (pop_start),
    .pop_length    (pop_length),
    .report_valid  (pop_report_valid),
    .report_word   (pop_report_word),
    .report_taken  (pop_report_taken)
  );

  // lane clock enables
  logic [3:0] lane_open_core;

  lane_enable u_lane_enable (
    .clk           (clk),
    .rst           (rst),
    .push          (skid_take),
    .push_channel  (skid_data[3:0]),
    .leave         (head_take),
    .leave_channel (head_data[3:0]),
    .active_table  (perm_table),
    .slot_idle     (slot_idle),
    .lane_open     (lane_open_core)
  );

  // lane events at the controller
  logic [3:0]  detect_valid;
  logic [1:0]  detect_slot [4];
  logic [8:0]  detect_peak [4];
  logic [15:0] detect_freq [4];
  logic [3:0]  freeze_valid;
  logic [1:0]  freeze_slot [4];
  logic [23:0] freeze_phase [4];
  logic [23:0] freeze_freq [4];
  logic [11:0] freeze_gain [4];

  // slot signals
  logic [15:0]  slot_arm;
  logic [15:0]  slot_burst;
  logic [15:0]  slot_first;
  logic [127:0] slot_track_onu;
  logic [383:0] slot_buffer_phase;
  logic [383:0] slot_buffer_freq;
  logic [191:0] slot_buffer_gain;
  logic [255:0] slot_held_freq;
  logic [15:0]  slot_held;
  logic [127:0] slot_held_onu;
  logic [511:0] slot_track_frame;
  logic [15:0]  slot_track_owner;
  logic [15:0]  writeback_request;
  logic [15:0]  slot_released;
  logic [15:0]  writeback_done;
  logic [15:0]  reload_waiting;
  logic [15:0]  reload_request;
  logic [15:0]  reload_late;
  logic [15:0]  reload_fresh;
  logic [15:0]  reload_pending;
  logic [15:0]  reload_deadline;
  logic [15:0]  reload_load;
  logic         reload_stale;
  logic [23:0]  reload_phase;
  logic [11:0]  reload_gain;
  logic [15:0]  report_request;
  logic [31:0]  report_status;
  logic [127:0] report_onu;
  logic [383:0] report_frame;
  logic [255:0] report_freq;
  logic [143:0] report_peak;
  logic [15:0]  report_taken;

  // lane selections
  logic [3:0]   lane_writeback;
  logic [31:0]  lane_writeback_onu;
  logic [95:0]  lane_writeback_phase;
  logic [95:0]  lane_writeback_freq;
  logic [47:0]  lane_writeback_gain;
  logic [127:0] lane_writeback_frame;
  logic [3:0]   lane_writeback_taken;
  logic [3:0]   lane_report;
  logic [15:0]  lane_report_channel;
  logic [235:0] lane_report_fields;
  logic [3:0]   lane_report_taken;

  for (genvar i = 0; i < 16; i++) begin : g_slot
    burst_slot #(
      .TAKEOVER_COUNT (TAKEOVER_COUNT),
      .SILENT_COUNT   (SILENT_COUNT),
      .LATE_COUNT     (LATE_COUNT)
    ) u_slot (
      .clk               (clk),
      .rst               (rst),
      .tick              (tick_position == 2'(i % 4)),
      .before_tick       (tick_position == 2'((i + 3) % 4)),
      .release_point     (tick_position == 2'd3),
      .window_frame      (window_frame),
      .takeover_frame    (takeover_frame),
      .pop_load          (pop_load[i]),
      .pop_onu           (pop_onu),
      .pop_start         (pop_start),
      .pop_length        (pop_length),
      .accept            (slot_accept[i]),
      .detect_load       (detect_valid[i/4] & (detect_slot[i/4] == 2'(i % 4))),
      .detect_freq       (detect_freq[i/4]),
      .detect_peak       (detect_peak[i/4]),
      .freeze_load       (freeze_valid[i/4] & (freeze_slot[i/4] == 2'(i % 4))),
      .freeze_phase      (freeze_phase[i/4]),
      .freeze_freq       (freeze_freq[i/4]),
      .freeze_gain       (freeze_gain[i/4]),
      .writeback_request (writeback_request[i]),
      .released          (slot_released[i]),
      .writeback_done    (writeback_done[i]),
      .reload_waiting    (reload_waiting[i]),
      .reload_request    (reload_request[i]),
      .reload_late       (reload_late[i]),
      .reload_fresh      (reload_fresh[i]),
      .reload_pending    (reload_pending[i]),
      .reload_deadline   (reload_deadline[i]),
      .reload_load       (reload_load[i]),
      .reload_stale      (reload_stale),
      .reload_phase      (reload_phase),
      .reload_gain       (reload_gain),
      .held              (slot_held[i]),
      .held_onu          (slot_held_onu[8*i +: 8]),
      .track_owner       (slot_track_owner[i]),
      .track_onu         (slot_track_onu[8*i +: 8]),
      .track_frame       (slot_track_frame[32*i +: 32]),
      .buffer_phase      (slot_buffer_phase[24*i +: 24]),
      .buffer_freq       (slot_buffer_freq[24*i +: 24]),
      .buffer_gain       (slot_buffer_gain[12*i +: 12]),
      .report_request    (report_request[i]),
      .report_status     (report_status[2*i +: 2]),
      .report_onu        (report_onu[8*i +: 8]),
      .report_frame      (report_frame[24*i +: 24]),
      .report_freq       (report_freq[16*i +: 16]),
      .report_peak       (report_peak[9*i +: 9]),
      .report_taken      (report_taken[i]),
      .arm               (slot_arm[i]),
      .burst             (slot_burst[i]),
      .first             (slot_first[i]),
      .held_freq         (slot_held_freq[16*i +: 16]),
      .idle              (slot_idle[i])
    );

    assign writeback_done[i] = lane_writeback_taken[i/4] & (select == 2'(i % 4));
    assign report_taken[i] = lane_report_taken[i/4] & (select == 2'(i % 4));
  end

  // lane links
  for (genvar l = 0; l < 4; l++) begin : g_lane
    lane_link #(
      .OUT_STAGES    (OUT_STAGES),
      .DETECT_STAGES (DETECT_STAGES),
      .FREEZE_STAGES (FREEZE_STAGES)
    ) u_link (
      .clk                (clk),
      .rst                (rst),
      .select             (select),
      .slot_arm           (slot_arm[4*l +: 4]),
      .slot_burst         (slot_burst[4*l +: 4]),
      .slot_first         (slot_first[4*l +: 4]),
      .slot_track_onu     (slot_track_onu[32*l +: 32]),
      .slot_channel       (track_table[16*l +: 16]),
      .slot_buffer_phase  (slot_buffer_phase[96*l +: 96]),
      .slot_buffer_freq   (slot_buffer_freq[96*l +: 96]),
      .slot_buffer_gain   (slot_buffer_gain[48*l +: 48]),
      .slot_held_freq     (slot_held_freq[64*l +: 64]),
      .slot_track_frame   (slot_track_frame[128*l +: 128]),
      .slot_writeback     (writeback_request[4*l +: 4]),
      .slot_report        (report_request[4*l +: 4]),
      .slot_report_status (report_status[8*l +: 8]),
      .slot_report_onu    (report_onu[32*l +: 32]),
      .slot_report_frame  (report_frame[96*l +: 96]),
      .slot_report_freq   (report_freq[64*l +: 64]),
      .slot_report_peak   (report_peak[36*l +: 36]),
      .open               (lane_open_core[l]),
      .writeback          (lane_writeback[l]),
      .writeback_onu      (lane_writeback_onu[8*l +: 8]),
      .writeback_phase    (lane_writeback_phase[24*l +: 24]),
      .writeback_freq     (lane_writeback_freq[24*l +: 24]),
      .writeback_gain     (lane_writeback_gain[12*l +: 12]),
      .writeback_frame    (lane_writeback_frame[32*l +: 32]),
      .report             (lane_report[l]),
      .report_fields      (lane_report_fields[59*l +: 59]),
      .lane_open          (lane_open[l]),
      .acq_arm            (acq_arm[l]),
      .trk_burst          (trk_burst[l]),
      .trk_first          (trk_first[l]),
      .trk_onu            (trk_onu[8*l +: 8]),
      .trk_chan           (trk_chan[4*l +: 4]),
      .trk_phase          (trk_phase[24*l +: 24]),
      .trk_freq           (trk_freq[24*l +: 24]),
      .trk_gain           (trk_gain[12*l +: 12]),
      .det_valid          (det_valid[l]),
      .det_slot           (det_slot[2*l +: 2]),
      .det_peak           (det_peak[9*l +: 9]),
      .det_freq           (det_freq[16*l +: 16]),
      .wb_valid           (wb_valid[l]),
      .wb_slot            (wb_slot[2*l +: 2]),
      .wb_phase           (wb_phase[24*l +: 24]),
      .wb_freq            (wb_freq[24*l +: 24]),
      .wb_gain            (wb_gain[12*l +: 12]),
      .detect_valid       (detect_valid[l]),
      .detect_slot        (detect_slot[l]),
      .detect_peak        (detect_peak[l]),
      .detect_freq        (detect_freq[l]),
      .freeze_valid       (freeze_valid[l]),
      .freeze_slot        (freeze_slot[l]),
      .freeze_phase       (freeze_phase[l]),
      .freeze_freq        (freeze_freq[l]),
      .freeze_gain        (freeze_gain[l])
    );

    assign lane_report_channel[4*l +: 4] = perm_table[4*(4*l + select) +: 4];
  end

  // record engine
  logic timebase_mark;

  assign timebase_mark = (phase == 2'd3) & (timebase[6:0] == 7'd127);

  record_engine u_record_engine (
    .clk               (clk),
    .rst               (rst),
    .timebase_mark     (timebase_mark),
    .lane_writeback    (lane_writeback),
    .writeback_onu     (lane_writeback_onu),
    .writeback_phase   (lane_writeback_phase),
    .writeback_freq    (lane_writeback_freq),
    .writeback_gain    (lane_writeback_gain),
    .writeback_frame   (lane_writeback_frame),
    .writeback_taken   (lane_writeback_taken),
    .writeback_issue   (writeback_done),
    .writeback_select  (select),
    .track_owner       (slot_track_owner),
    .track_onu         (slot_track_onu),
    .held              (slot_held),
    .held_onu          (slot_held_onu),
    .reload_waiting    (reload_waiting),
    .reload_request    (reload_request),
    .reload_late       (reload_late),
    .reload_fresh      (reload_fresh),
    .reload_pending    (reload_pending),
    .reload_deadline   (reload_deadline),
    .released          (slot_released),
    .buffer_phase      (slot_buffer_phase),
    .buffer_gain       (slot_buffer_gain),
    .reload_load       (reload_load),
    .reload_stale      (reload_stale),
    .reload_phase      (reload_phase),
    .reload_gain       (reload_gain),
    .command_valid     (rec_cmd_valid),
    .command_onu       (rec_cmd_onu),
    .command_write     (rec_cmd_write),
    .command_data      (rec_cmd_data),
    .command_busy      (rec_busy),
    .command_done      (rec_done),
    .command_read_data (rec_read_data)
  );

  // reports
  logic        picked_valid;
  logic [62:0] picked_word;
  logic        queue_valid;
  logic [62:0] queue_word;
  logic        queue_take;

  report_select u_report_select (
    .clk          (clk),
    .rst          (rst),
    .pop_valid    (pop_report_valid),
    .pop_word     (pop_report_word),
    .pop_taken    (pop_report_taken),
    .lane_request (lane_report),
    .lane_channel (lane_report_channel),
    .lane_fields  (lane_report_fields),
    .lane_taken   (lane_report_taken),
    .out_valid    (picked_valid),
    .out_word     (picked_word)
  );

  report_queue u_report_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (picked_valid),
    .in_word   (picked_word),
    .out_valid (queue_valid),
    .out_word  (queue_word),
    .out_take  (queue_take),
    .dropped   (dropped)
  );

  report_link u_report_link (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (queue_valid),
    .in_word      (queue_word),
    .in_take      (queue_take),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data)
  );

endmodule
