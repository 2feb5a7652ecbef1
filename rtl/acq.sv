// Burst preamble acquisition, four slots
module acq (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  input  logic [4:0]  threshold,
  input  logic        arm,
  output logic        det_valid,
  output logic [1:0]  det_slot,
  output logic [8:0]  det_peak,
  output logic [15:0] det_freq
);

  // preamble differential pattern, exponents of j, oldest term first
  localparam logic [1:0] PATTERN [16] = '{
    2'd3, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd1, 2'd3,
    2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd3, 2'd1, 2'd3
  };

  // quantized history, one spare entry in front of the first tap
  localparam int TAP_OFFSET = 1;
  localparam int HISTORY_LENGTH = TAP_OFFSET + 61;

  // arm is used six cycles late and again one frame later
  localparam int ARM_DEPTH = 10;

  // frame valid plays no part in acquisition
  logic unused_valid;
  assign unused_valid = in_valid;

  // slot of the current input
  logic [1:0] slot_count;
  logic [1:0] slot_now;

  assign slot_now = in_first ? 2'd0 : slot_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_now + 2'd1;
    end
  end

  // scale each sample to eight bits by its own length
  logic [15:0] scaled;

  acq_quantize #(
    .INPUT_WIDTH  (16),
    .OUTPUT_WIDTH (8)
  ) u_scale (
    .value_i (in_data[15:0]),
    .value_q (in_data[31:16]),
    .quant_i (scaled[7:0]),
    .quant_q (scaled[15:8])
  );

  // scaled samples of the last four cycles and the current one, {Q, I} per entry
  logic [15:0] scaled_history [5];

  always_ff @(posedge clk) begin
    scaled_history[0] <= scaled;
    for (int k = 1; k < 5; k++) begin
      scaled_history[k] <= scaled_history[k - 1];
    end
  end

  // differential product with the previous sample of the same slot
  logic signed [7:0]  current_i;
  logic signed [7:0]  current_q;
  logic signed [7:0]  previous_i;
  logic signed [7:0]  previous_q;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;

  assign current_i = scaled_history[0][7:0];
  assign current_q = scaled_history[0][15:8];
  assign previous_i = scaled_history[4][7:0];
  assign previous_q = scaled_history[4][15:8];
  assign product_ii = current_i * previous_i;
  assign product_qq = current_q * previous_q;
  assign product_qi = current_q * previous_i;
  assign product_iq = current_i * previous_q;

  always_ff @(posedge clk) begin
    product_i <= 17'(product_ii) + 17'(product_qq);
    product_q <= 17'(product_qi) - 17'(product_iq);
  end

  // normalize and quantize
  logic signed [3:0] quant_i;
  logic signed [3:0] quant_q;

  // The product stays within -2^15 to 2^15, so its magnitude has at most 16 bits.
  acq_quantize #(
    .INPUT_WIDTH  (17),
    .OUTPUT_WIDTH (4),
    .LENGTH       (16)
  ) u_quantize (
    .value_i (product_i),
    .value_q (product_q),
    .quant_i (quant_i),
    .quant_q (quant_q)
  );

  // history shift register, {Q, I} per entry
  logic [7:0] history [HISTORY_LENGTH];

  always_ff @(posedge clk) begin
    history[0] <= {quant_q, quant_i};
    for (int k = 1; k < HISTORY_LENGTH; k++) begin
      history[k] <= history[k - 1];
    end
  end

  // correlation and energy over sixteen frames
  logic signed [8:0] correlation_i_sum;
  logic signed [8:0] correlation_q_sum;
  logic [8:0]        energy_sum;

  always_comb begin
    logic [3:0] term_i;
    logic [3:0] term_q;
    logic       negate_i;
    logic       negate_q;
    logic [7:0] entry;

    correlation_i_sum = 9'sd0;
    correlation_q_sum = 9'sd0;
    energy_sum = 9'd0;
    for (int i = 0; i < 16; i++) begin
      entry = history[TAP_OFFSET + 4 * (15 - i)];

      // multiply by (-j)^e, negation as inversion plus a constant one
      case (PATTERN[i])
        2'd0: begin
          term_i = entry[3:0];
          term_q = entry[7:4];
        end
        2'd1: begin
          term_i = entry[7:4];
          term_q = ~entry[3:0];
        end
        2'd2: begin
          term_i = ~entry[3:0];
          term_q = ~entry[7:4];
        end
        default: begin
          term_i = ~entry[7:4];
          term_q = entry[3:0];
        end
      endcase
      negate_i = PATTERN[i][1];
      negate_q = PATTERN[i][1] ^ PATTERN[i][0];
      correlation_i_sum = correlation_i_sum + {{5{term_i[3]}}, term_i} + {8'd0, negate_i};
      correlation_q_sum = correlation_q_sum + {{5{term_q[3]}}, term_q} + {8'd0, negate_q};

      // absolute value as inversion plus the sign bit
      energy_sum = energy_sum + {6'd0, entry[2:0] ^ {3{entry[3]}}} + {8'd0, entry[3]};
      energy_sum = energy_sum + {6'd0, entry[6:4] ^ {3{entry[7]}}} + {8'd0, entry[7]};
    end
  end

  logic signed [8:0] correlation_i;
  logic signed [8:0] correlation_q;
  logic [8:0]        energy;

  always_ff @(posedge clk) begin
    correlation_i <= correlation_i_sum;
    correlation_q <= correlation_q_sum;
    energy <= energy_sum;
  end

  // one threshold for all four slots of a frame
  logic [4:0] frame_threshold;

  always_ff @(posedge clk) begin
    if (in_first) begin
      frame_threshold <= threshold;
    end
  end

  // metric and threshold level, energy held at 64 or more
  logic [8:0]        floored_energy;
  logic [8:0]        magnitude_i;
  logic [8:0]        magnitude_q;
  logic [8:0]        metric;
  logic [12:0]       level;
  logic signed [8:0] candidate_i;
  logic signed [8:0] candidate_q;

  assign floored_energy = (energy[8:6] == 3'd0) ? 9'd64 : energy;
  assign magnitude_i = correlation_i[8] ? 9'(-correlation_i) : correlation_i;
  assign magnitude_q = correlation_q[8] ? 9'(-correlation_q) : correlation_q;

  always_ff @(posedge clk) begin
    metric <= magnitude_i + magnitude_q;
    level <= frame_threshold * floored_energy;
    candidate_i <= correlation_i;
    candidate_q <= correlation_q;
  end

  // arm history
  logic [ARM_DEPTH-1:0] arm_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_delay <= '0;
    end else begin
      arm_delay <= {arm_delay[ARM_DEPTH-2:0], arm};
    end
  end

  // Per-slot state moves round rings of four registers, one step per cycle. The lane clock gate must stay
  // open while any slot is armed or holds a peak, because a stopped clock shifts the rings against the slots.
  logic               held [4];
  logic [1:0]         age [4];
  logic [8:0]         peak [4];
  logic signed [15:0] angle_x [4];
  logic signed [15:0] angle_y [4];
  logic [15:0]        angle_z [4];

  // peak decision
  logic armed;
  logic rising;
  logic held_now;
  logic qualify;
  logic confirm;

  assign armed = arm_delay[5];
  assign rising = armed & ~arm_delay[9];
  assign held_now = held[3] & ~rising;
  assign qualify = armed & (metric != 9'd0) & ({metric, 4'd0} >= level) & (~held_now | (metric > peak[3]));
  assign confirm = held_now & ~qualify & (age[3] == 2'd3);

  // start vector, turned into the right half plane
  logic signed [9:0]  turned_i;
  logic signed [9:0]  turned_q;
  logic signed [15:0] start_x;
  logic signed [15:0] start_y;
  logic [15:0]        start_z;

  assign turned_i = candidate_i[8] ? -10'(candidate_i) : 10'(candidate_i);
  assign turned_q = candidate_i[8] ? -10'(candidate_q) : 10'(candidate_q);
  assign start_x = {turned_i, 6'd0};
  assign start_y = {turned_q, 6'd0};
  assign start_z = candidate_i[8] ? 16'h8000 : 16'h0000;

  // even iterations half a frame after the decision, odd ones at it
  logic signed [15:0] even_x;
  logic signed [15:0] even_y;
  logic [15:0]        even_z;
  logic signed [15:0] odd_x;
  logic signed [15:0] odd_y;
  logic [15:0]        odd_z;

  acq_cordic u_cordic_even (
    .index ({age[1], 1'b0}),
    .x_in  (angle_x[1]),
    .y_in  (angle_y[1]),
    .z_in  (angle_z[1]),
    .x_out (even_x),
    .y_out (even_y),
    .z_out (even_z)
  );

  acq_cordic u_cordic_odd (
    .index ({age[3], 1'b1}),
    .x_in  (angle_x[3]),
    .y_in  (angle_y[3]),
    .z_in  (angle_z[3]),
    .x_out (odd_x),
    .y_out (odd_y),
    .z_out (odd_z)
  );

  // control part of the slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        held[k] <= 1'b0;
        age[k] <= 2'd0;
      end
    end else begin
      held[0] <= qualify | (held_now & ~confirm);
      age[0] <= qualify ? 2'd0 : age[3] + 2'd1;
      for (int k = 1; k < 4; k++) begin
        held[k] <= held[k - 1];
        age[k] <= age[k - 1];
      end
    end
  end

  // data part of the slot state
  always_ff @(posedge clk) begin
    peak[0] <= qualify ? metric : peak[3];
    angle_x[0] <= qualify ? start_x : odd_x;
    angle_y[0] <= qualify ? start_y : odd_y;
    angle_z[0] <= qualify ? start_z : odd_z;
    angle_x[1] <= angle_x[0];
    angle_y[1] <= angle_y[0];
    angle_z[1] <= angle_z[0];
    angle_x[2] <= even_x;
    angle_y[2] <= even_y;
    angle_z[2] <= even_z;
    angle_x[3] <= angle_x[2];
    angle_y[3] <= angle_y[2];
    angle_z[3] <= angle_z[2];
    for (int k = 1; k < 4; k++) begin
      peak[k] <= peak[k - 1];
    end
  end

  // detection event
  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= confirm;
    end
  end

  // decision slot, six cycles behind the input
  always_ff @(posedge clk) begin
    det_slot <= slot_now + 2'd2;
    det_peak <= peak[3];
    det_freq <= odd_z;
  end

endmodule
