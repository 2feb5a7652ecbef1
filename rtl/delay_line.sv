// Lane delay line of 64 frames
module delay_line (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [1:0]  out_slot,
  output logic [31:0] out_data
);

  // position of the input sample, frame count and slot
  logic [7:0]  position;
  logic [7:0]  position_next;
  logic [6:0]  read_word;

  assign position_next = in_first ? {position[7:2], 2'b01} : position + 8'd1;

  // The read address runs three samples ahead of the write position, so each word is
  // read twice, once for each of its slots, just before it is overwritten.
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      read_word <= 7'd1;
    end else begin
      position <= position_next;
      read_word <= 7'((position_next + 8'd3) >> 1);
    end
  end

  // even slot waits for its odd partner
  logic [31:0] even_data;

  always_ff @(posedge clk) begin
    even_data <= in_data;
  end

  // one word per slot pair and frame, 128 words hold 64 frames
  logic [63:0] read_data;

  sram_delay u_sram (
    .clk   (clk),
    .we    (position[0]),
    .waddr (position[7:1]),
    .wdata ({in_data, even_data}),
    .re    (1'b1),
    .raddr (read_word),
    .rdata (read_data)
  );

  // pick the slot that leaves in the next cycle
  always_ff @(posedge clk) begin
    out_data <= position[0] ? read_data[31:0] : read_data[63:32];
  end

  assign out_slot = position[1:0];

  // frame valid flags, one stage per frame, taken at the frame's last slot
  logic [63:0] frame_valid;

  always_ff @(posedge clk) begin
    if (position[1:0] == 2'd3) begin
      frame_valid <= {frame_valid[62:0], in_valid};
    end
  end

  assign out_valid = frame_valid[63];

endmodule
