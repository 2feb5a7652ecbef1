// FFT twiddle at odd multiples of pi/8
module fft_twiddle_oblique (
  input  logic               clk,
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  input  logic               swap,
  input  logic               negate_i,
  input  logic               negate_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // W[1] = COSINE - j SINE in units of 2^-14; sums are kept modulo 2^32, which holds every rounded result
  localparam logic signed [31:0] COSINE = 32'sd15137;
  localparam logic signed [31:0] SINE = 32'sd6270;
  localparam logic signed [31:0] HALF = 32'sd32768;

  logic signed [17:0] x;
  logic signed [17:0] y;

  // operands; the swap turns W[1] into the conjugate rotation used for W[3]
  assign x = swap ? in_q : in_i;
  assign y = swap ? in_i : in_q;

  // operands of each output, negated where the rotation calls for it
  logic signed [17:0] x_i;
  logic signed [17:0] y_i;
  logic signed [17:0] x_q;
  logic signed [17:0] y_q;

  always_ff @(posedge clk) begin
    x_i <= negate_i ? -x : x;
    y_i <= negate_i ? -y : y;
    x_q <= negate_q ? -x : x;
    y_q <= negate_q ? -y : y;
  end

  // I = COSINE x + SINE y, Q = COSINE y - SINE x, plus one half for rounding
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic               tie_i;
  logic               tie_q;

  assign sum_i = COSINE * x_i + SINE * y_i + HALF;
  assign sum_q = COSINE * y_q - SINE * x_q + HALF;

  // round by 2^16, ties to even
  assign tie_i = (sum_i[15:0] == 16'h0000);
  assign tie_q = (sum_q[15:0] == 16'h0000);

  always_ff @(posedge clk) begin
    out_i <= {sum_i[31:17], sum_i[16] & ~tie_i};
    out_q <= {sum_q[31:17], sum_q[16] & ~tie_q};
  end

endmodule
