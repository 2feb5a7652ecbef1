// Controller timebase
module ctrl_timebase #(
  parameter int TICK_OFFSET = 53,
  parameter int WINDOW_OFFSET = 85,
  parameter int TAKEOVER_OFFSET = 245
) (
  input  logic        clk,
  input  logic        rst,
  output logic [1:0]  phase,
  output logic [1:0]  tick_position,
  output logic [31:0] frame,
  output logic [31:0] tick_frame,
  output logic [31:0] window_frame,
  output logic [31:0] takeover_frame
);

  // cycle within the input frame and within the tick frame
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
      tick_position <= 2'(-TICK_OFFSET);
    end else begin
      phase <= phase + 2'd1;
      tick_position <= tick_position + 2'd1;
    end
  end

  // input frame
  frame_counter #(
    .OFFSET (0)
  ) u_frame (
    .clk   (clk),
    .rst   (rst),
    .phase (phase),
    .frame (frame)
  );

  // frame decided at the slot ticks
  frame_counter #(
    .OFFSET (TICK_OFFSET)
  ) u_tick (
    .clk   (clk),
    .rst   (rst),
    .phase (phase),
    .frame (tick_frame)
  );

  // start frame whose window opens at the slot ticks
  frame_counter #(
    .OFFSET (WINDOW_OFFSET)
  ) u_window (
    .clk   (clk),
    .rst   (rst),
    .phase (phase),
    .frame (window_frame)
  );

  // peak frame of a burst taken over at the slot ticks
  frame_counter #(
    .OFFSET (TAKEOVER_OFFSET)
  ) u_takeover (
    .clk   (clk),
    .rst   (rst),
    .phase (phase),
    .frame (takeover_frame)
  );

endmodule
