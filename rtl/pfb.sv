// Polyphase filter front end
module pfb #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         fe_valid,
  input  logic [7:0]   fe_i0,
  input  logic [7:0]   fe_q0,
  input  logic [7:0]   fe_i1,
  input  logic [7:0]   fe_q1,
  output logic         out_valid,
  output logic         out_first,
  output logic [127:0] out_data
);

  // Output cycle c of frame m leaves LATENCY cycles after input cycle 4 m + c, but its newest sample
  // x[8 m + 7] comes in with input cycle 4 m + 3. The commutator therefore reads the input delay at tap
  // READ, three cycles before the output register.
  localparam int LATENCY = limpkin_pkg::PFB_LATENCY;
  localparam int READ = LATENCY - 6;
  localparam int ALIGN_DEPTH = READ + 6;
  localparam int LINE_DEPTH = 8 * TAPS - 3;
  localparam int WINDOW_CYCLES = 8 * TAPS;
  localparam int RUN_WIDTH = $clog2(WINDOW_CYCLES + 1);
  localparam logic [RUN_WIDTH-1:0] RUN_FULL = RUN_WIDTH'(WINDOW_CYCLES);
  localparam int WARM_WIDTH = $clog2(LATENCY + 1);
  localparam logic [WARM_WIDTH-1:0] WARM_FULL = WARM_WIDTH'(LATENCY);

  // input register, two complex samples {q1, i1, q0, i0}
  logic [31:0] input_data;
  logic        input_valid;

  always_ff @(posedge clk) begin
    input_data <= {fe_q1, fe_i1, fe_q0, fe_i0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fe_valid;
    end
  end

  // cycle of the frame in the input register, from input cycle 0 after reset
  logic [1:0] input_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_phase <= 2'd3;
    end else begin
      input_phase <= input_phase + 2'd1;
    end
  end

  // input delay
  logic [ALIGN_DEPTH:1][31:0] aligned;
  logic [ALIGN_DEPTH:0]       aligned_valid;

  pfb_delay #(
    .WIDTH (32),
    .DEPTH (ALIGN_DEPTH)
  ) u_align (
    .clk     (clk),
    .in_data (input_data),
    .taps    (aligned)
  );

  // Valid flags are cleared by reset, so samples from before it enter the window lines as zeros. For TAPS
  // 5 and 6 the oldest taps of frame 0 were loaded while reset was asserted, which needs a reset of at
  // least 8 TAPS - 36 cycles; the specified minimum of 16 covers it.
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid[ALIGN_DEPTH:1] <= '0;
    end else begin
      aligned_valid[ALIGN_DEPTH:1] <= aligned_valid[ALIGN_DEPTH-1:0];
    end
  end

  assign aligned_valid[0] = input_valid;

  // Commutator: line A takes x[8 m + 7 - c], line B x[8 m + 3 - c] in cycle c, so that each line holds
  // one sample per cycle in the order of the branches. An invalid sample enters as zero.
  logic [15:0] line_a_sample;
  logic [15:0] line_b_sample;

  always_comb begin
    case (input_phase)
      2'd0: begin
        line_a_sample = aligned_valid[READ] ? aligned[READ][31:16] : 16'd0;
        line_b_sample = aligned_valid[READ+2] ? aligned[READ+2][31:16] : 16'd0;
      end
      2'd1: begin
        line_a_sample = aligned_valid[READ+1] ? aligned[READ+1][15:0] : 16'd0;
        line_b_sample = aligned_valid[READ+3] ? aligned[READ+3][15:0] : 16'd0;
      end
      2'd2: begin
        line_a_sample = aligned_valid[READ+3] ? aligned[READ+3][31:16] : 16'd0;
        line_b_sample = aligned_valid[READ+5] ? aligned[READ+5][31:16] : 16'd0;
      end
      default: begin
        line_a_sample = aligned_valid[READ+4] ? aligned[READ+4][15:0] : 16'd0;
        line_b_sample = aligned_valid[READ+6] ? aligned[READ+6][15:0] : 16'd0;
      end
    endcase
  end

  // Window lines, tap d holding the sample of d - 1 cycles ago; the branches read every fourth tap
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_DEPTH:1][15:0] line_a;
  logic [LINE_DEPTH:1][15:0] line_b;
  /* verilator lint_on UNUSEDSIGNAL */

  pfb_delay #(
    .WIDTH (16),
    .DEPTH (LINE_DEPTH)
  ) u_line_a (
    .clk     (clk),
    .in_data (line_a_sample),
    .taps    (line_a)
  );

  pfb_delay #(
    .WIDTH (16),
    .DEPTH (LINE_DEPTH)
  ) u_line_b (
    .clk     (clk),
    .in_data (line_b_sample),
    .taps    (line_b)
  );

  // Branches c and c + 8 read line A, one frame apart; c + 4 and c + 12 read line B
  for (genvar j = 0; j < 4; j++) begin : g_branch
    logic [TAPS-1:0][15:0] samples;

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      if (j % 2 == 0) begin : g_line_a
        assign samples[t] = line_a[8*t + 4*(j/2) + 1];
      end else begin : g_line_b
        assign samples[t] = line_b[8*t + 4*(j/2) + 1];
      end
    end

    pfb_branch #(
      .TAPS    (TAPS),
      .ELEMENT (j)
    ) u_branch (
      .clk        (clk),
      .next_cycle (input_phase),
      .samples    (samples),
      .out_data   (out_data[32*j +: 32])
    );
  end

  // Frame validity: the window of frame m spans input cycles 4 m + 4 - 8 TAPS to 4 m + 3. The run of
  // valid cycles is counted where cycle 4 m + 3 reaches the commutator.
  logic [RUN_WIDTH-1:0] valid_run;
  logic                 frame_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_run <= '0;
    end else if (!aligned_valid[READ]) begin
      valid_run <= '0;
    end else if (valid_run != RUN_FULL) begin
      valid_run <= valid_run + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
    end else if (input_phase == 2'd1) begin
      frame_valid <= (valid_run == RUN_FULL);
    end
  end

  // frame 0, the first after reset, leaves LATENCY cycles after input cycle 0
  logic [WARM_WIDTH-1:0] warm_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      warm_up <= '0;
    end else if (warm_up != WARM_FULL) begin
      warm_up <= warm_up + 1'b1;
    end
  end

  // output flags
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= frame_valid;
      out_first <= (warm_up == WARM_FULL) && (input_phase == 2'd2);
    end
  end

endmodule
