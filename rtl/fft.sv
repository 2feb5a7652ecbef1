// Sixteen-point FFT with oversampling phase correction
module fft (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_first,
  output logic [127:0] out_data
);

  localparam int LATENCY = limpkin_pkg::FFT_LATENCY;

  // Input register, holding the complement: the flops have only an inverted output, so the filter's
  // output register drives it without inverters
  logic [127:0] input_data_n;

  always_ff @(posedge clk) begin
    input_data_n <= ~in_data;
  end

  // frame flags, delayed to the output
  logic [LATENCY:1] valid_delay;
  logic [LATENCY:1] first_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-1:1], in_valid};
      first_delay <= {first_delay[LATENCY-1:1], in_first};
    end
  end

  assign out_valid = valid_delay[LATENCY];
  assign out_first = first_delay[LATENCY];

  // cycle of the frame and frame parity of the input register; parity starts set, so that frame 0 is even
  logic [1:0] input_position;
  logic [1:0] next_position;
  logic       odd;

  assign next_position = in_first ? 2'd0 : input_position + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_position <= 2'd0;
      odd <= 1'b1;
    end else begin
      input_position <= next_position;
      odd <= odd ^ in_first;
    end
  end

  // Copies for the corner turn, whose selects fan out widely. The first-stage output is two cycles
  // behind the input register, and the twiddle outputs two more.
  logic [1:0] read_position;
  logic [1:0] write_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_position <= 2'd2;
      write_position <= 2'd0;
    end else begin
      read_position <= next_position - 2'd2;
      write_position <= next_position;
    end
  end

  // phase correction: odd frames take u[(p + 8) mod 16], which swaps elements 0 and 2, 1 and 3
  logic [127:0] corrected;
  logic [3:0][15:0] corrected_i;
  logic [3:0][15:0] corrected_q;

  assign corrected = odd ? ~{input_data_n[63:0], input_data_n[127:64]} : ~input_data_n;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      corrected_i[j] = corrected[32*j +: 16];
      corrected_q[j] = corrected[32*j+16 +: 16];
    end
  end

  // first stage
  logic [3:0][17:0] stage1_i;
  logic [3:0][17:0] stage1_q;

  fft_radix4 #(
    .WIDTH (16)
  ) u_stage1 (
    .clk   (clk),
    .in_i  (corrected_i),
    .in_q  (corrected_q),
    .out_i (stage1_i),
    .out_q (stage1_q)
  );

  // twiddles and corner turn
  logic [3:0][15:0] turned_i;
  logic [3:0][15:0] turned_q;

  fft_corner_turn u_corner_turn (
    .clk        (clk),
    .read_slot  (read_position),
    .write_slot (write_position),
    .in_i       (stage1_i),
    .in_q       (stage1_q),
    .out_i      (turned_i),
    .out_q      (turned_q)
  );

  // second stage
  logic [3:0][17:0] stage2_i;
  logic [3:0][17:0] stage2_q;

  fft_radix4 #(
    .WIDTH (16)
  ) u_stage2 (
    .clk   (clk),
    .in_i  (turned_i),
    .in_q  (turned_q),
    .out_i (stage2_i),
    .out_q (stage2_q)
  );

  // rounding by four and output register
  logic [3:0][15:0] rounded_i;
  logic [3:0][15:0] rounded_q;

  for (genvar j = 0; j < 4; j++) begin : g_round
    fft_round u_round_i (
      .value  (stage2_i[j]),
      .negate (1'b0),
      .result (rounded_i[j])
    );

    fft_round u_round_q (
      .value  (stage2_q[j]),
      .negate (1'b0),
      .result (rounded_q[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      out_data[32*j +: 16] <= rounded_i[j];
      out_data[32*j+16 +: 16] <= rounded_q[j];
    end
  end

endmodule
