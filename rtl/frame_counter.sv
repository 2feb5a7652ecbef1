// Frame counter at a cycle offset
module frame_counter #(
  parameter int OFFSET = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  phase,
  output logic [31:0] frame
);

  // value floor((t - OFFSET) / 4) in input cycle t
  localparam logic [31:0] INITIAL = 32'(-((OFFSET + 3) / 4));
  localparam logic [1:0] STEP_PHASE = 2'((OFFSET + 3) % 4);

  // The carry into the upper half is registered, which is safe because a step comes only every fourth cycle.
  logic lower_full;

  always_ff @(posedge clk) begin
    lower_full <= &frame[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= INITIAL;
    end else if (phase == STEP_PHASE) begin
      frame[15:0] <= frame[15:0] + 16'd1;
      if (lower_full) begin
        frame[31:16] <= frame[31:16] + 16'd1;
      end
    end
  end

endmodule
