// Limpkin-CHN carrier tracker
module track (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  loop_kp,
  input  logic [3:0]  loop_ki,
  input  logic        in_valid,
  input  logic [1:0]  in_slot,
  input  logic [31:0] in_data,
  input  logic        trk_burst,
  input  logic        trk_first,
  input  logic [7:0]  trk_onu,
  input  logic [3:0]  trk_chan,
  input  logic [23:0] trk_phase,
  input  logic [23:0] trk_freq,
  input  logic [11:0] trk_gain,
  output logic        wb_valid,
  output logic [1:0]  wb_slot,
  output logic [23:0] wb_phase,
  output logic [23:0] wb_freq,
  output logic [11:0] wb_gain,
  output logic        out_valid,
  output logic        out_start,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [3:0]  out_chan,
  output logic [7:0]  out_onu
);

  localparam real PI = 3.14159265358979323846;

  typedef struct packed {
    logic [23:0] phase;
    logic [23:0] freq;
    logic [11:0] gain;
    logic [7:0]  onu;
    logic [3:0]  chan;
  } slot_state_t;

  typedef logic [10:0] quarter_wave_t [64];

  typedef struct packed {
    logic one;
    logic two;
    logic minus;
  } booth_digit_t;

  typedef booth_digit_t [5:0] booth_factor_t;

  // first quadrant of 2047 cos and 2047 sin, rounded half up
  function automatic quarter_wave_t quarter_wave(input bit cosine);
    quarter_wave_t values;
    real angle;
    for (int index = 0; index < 64; index++) begin
      angle = 2.0 * PI * index / 256.0;
      values[index] = 11'($rtoi(2047.0 * (cosine ? $cos(angle) : $sin(angle)) + 0.5));
    end
    return values;
  endfunction

  localparam quarter_wave_t COSINE = quarter_wave(1'b1);
  localparam quarter_wave_t SINE = quarter_wave(1'b0);

  // radix-4 Booth digits of a signed 12-bit factor, given as magnitude and sign
  function automatic booth_factor_t booth_factor(input logic [10:0] magnitude, input logic negate);
    logic [12:0] bits;
    logic [2:0]  triplet;
    booth_factor_t digits;
    bits = {1'b0, magnitude, 1'b0};
    for (int k = 0; k < 6; k++) begin
      triplet = bits[2 * k +: 3];
      digits[k].one = triplet[1] ^ triplet[0];
      digits[k].two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      digits[k].minus = triplet[2] ^ negate;
    end
    return digits;
  endfunction

  // radix-4 Booth row of the rotator, sign bit inverted, before its shift
  function automatic logic [16:0] rotator_row(input logic [15:0] multiplicand, input booth_digit_t digit);
    logic [16:0] extended;
    logic [16:0] product;
    extended = {multiplicand[15], multiplicand};
    product = (({17{digit.one}} & extended) | ({17{digit.two}} & (extended << 1))) ^ {17{digit.minus}};
    return {~product[16], product[15:0]};
  endfunction

  // radix-4 Booth row of the gain, sign bit inverted, before its shift
  function automatic logic [17:0] gain_row(input logic [16:0] multiplicand, input logic [2:0] triplet);
    logic one;
    logic two;
    logic [17:0] extended;
    logic [17:0] product;
    one = triplet[1] ^ triplet[0];
    two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    extended = {multiplicand[16], multiplicand};
    product = (({18{one}} & extended) | ({18{two}} & (extended << 1))) ^ {18{triplet[2]}};
    return {~product[17], product[16:0]};
  endfunction

  // 3:2 carry-save adders
  function automatic void add_rotator(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c,
                                      output logic [27:0] sum, output logic [27:0] carry);
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic void add_gain(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c,
                                   output logic [28:0] sum, output logic [28:0] carry);
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // An inverted sign bit adds 2^16 at its row's weight. The offset takes that back for
  // the twelve rows, 2 x 2^16 x (1 + 4 + ... + 1024).
  localparam logic [27:0] ROTATOR_OFFSET = -28'(2 * 1365 * 65536);

  // sum of two Booth products and the rounding half, as 13 rows reduced to two
  function automatic void rotator_sum(input logic [15:0] first_data, input booth_factor_t first_factor,
                                      input logic [15:0] second_data, input booth_factor_t second_factor,
                                      output logic [27:0] sum, output logic [27:0] carry);
    logic [5:0]  first_neg;
    logic [5:0]  second_neg;
    logic [27:0] rows [13];
    logic [27:0] level1 [9];
    logic [27:0] level2 [6];
    logic [27:0] level3 [4];
    logic [27:0] level4 [3];

    // partial products, each correction bit in the free low bits of the next row
    for (int k = 0; k < 6; k++) begin
      first_neg[k] = first_factor[k].minus;
      second_neg[k] = second_factor[k].minus;
      rows[k] = 28'(rotator_row(first_data, first_factor[k])) << (2 * k);
      rows[k + 6] = 28'(rotator_row(second_data, second_factor[k])) << (2 * k);
      if (k > 0) begin
        rows[k][2 * k - 2] = first_neg[k - 1];
        rows[k + 6][2 * k - 2] = second_neg[k - 1];
      end
    end

    // sign offset, last corrections and the rounding half, 1024
    rows[12] = ROTATOR_OFFSET;
    rows[12][11] = first_neg[5] | second_neg[5];
    rows[12][10] = ~(first_neg[5] ^ second_neg[5]);

    // Wallace reduction
    for (int g = 0; g < 4; g++) begin
      add_rotator(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2], level1[2 * g], level1[2 * g + 1]);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      add_rotator(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2], level2[2 * g], level2[2 * g + 1]);
    end
    for (int g = 0; g < 2; g++) begin
      add_rotator(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2], level3[2 * g], level3[2 * g + 1]);
    end
    add_rotator(level3[0], level3[1], level3[2], level4[0], level4[1]);
    level4[2] = level3[3];
    add_rotator(level4[0], level4[1], level4[2], sum, carry);
  endfunction

  // the same for seven rows of 18 bits, plus the rounding half
  localparam logic [28:0] GAIN_OFFSET = 29'(2048) - 29'(5461 * 131072);

  // Booth product with the gain and the rounding half, as 8 rows reduced to two
  function automatic void gain_sum(input logic [16:0] data, input logic [11:0] gain,
                                   output logic [28:0] sum, output logic [28:0] carry);
    logic [14:0] bits;
    logic [28:0] rows [8];
    logic [28:0] level1 [6];
    logic [28:0] level2 [4];
    logic [28:0] level3 [3];
    bits = {2'b00, gain, 1'b0};

    // partial products, each correction bit in the free low bits of the next row
    for (int k = 0; k < 7; k++) begin
      rows[k] = 29'(gain_row(data, bits[2 * k +: 3])) << (2 * k);
      if (k > 0) begin
        rows[k][2 * k - 2] = bits[2 * k];
      end
    end
    rows[7] = GAIN_OFFSET;

    // Wallace reduction
    add_gain(rows[0], rows[1], rows[2], level1[0], level1[1]);
    add_gain(rows[3], rows[4], rows[5], level1[2], level1[3]);
    level1[4] = rows[6];
    level1[5] = rows[7];
    add_gain(level1[0], level1[1], level1[2], level2[0], level2[1]);
    add_gain(level1[3], level1[4], level1[5], level2[2], level2[3]);
    add_gain(level2[0], level2[1], level2[2], level3[0], level3[1]);
    level3[2] = level2[3];
    add_gain(level3[0], level3[1], level3[2], sum, carry);
  endfunction

  // loop gains
  logic [3:0] kp;
  logic [3:0] ki;

  always_ff @(posedge clk) begin
    kp <= loop_kp;
    ki <= loop_ki;
  end

  // Each slot's state circulates through four registers, one lap per frame. The update
  // for sample n + 2 is made in the cycle before it enters, from the error of sample n
  // in stage 7 and the state after sample n + 1 in the ring's third register.
  slot_state_t state_s1;
  slot_state_t state_s2;
  slot_state_t state_s3;
  slot_state_t state_next;
  logic        burst_s1;
  logic        burst_s2;
  logic        burst_s3;
  logic        prior_s1;
  logic        prior_s2;
  logic        prior_s3;
  logic        prior_next;
  logic        frozen_s1;
  logic        frozen_s2;
  logic        frozen_s3;
  logic        frozen_next;

  // sample flags along the pipeline
  logic [7:1]  valid_pipe;
  logic [7:1]  start_pipe;

  // datapath registers
  logic [31:0] data_s1;
  logic [31:0] data_s2;
  booth_factor_t cos_s2;
  booth_factor_t sin_s2;
  logic [27:0] real_sum_s3;
  logic [27:0] real_carry_s3;
  logic [27:0] imag_sum_s3;
  logic [27:0] imag_carry_s3;
  logic [16:0] real_s4;
  logic [16:0] imag_s4;
  logic [28:0] real_sum_s5;
  logic [28:0] real_carry_s5;
  logic [28:0] imag_sum_s5;
  logic [28:0] imag_carry_s5;
  logic [11:0] real_s6;
  logic [11:0] imag_s6;
  logic [11:0] real_s7;
  logic [11:0] imag_s7;
  logic [12:0] error_s7;

  // stage 1, a takeover loads the state and bypasses the loop for this sample
  slot_state_t load;

  assign load = '{phase: trk_phase, freq: trk_freq, gain: trk_gain, onu: trk_onu, chan: trk_chan};

  always_ff @(posedge clk) begin
    state_s1 <= trk_first ? load : state_next;
    state_s2 <= state_s1;
    state_s3 <= state_s2;
    data_s1 <= in_data;
    data_s2 <= data_s1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_s1 <= 1'b0;
      burst_s2 <= 1'b0;
      burst_s3 <= 1'b0;
      prior_s1 <= 1'b0;
      prior_s2 <= 1'b0;
      prior_s3 <= 1'b0;
      frozen_s1 <= 1'b0;
      frozen_s2 <= 1'b0;
      frozen_s3 <= 1'b0;
      valid_pipe <= '0;
      start_pipe <= '0;
      wb_valid <= 1'b0;
    end else begin
      burst_s1 <= trk_burst;
      burst_s2 <= burst_s1;
      burst_s3 <= burst_s2;
      prior_s1 <= prior_next & ~trk_first;
      prior_s2 <= prior_s1;
      prior_s3 <= prior_s2;
      frozen_s1 <= frozen_next & ~trk_first;
      frozen_s2 <= frozen_s1;
      frozen_s3 <= frozen_s2;
      valid_pipe <= {valid_pipe[6:1], trk_burst & in_valid};
      start_pipe <= {start_pipe[6:1], trk_first};
      wb_valid <= frozen_s3;
    end
  end

  // stage 2, quarter-wave table, quadrant and Booth digits
  logic [7:0] angle;
  logic [1:0] quadrant;
  logic [5:0] index;

  assign angle = state_s1.phase[23:16];
  assign quadrant = angle[7:6];
  assign index = angle[5:0];

  always_ff @(posedge clk) begin
    cos_s2 <= booth_factor(quadrant[0] ? SINE[index] : COSINE[index], quadrant[1] ^ quadrant[0]);
    sin_s2 <= booth_factor(quadrant[0] ? COSINE[index] : SINE[index], quadrant[1]);
  end

  // stage 3, rotator partial products
  logic [15:0] data_i;
  logic [15:0] data_q;
  logic [27:0] real_sum;
  logic [27:0] real_carry;
  logic [27:0] imag_sum;
  logic [27:0] imag_carry;

  assign data_i = data_s2[15:0];
  assign data_q = data_s2[31:16];

  // the imaginary part takes the sine negated
  booth_factor_t minus_sin;

  always_comb begin
    minus_sin = sin_s2;
    for (int k = 0; k < 6; k++) begin
      minus_sin[k].minus = ~sin_s2[k].minus;
    end
  end

  always_comb begin
    rotator_sum(data_i, cos_s2, data_q, sin_s2, real_sum, real_carry);
    rotator_sum(data_q, cos_s2, data_i, minus_sin, imag_sum, imag_carry);
  end

  always_ff @(posedge clk) begin
    real_sum_s3 <= real_sum;
    real_carry_s3 <= real_carry;
    imag_sum_s3 <= imag_sum;
    imag_carry_s3 <= imag_carry;
  end

  // stage 4, rotator sum and convergent rounding by 2^11
  logic [27:0] real_total;
  logic [27:0] imag_total;

  assign real_total = real_sum_s3 + real_carry_s3;
  assign imag_total = imag_sum_s3 + imag_carry_s3;

  always_ff @(posedge clk) begin
    real_s4 <= {real_total[27:12], real_total[11] & |real_total[10:0]};
    imag_s4 <= {imag_total[27:12], imag_total[11] & |imag_total[10:0]};
  end

  // stage 5, gain partial products, with the gain from the ring
  logic [28:0] real_gain_sum;
  logic [28:0] real_gain_carry;
  logic [28:0] imag_gain_sum;
  logic [28:0] imag_gain_carry;

  always_comb begin
    gain_sum(real_s4, state_next.gain, real_gain_sum, real_gain_carry);
    gain_sum(imag_s4, state_next.gain, imag_gain_sum, imag_gain_carry);
  end

  always_ff @(posedge clk) begin
    real_sum_s5 <= real_gain_sum;
    real_carry_s5 <= real_gain_carry;
    imag_sum_s5 <= imag_gain_sum;
    imag_carry_s5 <= imag_gain_carry;
  end

  // stage 6, gain sum, convergent rounding by 2^12 and saturation to 12 bits
  function automatic logic [11:0] round_saturate(input logic [28:0] total);
    logic overflow;
    overflow = ~(&total[28:23] | ~|total[28:23]);
    if (overflow) begin
      return {total[28], {11{~total[28]}}};
    end
    return {total[23:13], total[12] & |total[11:0]};
  endfunction

  logic [28:0] real_gain_total;
  logic [28:0] imag_gain_total;

  assign real_gain_total = real_sum_s5 + real_carry_s5;
  assign imag_gain_total = imag_sum_s5 + imag_carry_s5;

  always_ff @(posedge clk) begin
    real_s6 <= round_saturate(real_gain_total);
    imag_s6 <= round_saturate(imag_gain_total);
  end

  // stage 7, QPSK decision and phase error
  logic [12:0] slice_q;
  logic [12:0] slice_i;
  logic [12:0] error;

  assign slice_q = real_s6[11] ? -{imag_s6[11], imag_s6} : {imag_s6[11], imag_s6};
  assign slice_i = imag_s6[11] ? -{real_s6[11], real_s6} : {real_s6[11], real_s6};
  assign error = slice_q - slice_i;

  always_ff @(posedge clk) begin
    real_s7 <= real_s6;
    imag_s7 <= imag_s6;
    error_s7 <= error;
  end

  // loop update, two updates after the last burst sample, then frozen
  logic        update;
  logic [12:0] error_used;
  logic [23:0] phase_step;
  logic [27:0] freq_step;
  logic [28:0] freq_total;
  logic [23:0] freq_updated;

  assign update = burst_s3 | prior_s3;
  assign error_used = prior_s3 ? error_s7 : '0;
  assign phase_step = 24'({{11{error_used[12]}}, error_used} << kp);
  assign freq_step = {{15{error_used[12]}}, error_used} << ki;
  assign freq_total = {{5{state_s3.freq[23]}}, state_s3.freq} + {freq_step[27], freq_step};

  always_comb begin
    if (freq_total[28:23] == '0 || freq_total[28:23] == '1) begin
      freq_updated = freq_total[23:0];
    end else begin
      freq_updated = {freq_total[28], {23{~freq_total[28]}}};
    end
  end

  always_ff @(posedge clk) begin
    state_next <= state_s3;
    if (update) begin
      state_next.phase <= state_s3.phase + state_s3.freq + phase_step;
      state_next.freq <= freq_updated;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prior_next <= 1'b0;
      frozen_next <= 1'b0;
    end else begin
      prior_next <= burst_s3;
      frozen_next <= prior_s3 & ~burst_s3;
    end
  end

  // frozen state, held in the ring while the slot's next sample enters
  assign wb_slot = in_slot;
  assign wb_phase = state_next.phase;
  assign wb_freq = state_next.freq;
  assign wb_gain = state_next.gain;

  // outputs, the ring's third register holds this slot again
  assign out_valid = valid_pipe[7];
  assign out_start = start_pipe[7];
  assign out_i = real_s7;
  assign out_q = imag_s7;
  assign out_chan = state_s3.chan;
  assign out_onu = state_s3.onu;

endmodule
