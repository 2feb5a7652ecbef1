// Limpkin-CHN top level
module limpkin #(
  parameter int TAPS = 3
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // front end
  input  logic        fe_valid,
  input  logic [7:0]  fe_i0,
  input  logic [7:0]  fe_q0,
  input  logic [7:0]  fe_i1,
  input  logic [7:0]  fe_q1,

  // equalizer, lane 0
  output logic        eq0_valid,
  output logic [11:0] eq0_i,
  output logic [11:0] eq0_q,
  output logic [3:0]  eq0_chan,
  output logic        eq0_start,
  output logic [7:0]  eq0_onu,

  // equalizer, lane 1
  output logic        eq1_valid,
  output logic [11:0] eq1_i,
  output logic [11:0] eq1_q,
  output logic [3:0]  eq1_chan,
  output logic        eq1_start,
  output logic [7:0]  eq1_onu,

  // equalizer, lane 2
  output logic        eq2_valid,
  output logic [11:0] eq2_i,
  output logic [11:0] eq2_q,
  output logic [3:0]  eq2_chan,
  output logic        eq2_start,
  output logic [7:0]  eq2_onu,

  // equalizer, lane 3
  output logic        eq3_valid,
  output logic [11:0] eq3_i,
  output logic [11:0] eq3_q,
  output logic [3:0]  eq3_chan,
  output logic        eq3_start,
  output logic [7:0]  eq3_onu,

  // grant link
  input  logic        grant_valid,
  output logic        grant_ready,
  input  logic [63:0] grant_data,

  // report link
  output logic        report_valid,
  input  logic        report_ready,
  output logic [63:0] report_data,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // resets
  logic rst;
  logic reg_rst;

  reset_sync u_clk_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_out  (reg_rst)
  );

  // filter to FFT
  logic         pfb_valid;
  logic         pfb_first;
  logic [127:0] pfb_data;

  // FFT to permutation
  logic         fft_valid;
  logic         fft_first;
  logic [127:0] fft_data;

  // permutation to lanes
  logic         perm_valid;
  logic         perm_first;
  logic [127:0] perm_data;
  logic [63:0]  perm_table;

  // configuration
  logic [4:0]   threshold;
  logic [3:0]   loop_kp;
  logic [3:0]   loop_ki;

  // controller and lanes
  logic [3:0]   lane_open;
  logic [3:0]   acq_arm;
  logic [3:0]   det_valid;
  logic [7:0]   det_slot;
  logic [35:0]  det_peak;
  logic [63:0]  det_freq;
  logic [3:0]   trk_burst;
  logic [3:0]   trk_first;
  logic [31:0]  trk_onu;
  logic [15:0]  trk_chan;
  logic [95:0]  trk_phase;
  logic [95:0]  trk_freq;
  logic [47:0]  trk_gain;
  logic [3:0]   wb_valid;
  logic [7:0]   wb_slot;
  logic [95:0]  wb_phase;
  logic [95:0]  wb_freq;
  logic [47:0]  wb_gain;

  // controller and register block
  logic [63:0]  perm_shadow;
  logic         perm_apply;
  logic [2:0]   perm_status;
  logic [31:0]  timebase;
  logic [15:0]  dropped;
  logic [7:0]   queued;
  logic         rec_cmd_valid;
  logic [7:0]   rec_cmd_onu;
  logic         rec_cmd_write;
  logic [127:0] rec_cmd_data;
  logic         rec_busy;
  logic         rec_done;
  logic [127:0] rec_read_data;

  pfb #(
    .TAPS (TAPS)
  ) u_pfb (
    .clk       (clk),
    .rst       (rst),
    .fe_valid  (fe_valid),
    .fe_i0     (fe_i0),
    .fe_q0     (fe_q0),
    .fe_i1     (fe_i1),
    .fe_q1     (fe_q1),
    .out_valid (pfb_valid),
    .out_first (pfb_first),
    .out_data  (pfb_data)
  );

  fft u_fft (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (pfb_valid),
    .in_first  (pfb_first),
    .in_data   (pfb_data),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_data  (fft_data)
  );

  perm u_perm (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (fft_valid),
    .in_first   (fft_first),
    .in_data    (fft_data),
    .slot_table (perm_table),
    .out_valid  (perm_valid),
    .out_first  (perm_first),
    .out_data   (perm_data)
  );

  // lanes
  lane u_lane0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lane_open  (lane_open[0]),
    .threshold  (threshold),
    .loop_kp    (loop_kp),
    .loop_ki    (loop_ki),
    .in_valid   (perm_valid),
    .in_first   (perm_first),
    .in_data    (perm_data[31:0]),
    .acq_arm    (acq_arm[0]),
    .det_valid  (det_valid[0]),
    .det_slot   (det_slot[1:0]),
    .det_peak   (det_peak[8:0]),
    .det_freq   (det_freq[15:0]),
    .trk_burst  (trk_burst[0]),
    .trk_first  (trk_first[0]),
    .trk_onu    (trk_onu[7:0]),
    .trk_chan   (trk_chan[3:0]),
    .trk_phase  (trk_phase[23:0]),
    .trk_freq   (trk_freq[23:0]),
    .trk_gain   (trk_gain[11:0]),
    .wb_valid   (wb_valid[0]),
    .wb_slot    (wb_slot[1:0]),
    .wb_phase   (wb_phase[23:0]),
    .wb_freq    (wb_freq[23:0]),
    .wb_gain    (wb_gain[11:0]),
    .eq_valid   (eq0_valid),
    .eq_i       (eq0_i),
    .eq_q       (eq0_q),
    .eq_chan    (eq0_chan),
    .eq_start   (eq0_start),
    .eq_onu     (eq0_onu)
  );

  lane u_lane1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lane_open  (lane_open[1]),
    .threshold  (threshold),
    .loop_kp    (loop_kp),
    .loop_ki    (loop_ki),
    .in_valid   (perm_valid),
    .in_first   (perm_first),
    .in_data    (perm_data[63:32]),
    .acq_arm    (acq_arm[1]),
    .det_valid  (det_valid[1]),
    .det_slot   (det_slot[3:2]),
    .det_peak   (det_peak[17:9]),
    .det_freq   (det_freq[31:16]),
    .trk_burst  (trk_burst[1]),
    .trk_first  (trk_first[1]),
    .trk_onu    (trk_onu[15:8]),
    .trk_chan   (trk_chan[7:4]),
    .trk_phase  (trk_phase[47:24]),
    .trk_freq   (trk_freq[47:24]),
    .trk_gain   (trk_gain[23:12]),
    .wb_valid   (wb_valid[1]),
    .wb_slot    (wb_slot[3:2]),
    .wb_phase   (wb_phase[47:24]),
    .wb_freq    (wb_freq[47:24]),
    .wb_gain    (wb_gain[23:12]),
    .eq_valid   (eq1_valid),
    .eq_i       (eq1_i),
    .eq_q       (eq1_q),
    .eq_chan    (eq1_chan),
    .eq_start   (eq1_start),
    .eq_onu     (eq1_onu)
  );

  lane u_lane2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lane_open  (lane_open[2]),
    .threshold  (threshold),
    .loop_kp    (loop_kp),
    .loop_ki    (loop_ki),
    .in_valid   (perm_valid),
    .in_first   (perm_first),
    .in_data    (perm_data[95:64]),
    .acq_arm    (acq_arm[2]),
    .det_valid  (det_valid[2]),
    .det_slot   (det_slot[5:4]),
    .det_peak   (det_peak[26:18]),
    .det_freq   (det_freq[47:32]),
    .trk_burst  (trk_burst[2]),
    .trk_first  (trk_first[2]),
    .trk_onu    (trk_onu[23:16]),
    .trk_chan   (trk_chan[11:8]),
    .trk_phase  (trk_phase[71:48]),
    .trk_freq   (trk_freq[71:48]),
    .trk_gain   (trk_gain[35:24]),
    .wb_valid   (wb_valid[2]),
    .wb_slot    (wb_slot[5:4]),
    .wb_phase   (wb_phase[71:48]),
    .wb_freq    (wb_freq[71:48]),
    .wb_gain    (wb_gain[35:24]),
    .eq_valid   (eq2_valid),
    .eq_i       (eq2_i),
    .eq_q       (eq2_q),
    .eq_chan    (eq2_chan),
    .eq_start   (eq2_start),
    .eq_onu     (eq2_onu)
  );

  lane u_lane3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .lane_open  (lane_open[3]),
    .threshold  (threshold),
    .loop_kp    (loop_kp),
    .loop_ki    (loop_ki),
    .in_valid   (perm_valid),
    .in_first   (perm_first),
    .in_data    (perm_data[127:96]),
    .acq_arm    (acq_arm[3]),
    .det_valid  (det_valid[3]),
    .det_slot   (det_slot[7:6]),
    .det_peak   (det_peak[35:27]),
    .det_freq   (det_freq[63:48]),
    .trk_burst  (trk_burst[3]),
    .trk_first  (trk_first[3]),
    .trk_onu    (trk_onu[31:24]),
    .trk_chan   (trk_chan[15:12]),
    .trk_phase  (trk_phase[95:72]),
    .trk_freq   (trk_freq[95:72]),
    .trk_gain   (trk_gain[47:36]),
    .wb_valid   (wb_valid[3]),
    .wb_slot    (wb_slot[7:6]),
    .wb_phase   (wb_phase[95:72]),
    .wb_freq    (wb_freq[95:72]),
    .wb_gain    (wb_gain[47:36]),
    .eq_valid   (eq3_valid),
    .eq_i       (eq3_i),
    .eq_q       (eq3_q),
    .eq_chan    (eq3_chan),
    .eq_start   (eq3_start),
    .eq_onu     (eq3_onu)
  );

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

  regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .threshold     (threshold),
    .loop_kp       (loop_kp),
    .loop_ki       (loop_ki),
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

  // scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
