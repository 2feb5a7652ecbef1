// FFT corner turn with the twiddle units between the stages
module fft_corner_turn (
  input  logic              clk,
  input  logic [1:0]        read_slot,
  input  logic [1:0]        write_slot,
  input  logic [3:0][17:0]  in_i,
  input  logic [3:0][17:0]  in_q,
  output logic [3:0][15:0]  out_i,
  output logic [3:0][15:0]  out_q
);

  // Element k1 of input cycle n1 carries B[n1][k1]. Input lane k waits up to k cycles, so that the items
  // of one anti-diagonal n1 + k1 are read together: two of them need no multiply, one pair needs W[1],
  // W[3] or W[9], the next pair W[2] or W[6]. In each pair one item is read a cycle early, so the two
  // twiddle units each take one item per cycle. Output lane n1 then waits 3 - n1 cycles, or one more
  // for an early item, and output cycle k1 carries s1[n1][k1] on lane n1.

  // Input skew, 36-bit words {q, i}. The flops have only an inverted output, so the stages alternate in
  // polarity, the first of each lane holding the complement, and no stage needs an inverter in front of
  // the next.
  logic [35:0] skew1 [1:1];
  logic [35:0] skew2 [1:2];
  logic [35:0] skew3 [1:3];

  always_ff @(posedge clk) begin
    skew1[1] <= ~{in_q[1], in_i[1]};
    skew2[1] <= ~{in_q[2], in_i[2]};
    skew2[2] <= ~skew2[1];
    skew3[1] <= ~{in_q[3], in_i[3]};
    skew3[2] <= ~skew3[1];
    skew3[3] <= ~skew3[2];
  end

  // skew taps in true polarity, lane k delayed by d cycles
  logic [35:0] lane1_delay1;
  logic [35:0] lane2_delay1;
  logic [35:0] lane2_delay2;
  logic [35:0] lane3_delay2;
  logic [35:0] lane3_delay3;

  assign lane1_delay1 = ~skew1[1];
  assign lane2_delay1 = ~skew2[1];
  assign lane2_delay2 = skew2[2];
  assign lane3_delay2 = skew3[2];
  assign lane3_delay3 = ~skew3[3];

  // twiddle unit inputs by read slot, the input cycle of the frame
  logic [35:0] axis_word;
  logic        axis_rotate;
  logic [35:0] oblique_word;
  logic        oblique_swap;
  logic        oblique_negate_i;
  logic        oblique_negate_q;
  logic [35:0] diagonal_word;
  logic        diagonal_rotate;

  always_comb begin
    case (read_slot)
      // B[2][2] by -j, B[1][3] by W[3], B[3][2] by W[6], early
      2'd0: begin
        axis_word = lane2_delay2;
        axis_rotate = 1'b1;
        oblique_word = lane3_delay3;
        oblique_swap = 1'b1;
        oblique_negate_i = 1'b0;
        oblique_negate_q = 1'b1;
        diagonal_word = lane2_delay1;
        diagonal_rotate = 1'b1;
      end
      // B[0][1], B[3][3] by W[9], early, B[2][3] by W[6]
      2'd1: begin
        axis_word = lane1_delay1;
        axis_rotate = 1'b0;
        oblique_word = lane3_delay2;
        oblique_swap = 1'b0;
        oblique_negate_i = 1'b1;
        oblique_negate_q = 1'b1;
        diagonal_word = lane3_delay3;
        diagonal_rotate = 1'b1;
      end
      // B[0][2], B[1][1] by W[1], B[2][1] by W[2], early
      2'd2: begin
        axis_word = lane2_delay2;
        axis_rotate = 1'b0;
        oblique_word = lane1_delay1;
        oblique_swap = 1'b0;
        oblique_negate_i = 1'b0;
        oblique_negate_q = 1'b0;
        diagonal_word = {in_q[1], in_i[1]};
        diagonal_rotate = 1'b0;
      end
      // B[0][3], B[3][1] by W[3], early, B[1][2] by W[2]
      default: begin
        axis_word = lane3_delay3;
        axis_rotate = 1'b0;
        oblique_word = {in_q[1], in_i[1]};
        oblique_swap = 1'b1;
        oblique_negate_i = 1'b0;
        oblique_negate_q = 1'b1;
        diagonal_word = lane2_delay2;
        diagonal_rotate = 1'b0;
      end
    endcase
  end

  // twiddle units, two cycles each; lane 0 always takes B[n1][0]
  logic signed [15:0] lane0_i;
  logic signed [15:0] lane0_q;
  logic signed [15:0] axis_i;
  logic signed [15:0] axis_q;
  logic signed [15:0] oblique_i;
  logic signed [15:0] oblique_q;
  logic signed [15:0] diagonal_i;
  logic signed [15:0] diagonal_q;

  fft_twiddle_axis u_lane0 (
    .clk    (clk),
    .in_i   (in_i[0]),
    .in_q   (in_q[0]),
    .rotate (1'b0),
    .out_i  (lane0_i),
    .out_q  (lane0_q)
  );

  fft_twiddle_axis u_axis (
    .clk    (clk),
    .in_i   (axis_word[17:0]),
    .in_q   (axis_word[35:18]),
    .rotate (axis_rotate),
    .out_i  (axis_i),
    .out_q  (axis_q)
  );

  fft_twiddle_oblique u_oblique (
    .clk      (clk),
    .in_i     (oblique_word[17:0]),
    .in_q     (oblique_word[35:18]),
    .swap     (oblique_swap),
    .negate_i (oblique_negate_i),
    .negate_q (oblique_negate_q),
    .out_i    (oblique_i),
    .out_q    (oblique_q)
  );

  fft_twiddle_diagonal u_diagonal (
    .clk    (clk),
    .in_i   (diagonal_word[17:0]),
    .in_q   (diagonal_word[35:18]),
    .rotate (diagonal_rotate),
    .out_i  (diagonal_i),
    .out_q  (diagonal_q)
  );

  // Output deskew by write slot, the read slot of the items leaving the twiddle units; 32-bit words {q, i}.
  // The last stage of each chain holds the complement, and the stages alternate before it.
  logic [31:0] deskew0 [1:3];
  logic [31:0] deskew1 [1:2];
  logic [31:0] deskew2 [1:2];
  logic [31:0] deskew3;

  always_ff @(posedge clk) begin
    deskew0[1] <= (write_slot == 2'd0) ? ~{lane0_q, lane0_i} : ~{axis_q, axis_i};
    deskew0[2] <= ~deskew0[1];
    deskew0[3] <= ~deskew0[2];

    case (write_slot)
      2'd1: deskew1[1] <= {lane0_q, lane0_i};
      2'd3: deskew1[1] <= {diagonal_q, diagonal_i};
      default: deskew1[1] <= {oblique_q, oblique_i};
    endcase
    deskew1[2] <= ~deskew1[1];

    deskew2[1] <= ~{diagonal_q, diagonal_i};
    case (write_slot)
      2'd0: deskew2[2] <= ~{axis_q, axis_i};
      2'd1: deskew2[2] <= ~{diagonal_q, diagonal_i};
      2'd2: deskew2[2] <= ~{lane0_q, lane0_i};
      default: deskew2[2] <= deskew2[1];
    endcase

    deskew3 <= (write_slot == 2'd0) ? ~{diagonal_q, diagonal_i} : ~{oblique_q, oblique_i};
  end

  // output register
  always_ff @(posedge clk) begin
    out_i[0] <= ~deskew0[3][15:0];
    out_q[0] <= ~deskew0[3][31:16];
    out_i[1] <= ~deskew1[2][15:0];
    out_q[1] <= ~deskew1[2][31:16];
    out_i[2] <= ~deskew2[2][15:0];
    out_q[2] <= ~deskew2[2][31:16];
    out_i[3] <= (write_slot == 2'd3) ? lane0_i : ~deskew3[15:0];
    out_q[3] <= (write_slot == 2'd3) ? lane0_q : ~deskew3[31:16];
  end

endmodule
