// Controller side of one lane, with the transport registers
module lane_link #(
  parameter int OUT_STAGES = 2,
  parameter int DETECT_STAGES = 2,
  parameter int FREEZE_STAGES = 1
) (
  input  logic         clk,
  input  logic         rst,

  // slot whose tick was in the previous cycle
  input  logic [1:0]   select,

  // the lane's four slots
  input  logic [3:0]   slot_arm,
  input  logic [3:0]   slot_burst,
  input  logic [3:0]   slot_first,
  input  logic [31:0]  slot_track_onu,
  input  logic [15:0]  slot_channel,
  input  logic [95:0]  slot_buffer_phase,
  input  logic [95:0]  slot_buffer_freq,
  input  logic [47:0]  slot_buffer_gain,
  input  logic [63:0]  slot_held_freq,
  input  logic [127:0] slot_track_frame,
  input  logic [3:0]   slot_writeback,
  input  logic [3:0]   slot_report,
  input  logic [7:0]   slot_report_status,
  input  logic [31:0]  slot_report_onu,
  input  logic [95:0]  slot_report_frame,
  input  logic [63:0]  slot_report_freq,
  input  logic [35:0]  slot_report_peak,
  input  logic         open,

  // selected slot for write-back and report
  output logic         writeback,
  output logic [7:0]   writeback_onu,
  output logic [23:0]  writeback_phase,
  output logic [23:0]  writeback_freq,
  output logic [11:0]  writeback_gain,
  output logic [31:0]  writeback_frame,
  output logic         report,
  output logic [58:0]  report_fields,

  // lane ports
  output logic         lane_open,
  output logic         acq_arm,
  output logic         trk_burst,
  output logic         trk_first,
  output logic [7:0]   trk_onu,
  output logic [3:0]   trk_chan,
  output logic [23:0]  trk_phase,
  output logic [23:0]  trk_freq,
  output logic [11:0]  trk_gain,
  input  logic         det_valid,
  input  logic [1:0]   det_slot,
  input  logic [8:0]   det_peak,
  input  logic [15:0]  det_freq,
  input  logic         wb_valid,
  input  logic [1:0]   wb_slot,
  input  logic [23:0]  wb_phase,
  input  logic [23:0]  wb_freq,
  input  logic [11:0]  wb_gain,

  // events at the controller
  output logic         detect_valid,
  output logic [1:0]   detect_slot,
  output logic [8:0]   detect_peak,
  output logic [15:0]  detect_freq,
  output logic         freeze_valid,
  output logic [1:0]   freeze_slot,
  output logic [23:0]  freeze_phase,
  output logic [23:0]  freeze_freq,
  output logic [11:0]  freeze_gain
);

  // Write-back requests are looked up a cycle ahead. One that arrives meanwhile waits for the
  // slot's next turn.
  logic [1:0] select_next;

  assign select_next = select + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback <= 1'b0;
    end else begin
      writeback <= slot_writeback[select_next];
    end
  end

  // selected slot
  logic [7:0] onu;

  assign onu = slot_track_onu[8*select +: 8];
  assign writeback_onu = onu;
  assign writeback_phase = slot_buffer_phase[24*select +: 24];
  assign writeback_freq = slot_buffer_freq[24*select +: 24];
  assign writeback_gain = slot_buffer_gain[12*select +: 12];
  assign writeback_frame = slot_track_frame[32*select +: 32];
  assign report = slot_report[select];
  assign report_fields = {slot_report_peak[9*select +: 9], slot_report_freq[16*select +: 16],
                          slot_report_frame[24*select +: 24], slot_report_status[2*select +: 2],
                          slot_report_onu[8*select +: 8]};

  // lane values
  logic [3:0]  control_next;
  logic [63:0] data_next;

  assign control_next = {open, slot_arm[select], slot_burst[select], slot_first[select]};
  assign data_next = {slot_burst[select] ? onu : 8'd0, slot_channel[4*select +: 4], writeback_phase,
                      slot_held_freq[16*select +: 16], writeback_gain};

  // outbound registers, the last at the lane
  logic [3:0]  control_out [OUT_STAGES+1];
  logic [63:0] data_out [OUT_STAGES+1];

  assign control_out[0] = control_next;
  assign data_out[0] = data_next;

  for (genvar i = 1; i <= OUT_STAGES; i++) begin : g_out
    always_ff @(posedge clk) begin
      if (rst) begin
        control_out[i] <= '0;
      end else begin
        control_out[i] <= control_out[i-1];
      end
      data_out[i] <= data_out[i-1];
    end
  end

  assign {lane_open, acq_arm, trk_burst, trk_first} = control_out[OUT_STAGES];
  // the acquisition estimate goes to the tracker as F << 8
  logic [15:0] estimate;

  assign {trk_onu, trk_chan, trk_phase, estimate, trk_gain} = data_out[OUT_STAGES];
  assign trk_freq = {estimate, 8'd0};

  // inbound detection events
  logic        detect_valid_in [DETECT_STAGES+1];
  logic [26:0] detect_in [DETECT_STAGES+1];

  assign detect_valid_in[0] = det_valid;
  assign detect_in[0] = {det_slot, det_peak, det_freq};

  for (genvar i = 1; i <= DETECT_STAGES; i++) begin : g_detect
    always_ff @(posedge clk) begin
      if (rst) begin
        detect_valid_in[i] <= 1'b0;
      end else begin
        detect_valid_in[i] <= detect_valid_in[i-1];
      end
      detect_in[i] <= detect_in[i-1];
    end
  end

  assign detect_valid = detect_valid_in[DETECT_STAGES];
  assign {detect_slot, detect_peak, detect_freq} = detect_in[DETECT_STAGES];

  // inbound frozen states
  logic        freeze_valid_in [FREEZE_STAGES+1];
  logic [61:0] freeze_in [FREEZE_STAGES+1];

  assign freeze_valid_in[0] = wb_valid;
  assign freeze_in[0] = {wb_slot, wb_phase, wb_freq, wb_gain};

  for (genvar i = 1; i <= FREEZE_STAGES; i++) begin : g_freeze
    always_ff @(posedge clk) begin
      if (rst) begin
        freeze_valid_in[i] <= 1'b0;
      end else begin
        freeze_valid_in[i] <= freeze_valid_in[i-1];
      end
      freeze_in[i] <= freeze_in[i-1];
    end
  end

  assign freeze_valid = freeze_valid_in[FREEZE_STAGES];
  assign {freeze_slot, freeze_phase, freeze_freq, freeze_gain} = freeze_in[FREEZE_STAGES];

endmodule
