// FFT rounding by four
module fft_round (
  input  logic signed [17:0] value,
  input  logic               negate,
  output logic signed [15:0] result
);

  logic signed [17:0] operand;
  logic signed [17:0] biased;
  logic               tie;

  // Negation uses the inverted value, so the bias grows by one
  assign operand = value ^ {18{negate}};
  assign biased = operand + (negate ? 18'sd3 : 18'sd2);

  // ties to even: clear the low bit when the remainder was exactly one half
  assign tie = (biased[1:0] == 2'b00);
  assign result = {biased[17:3], biased[2] & ~tie};

endmodule
