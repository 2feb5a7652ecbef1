// Lane clock enables from queued grants and busy slots
module lane_enable (
  input  logic        clk,
  input  logic        rst,

  // queue traffic
  input  logic        push,
  input  logic [3:0]  push_channel,
  input  logic        leave,
  input  logic [3:0]  leave_channel,

  // tables and slots
  input  logic [63:0] active_table,
  input  logic [15:0] slot_idle,

  output logic [3:0]  lane_open
);

  // grants queued per channel
  logic [7:0]  queued [16];
  logic [15:0] waiting;

  logic [15:0] arrive;
  logic [15:0] depart;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      arrive[c] = push & (push_channel == 4'(c));
      depart[c] = leave & (leave_channel == 4'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        queued[c] <= 8'd0;
      end else if (arrive[c] != depart[c]) begin
        queued[c] <= queued[c] + (depart[c] ? 8'hFF : 8'h01);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      waiting[c] = queued[c] != 8'd0;
    end
  end

  // open while a slot of the lane is busy or its channel has grants queued
  logic [15:0] slot_open;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_open[i] = ~slot_idle[i] | waiting[active_table[4*i +: 4]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_open <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        lane_open[l] <= |slot_open[4*l +: 4];
      end
    end
  end

endmodule
