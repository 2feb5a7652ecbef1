// Acquisition block normalization
module acq_quantize #(
  parameter int INPUT_WIDTH = 17,
  parameter int OUTPUT_WIDTH = 4,
  parameter int LENGTH = INPUT_WIDTH
) (
  input  logic signed [INPUT_WIDTH-1:0]  value_i,
  input  logic signed [INPUT_WIDTH-1:0]  value_q,
  output logic signed [OUTPUT_WIDTH-1:0] quant_i,
  output logic signed [OUTPUT_WIDTH-1:0] quant_q
);

  localparam int TOP = INPUT_WIDTH - 1;
  localparam int KEPT = OUTPUT_WIDTH - 1;
  localparam int SHIFT_WIDTH = $clog2(LENGTH - KEPT + 1);

  logic [TOP:0] magnitude_i;
  logic [TOP:0] magnitude_q;
  logic [TOP:0] magnitude;

  // common magnitude of both parts
  assign magnitude_i = value_i[TOP] ? -value_i : value_i;
  assign magnitude_q = value_q[TOP] ? -value_q : value_q;
  assign magnitude = magnitude_i | magnitude_q;

  // The leading one is searched for in the lowest LENGTH magnitude bits only. A caller that sets LENGTH
  // below the input width must keep every magnitude under 2^LENGTH.
  logic [SHIFT_WIDTH-1:0] shift;

  always_comb begin
    shift = '0;
    for (int k = KEPT; k < LENGTH; k++) begin
      if (magnitude[k]) begin
        shift = SHIFT_WIDTH'(k + 1 - KEPT);
      end
    end
  end

  // shift both parts, sign filled
  assign quant_i = OUTPUT_WIDTH'(value_i >>> shift);
  assign quant_q = OUTPUT_WIDTH'(value_q >>> shift);

endmodule
