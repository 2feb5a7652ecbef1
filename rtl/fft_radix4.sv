// Radix-4 FFT butterfly, two pipeline stages
module fft_radix4 #(
  parameter int WIDTH = 16
) (
  input  logic                            clk,
  input  logic [3:0][WIDTH-1:0]           in_i,
  input  logic [3:0][WIDTH-1:0]           in_q,
  output logic [3:0][WIDTH+1:0]           out_i,
  output logic [3:0][WIDTH+1:0]           out_q
);

  logic signed [WIDTH:0] sum02_i;
  logic signed [WIDTH:0] sum02_q;
  logic signed [WIDTH:0] difference02_i;
  logic signed [WIDTH:0] difference02_q;
  logic signed [WIDTH:0] sum13_i;
  logic signed [WIDTH:0] sum13_q;
  logic signed [WIDTH:0] difference13_i;
  logic signed [WIDTH:0] difference13_q;

  // first layer: sums and differences of inputs two apart
  always_ff @(posedge clk) begin
    sum02_i <= $signed(in_i[0]) + $signed(in_i[2]);
    sum02_q <= $signed(in_q[0]) + $signed(in_q[2]);
    difference02_i <= $signed(in_i[0]) - $signed(in_i[2]);
    difference02_q <= $signed(in_q[0]) - $signed(in_q[2]);
    sum13_i <= $signed(in_i[1]) + $signed(in_i[3]);
    sum13_q <= $signed(in_q[1]) + $signed(in_q[3]);
    difference13_i <= $signed(in_i[1]) - $signed(in_i[3]);
    difference13_q <= $signed(in_q[1]) - $signed(in_q[3]);
  end

  // second layer: outputs 1 and 3 take the odd difference rotated by -j and +j
  always_ff @(posedge clk) begin
    out_i[0] <= (WIDTH+2)'(sum02_i + sum13_i);
    out_q[0] <= (WIDTH+2)'(sum02_q + sum13_q);
    out_i[1] <= (WIDTH+2)'(difference02_i + difference13_q);
    out_q[1] <= (WIDTH+2)'(difference02_q - difference13_i);
    out_i[2] <= (WIDTH+2)'(sum02_i - sum13_i);
    out_q[2] <= (WIDTH+2)'(sum02_q - sum13_q);
    out_i[3] <= (WIDTH+2)'(difference02_i - difference13_q);
    out_q[3] <= (WIDTH+2)'(difference02_q + difference13_i);
  end

endmodule
