// Filter delay line with a tap at every stage
module pfb_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                        clk,
  input  logic [WIDTH-1:0]            in_data,
  output logic [DEPTH:1][WIDTH-1:0]   taps
);

  // Odd stages hold the complement. The flops have only an inverted output, so each stage then drives
  // the next one without an inverter, and taps on odd stages come free.
  logic [WIDTH-1:0] stage [1:DEPTH];

  always_ff @(posedge clk) begin
    stage[1] <= ~in_data;
    for (int d = 2; d <= DEPTH; d++) begin
      stage[d] <= ~stage[d-1];
    end
  end

  // taps in true polarity, tap d delayed by d cycles
  for (genvar d = 1; d <= DEPTH; d++) begin : g_tap
    if (d % 2 == 1) begin : g_odd
      assign taps[d] = ~stage[d];
    end else begin : g_even
      assign taps[d] = stage[d];
    end
  end

endmodule
