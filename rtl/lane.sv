// Acquisition and tracking lane
module lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane_open,

  // configuration
  input  logic [4:0]  threshold,
  input  logic [3:0]  loop_kp,
  input  logic [3:0]  loop_ki,

  // lane samples from the permutation network
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,

  // acquisition
  input  logic        acq_arm,
  output logic        det_valid,
  output logic [1:0]  det_slot,
  output logic [8:0]  det_peak,
  output logic [15:0] det_freq,

  // tracking control
  input  logic        trk_burst,
  input  logic        trk_first,
  input  logic [7:0]  trk_onu,
  input  logic [3:0]  trk_chan,
  input  logic [23:0] trk_phase,
  input  logic [23:0] trk_freq,
  input  logic [11:0] trk_gain,

  // frozen state write-back
  output logic        wb_valid,
  output logic [1:0]  wb_slot,
  output logic [23:0] wb_phase,
  output logic [23:0] wb_freq,
  output logic [11:0] wb_gain,

  // equalizer port
  output logic        eq_valid,
  output logic [11:0] eq_i,
  output logic [11:0] eq_q,
  output logic [3:0]  eq_chan,
  output logic        eq_start,
  output logic [7:0]  eq_onu
);

  // transport registers, the last one is the lane input register
  logic        transport_valid [3];
  logic        transport_first [3];
  logic [31:0] transport_data [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        transport_valid[stage] <= 1'b0;
        transport_first[stage] <= 1'b0;
      end
    end else begin
      transport_valid[0] <= in_valid;
      transport_first[0] <= in_first;
      for (int stage = 1; stage < 3; stage++) begin
        transport_valid[stage] <= transport_valid[stage - 1];
        transport_first[stage] <= transport_first[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    transport_data[0] <= in_data;
    transport_data[1] <= transport_data[0];
    transport_data[2] <= transport_data[1];
  end

  logic        input_valid;
  logic        input_first;
  logic [31:0] input_data;

  assign input_valid = transport_valid[2];
  assign input_first = transport_first[2];
  assign input_data = transport_data[2];

  // Lane clock gate. The enable is registered, so the gate opens one cycle after
  // lane_open or the reset, and the reset holds it open to reach every flop behind it.
  logic gate_enable;
  logic lane_clk;

  always_ff @(posedge clk) begin
    gate_enable <= lane_open | rst;
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Acquisition. Its event is registered once more here, so u_acq presents it seven
  // cycles after the lane input register holds the confirming sample, one cycle before
  // the lane port shows it.
  logic        acq_det_valid;
  logic [1:0]  acq_det_slot;
  logic [8:0]  acq_det_peak;
  logic [15:0] acq_det_freq;

  acq u_acq (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (input_valid),
    .in_first  (input_first),
    .in_data   (input_data),
    .threshold (threshold),
    .arm       (acq_arm),
    .det_valid (acq_det_valid),
    .det_slot  (acq_det_slot),
    .det_peak  (acq_det_peak),
    .det_freq  (acq_det_freq)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= acq_det_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    det_slot <= acq_det_slot;
    det_peak <= acq_det_peak;
    det_freq <= acq_det_freq;
  end

  // delay line on the free clock
  logic        delay_valid;
  logic [1:0]  delay_slot;
  logic [31:0] delay_data;

  delay_line u_delay (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (input_valid),
    .in_first  (input_first),
    .in_data   (input_data),
    .out_valid (delay_valid),
    .out_slot  (delay_slot),
    .out_data  (delay_data)
  );

  // tracker
  logic        track_valid;
  logic        track_start;
  logic [11:0] track_i;
  logic [11:0] track_q;
  logic [3:0]  track_chan;
  logic [7:0]  track_onu;

  track u_track (
    .clk       (lane_clk),
    .rst       (rst),
    .loop_kp   (loop_kp),
    .loop_ki   (loop_ki),
    .in_valid  (delay_valid),
    .in_slot   (delay_slot),
    .in_data   (delay_data),
    .trk_burst (trk_burst),
    .trk_first (trk_first),
    .trk_onu   (trk_onu),
    .trk_chan  (trk_chan),
    .trk_phase (trk_phase),
    .trk_freq  (trk_freq),
    .trk_gain  (trk_gain),
    .wb_valid  (wb_valid),
    .wb_slot   (wb_slot),
    .wb_phase  (wb_phase),
    .wb_freq   (wb_freq),
    .wb_gain   (wb_gain),
    .out_valid (track_valid),
    .out_start (track_start),
    .out_i     (track_i),
    .out_q     (track_q),
    .out_chan  (track_chan),
    .out_onu   (track_onu)
  );

  // equalizer output registers on the free clock, all zero unless a valid sample leaves
  logic shown;

  assign shown = track_valid & ~rst;

  always_ff @(posedge clk) begin
    eq_valid <= shown;
    eq_i <= shown ? track_i : '0;
    eq_q <= shown ? track_q : '0;
    eq_chan <= shown ? track_chan : '0;
    eq_start <= shown & track_start;
    eq_onu <= shown ? track_onu : '0;
  end

endmodule
