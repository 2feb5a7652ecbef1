// Filter branch products and sum for one output element
module pfb_branch #(
  parameter int TAPS = 4,
  parameter int ELEMENT = 0
) (
  input  logic                   clk,
  input  logic [1:0]             next_cycle,
  input  logic [TAPS-1:0][15:0]  samples,
  output logic [31:0]            out_data
);

  `include "pfb_coefficients.svh"

  // Element j of cycle c is branch p = c + 4 j, and sample t of the element carries x[8m + 7 - p - 16 t]
  localparam int GROUPS = (TAPS > 4) ? 2 : 1;
  localparam int FIRST_GROUP = (GROUPS == 2) ? (TAPS + 1) / 2 : TAPS;
  localparam logic signed [19:0] HALF = 20'sd16;

  // coefficients h[16 t + 4 ELEMENT + c], 12 bits each
  function automatic logic [TAPS*4*12-1:0] coefficient_table();
    logic [TAPS*4*12-1:0] table_bits;

    table_bits = '0;
    for (int t = 0; t < TAPS; t++) begin
      for (int c = 0; c < 4; c++) begin
        table_bits[12*(4*t + c) +: 12] = pfb_coefficient(TAPS, 16*t + 4*ELEMENT + c);
      end
    end
    return table_bits;
  endfunction

  localparam logic [TAPS*4*12-1:0] COEFFICIENTS = coefficient_table();

  function automatic logic signed [11:0] coefficient(input int t, input int c);
    return $signed(COEFFICIENTS[12*(4*t + c) +: 12]);
  endfunction

  // cycle of the frame at the samples, one copy per branch for the fan-out
  logic [1:0] cycle;

  always_ff @(posedge clk) begin
    cycle <= next_cycle;
  end

  // products, each a choice of four constant multiples
  logic signed [19:0] product_i [TAPS];
  logic signed [19:0] product_q [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      case (cycle)
        2'd0: begin
          product_i[t] = $signed(samples[t][7:0]) * coefficient(t, 0);
          product_q[t] = $signed(samples[t][15:8]) * coefficient(t, 0);
        end
        2'd1: begin
          product_i[t] = $signed(samples[t][7:0]) * coefficient(t, 1);
          product_q[t] = $signed(samples[t][15:8]) * coefficient(t, 1);
        end
        2'd2: begin
          product_i[t] = $signed(samples[t][7:0]) * coefficient(t, 2);
          product_q[t] = $signed(samples[t][15:8]) * coefficient(t, 2);
        end
        default: begin
          product_i[t] = $signed(samples[t][7:0]) * coefficient(t, 3);
          product_q[t] = $signed(samples[t][15:8]) * coefficient(t, 3);
        end
      endcase
    end
  end

  // Partial sums, the first with one half for rounding. The bound on each branch's coefficients keeps
  // every sum within 20 bits.
  logic signed [19:0] partial_i [GROUPS];
  logic signed [19:0] partial_q [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_i[g] = (g == 0) ? HALF : 20'sd0;
      partial_q[g] = (g == 0) ? HALF : 20'sd0;
    end
    for (int t = 0; t < TAPS; t++) begin
      if (t < FIRST_GROUP) begin
        partial_i[0] = partial_i[0] + product_i[t];
        partial_q[0] = partial_q[0] + product_q[t];
      end else begin
        partial_i[GROUPS-1] = partial_i[GROUPS-1] + product_i[t];
        partial_q[GROUPS-1] = partial_q[GROUPS-1] + product_q[t];
      end
    end
  end

  logic signed [19:0] held_i [GROUPS];
  logic signed [19:0] held_q [GROUPS];

  always_ff @(posedge clk) begin
    held_i <= partial_i;
    held_q <= partial_q;
  end

  // total, then rounding by 2^5 with ties to even
  logic signed [19:0] total_i;
  logic signed [19:0] total_q;
  logic               tie_i;
  logic               tie_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_i = total_i + held_i[g];
      total_q = total_q + held_q[g];
    end
  end

  assign tie_i = (total_i[4:0] == 5'd0);
  assign tie_q = (total_q[4:0] == 5'd0);

  always_ff @(posedge clk) begin
    out_data[15:0] <= {total_i[19], total_i[19:6], total_i[5] & ~tie_i};
    out_data[31:16] <= {total_q[19], total_q[19:6], total_q[5] & ~tie_q};
  end

endmodule
