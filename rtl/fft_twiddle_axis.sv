// FFT twiddle on the axes: rotation by 1 or -j and rounding by four
module fft_twiddle_axis (
  input  logic               clk,
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  input  logic               rotate,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;

  // rotation by -j: (i, q) becomes (q, -i)
  fft_round u_round_i (
    .value  (rotate ? in_q : in_i),
    .negate (1'b0),
    .result (rounded_i)
  );

  fft_round u_round_q (
    .value  (rotate ? in_i : in_q),
    .negate (rotate),
    .result (rounded_q)
  );

  // Two stages, as the other twiddle units. The first holds the complement, because the flops have only
  // an inverted output.
  always_ff @(posedge clk) begin
    held_i <= ~rounded_i;
    held_q <= ~rounded_q;
    out_i <= ~held_i;
    out_q <= ~held_q;
  end

endmodule
