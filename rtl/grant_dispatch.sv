// Head grant dispatch to the next stages
module grant_dispatch (
  input  logic        clk,
  input  logic        rst,

  // timebase
  input  logic [1:0]  tick_position,
  input  logic [31:0] tick_frame,

  // head of the queue
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        head_take,

  // active table and its change
  input  logic [63:0] active_table,
  input  logic        table_change,

  // next stages
  input  logic [15:0] slot_accept,
  output logic [15:0] pop_load,
  output logic [7:0]  pop_onu,
  output logic [31:0] pop_start,
  output logic [15:0] pop_length,

  // missed report
  output logic        report_valid,
  output logic [63:0] report_word,
  input  logic        report_taken
);

  import limpkin_pkg::*;

  // head fields
  logic [3:0]  channel;
  logic        late;

  assign channel = head_data[3:0];
  assign late = head_data[63];
  assign pop_onu = head_data[11:4];
  assign pop_start = head_data[43:12];
  assign pop_length = head_data[59:44];

  // slot of the head's channel
  logic [15:0] match;
  logic [3:0]  slot_found;

  always_comb begin
    slot_found = 4'd0;
    for (int i = 0; i < 16; i++) begin
      match[i] = active_table[4*i +: 4] == channel;
      if (match[i]) begin
        slot_found = 4'(i);
      end
    end
  end

  // A grant popped next cycle is first seen by the slot's tick in that cycle's tick frame, or in
  // the following one when the slot's tick comes at or before that cycle.
  logic [1:0]  position_next;
  logic [1:0]  step;
  logic [31:0] opened_margin;
  logic        opened_next;

  assign position_next = tick_position + 2'd1;
  assign step = {1'b0, tick_position == 2'd3} + {1'b0, position_next >= slot_found[1:0]};
  assign opened_margin = tick_frame + {30'd0, step} - pop_start - 32'(WINDOW_OPEN);
  assign opened_next = ~opened_margin[31];

  // checked head, one cycle after it arrives or the table changes
  logic       checked;
  logic [3:0] head_slot;
  logic       head_opened;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b0;
    end else begin
      checked <= head_valid & ~head_take & ~table_change;
    end
  end

  always_ff @(posedge clk) begin
    head_slot <= slot_found;
    head_opened <= opened_next;
  end

  // pop when the slot's next stage is empty
  logic go;
  logic missed;

  assign go = checked & slot_accept[head_slot] & ~report_valid;
  assign missed = late | head_opened;
  assign head_take = go;

  always_comb begin
    pop_load = '0;
    pop_load[head_slot] = go & ~missed;
  end

  // missed report
  logic [23:0] report_start;
  logic [7:0]  report_onu;
  logic [3:0]  report_channel;

  assign report_word = {1'b0, 9'd0, 16'd0, report_start, STATUS_MISSED, report_onu, report_channel};

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
    end else if (go & missed) begin
      report_valid <= 1'b1;
    end else if (report_taken) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go & missed) begin
      report_start <= pop_start[23:0];
      report_onu <= pop_onu;
      report_channel <= channel;
    end
  end

endmodule
