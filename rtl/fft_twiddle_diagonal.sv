// FFT twiddle at W[2] and W[6]
module fft_twiddle_diagonal (
  input  logic               clk,
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  input  logic               rotate,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // W[2] = SCALE (1 - j) in units of 2^-14, and W[6] = -j W[2]; products are kept modulo 2^32
  localparam logic signed [31:0] SCALE = 32'sd11585;
  localparam logic signed [31:0] HALF = 32'sd32768;

  logic signed [18:0] sum;
  logic signed [18:0] difference;
  logic signed [18:0] negated_sum;
  logic signed [18:0] multiplicand_i;
  logic signed [18:0] multiplicand_q;

  assign sum = 19'(in_i) + 19'(in_q);
  assign difference = 19'(in_q) - 19'(in_i);
  assign negated_sum = -19'(in_i) - 19'(in_q);

  // W[2] gives SCALE (sum, difference), W[6] gives SCALE (difference, -sum)
  always_ff @(posedge clk) begin
    multiplicand_i <= rotate ? difference : sum;
    multiplicand_q <= rotate ? negated_sum : difference;
  end

  // the low half only carries into the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               tie_i;
  logic               tie_q;

  assign product_i = SCALE * multiplicand_i + HALF;
  assign product_q = SCALE * multiplicand_q + HALF;

  // SCALE is odd, so the product sits half way between steps of 2^16 exactly when the multiplicand is
  // 2^15 modulo 2^16
  assign tie_i = (multiplicand_i[15:0] == 16'h8000);
  assign tie_q = (multiplicand_q[15:0] == 16'h8000);

  always_ff @(posedge clk) begin
    out_i <= {product_i[31:17], product_i[16] & ~tie_i};
    out_q <= {product_q[31:17], product_q[16] & ~tie_q};
  end

endmodule
