// Grant link receiver
module grant_link (
  input  logic        clk,
  input  logic        rst,

  // port
  input  logic        grant_valid,
  output logic        grant_ready,
  input  logic [63:0] grant_data,

  // timebase
  input  logic [31:0] frame,
  input  logic [1:0]  phase,

  // skid buffer head, late flag in bit 63
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_take
);

  import limpkin_pkg::*;

  // port registers
  logic        port_valid;
  logic [59:0] port_data;
  logic        ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      port_valid <= grant_valid;
      ready_seen <= grant_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= grant_data[59:0];
  end

  // accepted word and its late flag
  logic        accepted;
  logic [31:0] lead;
  logic        late;
  logic [60:0] word;

  assign accepted = port_valid & ready_seen;

  // The word moved in the previous cycle, so the arrival frame is one less after a frame boundary.
  assign lead = port_data[43:12] - frame + {31'd0, phase == 2'd0};
  assign late = lead[31] | (lead[30:0] < 31'(GRANT_LEAD));
  assign word = {late, port_data};

  // two-entry skid buffer
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [60:0] entry [2];

  assign out_valid = count != 2'd0;
  assign out_data = {entry[0][60], 3'd0, entry[0][59:0]};
  assign count_next = count + {1'b0, accepted} - {1'b0, out_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      entry[0] <= (count == 2'd2) ? entry[1] : word;
      entry[1] <= word;
    end else if (accepted) begin
      if (count == 2'd0) begin
        entry[0] <= word;
      end
      entry[1] <= word;
    end
  end

  // ready leaves room for the word in flight and one more
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_ready <= 1'b0;
    end else begin
      grant_ready <= ({1'b0, count_next} + {2'd0, grant_ready}) <= 3'd1;
    end
  end

endmodule
