// Amplitude division of the peak and the residual update, four taps a cycle.
module mpr_scale_subtract (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        peak_done,
  input  logic [25:0] peak_i,         // {sign, 25-bit magnitude}
  input  logic [25:0] peak_q,         // {sign, 25-bit magnitude}
  input  logic [20:0] peak_energy,
  output logic        amplitude_valid,
  output logic [15:0] amplitude_i,
  output logic [15:0] amplitude_q,
  output logic        amplitude_saturated,

  input  logic        update_start,
  output logic        update_shift,       // update buffer advances by four taps, one cycle ahead
  input  logic [31:0] update_samples,
  output logic [3:0]  residual_group,     // residual file read, one cycle ahead
  input  logic [95:0] residual_taps,
  output logic        update_saturated,   // any clamp in the update of the current path

  input  logic        load_valid,
  input  logic [3:0]  load_group,
  input  logic [95:0] load_taps,

  output logic        write_enable,
  output logic [3:0]  write_group,
  output logic [95:0] write_data
);

  // AMPLITUDE
  // Two dividers, for I and Q, form rdiv16(C * 2^10, E). The cycle after the
  // peak takes N = |C|, which the peak search gives with the sign, tests
  // E = 0 and N >= 64 E, forms quotient bit 17 from the remainder N >> 6 by a
  // restoring step, and keeps E, 3E and the signs in the divider's own
  // registers. Eight cycles of one radix-4 step each give bits 16 to 1, and
  // the last cycle rounds, applies the sign and saturates. The peak registers
  // hold C and E until the next scan's peak.
  localparam int RADIX4_STEPS = 8;

  // Returns {quotient bit, remainder} of one restoring step.
  function automatic logic [20:0] divide_step(input logic [19:0] remainder, input logic next_bit,
                                              input logic [20:0] energy);
    logic [20:0] partial;
    logic [21:0] difference;
    partial = {remainder, next_bit};
    difference = {1'b0, partial} - {1'b0, energy};
    return difference[21] ? {1'b0, partial[19:0]} : {1'b1, difference[19:0]};
  endfunction

  // Returns {two quotient bits, remainder} of one radix-4 step, the same as
  // two restoring steps while the remainder is below E: the three multiples
  // of E are subtracted side by side and the largest that fits is taken.
  // E is at most 2^20 (64 taps of at most 128^2), so the remainder fits in
  // 20 bits and the partial value in 22.
  function automatic logic [21:0] radix4_step(input logic [19:0] remainder, input logic [1:0] next_bits,
                                              input logic [20:0] energy, input logic [22:0] triple);
    logic [21:0] partial;
    logic [22:0] once;
    logic [22:0] twice;
    logic [22:0] thrice;
    partial = {remainder, next_bits};
    once = {1'b0, partial} - {2'b00, energy};
    twice = {1'b0, partial} - {1'b0, energy, 1'b0};
    thrice = {1'b0, partial} - triple;
    return !thrice[22] ? {2'd3, thrice[19:0]}
         : !twice[22] ? {2'd2, twice[19:0]}
         : !once[22] ? {2'd1, once[19:0]}
         : {2'd0, partial[19:0]};
  endfunction

  logic [3:0]  division_count;
  logic        division_steps;
  logic        division_last;
  logic        divide_zero;
  logic [20:0] divide_energy;         // E
  logic [22:0] divide_triple;         // 3E
  logic        divide_negative [2];
  logic        divide_overflow [2];
  logic [19:0] divide_remainder [2];
  logic [4:0]  divide_dividend [2];   // N[4:0], taken from the top
  logic [16:0] divide_quotient [2];   // quotient bits 17 to 1
  logic [25:0] correlation [2];
  logic [24:0] numerator [2];
  logic [20:0] first_step [2];
  logic [21:0] next_step [2];
  logic [15:0] rounded [2];
  logic [1:0]  clamped_amplitude;

  assign correlation[0] = peak_i;
  assign correlation[1] = peak_q;
  assign division_steps = division_count != 4'd0 && division_count <= 4'(RADIX4_STEPS);
  assign division_last = division_count == 4'(RADIX4_STEPS + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      division_count <= '0;
      amplitude_valid <= 1'b0;
    end else begin
      if (peak_done) begin
        division_count <= 4'd1;
      end else if (division_last) begin
        division_count <= '0;
      end else if (division_count != 4'd0) begin
        division_count <= division_count + 4'd1;
      end
      amplitude_valid <= division_last;
    end
  end

  // Quotient bit 0 is not formed, because (q + 2) >> 2 equals
  // (q[17:1] + 1) >> 1 and bit 0 never changes the rounded magnitude. The
  // sign is folded into the rounding: -((h + 1) >> 1) is (~h + 1) >>> 1.
  for (genvar c = 0; c < 2; c++) begin : g_divider
    logic [18:0] biased;
    logic [17:0] signed_magnitude;

    assign numerator[c] = correlation[c][24:0];
    assign first_step[c] = divide_step({1'b0, numerator[c][24:6]}, numerator[c][5], peak_energy);
    assign next_step[c] = radix4_step(divide_remainder[c], divide_dividend[c][4:3], divide_energy, divide_triple);

    assign biased = ({2'b00, divide_quotient[c]} ^ {19{divide_negative[c]}}) + 19'd1;
    assign signed_magnitude = biased[18:1];
    assign clamped_amplitude[c] = !divide_zero
                               && (divide_overflow[c] || signed_magnitude[17:15] != {3{signed_magnitude[17]}});
    assign rounded[c] = divide_zero ? 16'd0
                      : clamped_amplitude[c] ? (divide_negative[c] ? 16'h8000 : 16'h7fff)
                      : signed_magnitude[15:0];
  end

  always_ff @(posedge clk) begin
    if (peak_done) begin
      divide_zero <= peak_energy == 21'd0;
      divide_energy <= peak_energy;
      divide_triple <= {2'b00, peak_energy} + {1'b0, peak_energy, 1'b0};
    end
    for (int c = 0; c < 2; c++) begin
      if (peak_done) begin
        divide_negative[c] <= correlation[c][25];
        divide_overflow[c] <= {2'b00, numerator[c]} >= {peak_energy, 6'd0};
        divide_remainder[c] <= first_step[c][19:0];
        divide_dividend[c] <= numerator[c][4:0];
        divide_quotient[c] <= {16'd0, first_step[c][20]};
      end else if (division_steps) begin
        divide_remainder[c] <= next_step[c][19:0];
        divide_dividend[c] <= {divide_dividend[c][2:0], 2'b00};
        divide_quotient[c] <= {divide_quotient[c][14:0], next_step[c][21:20]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (division_last) begin
      amplitude_i <= rounded[0];
      amplitude_q <= rounded[1];
      amplitude_saturated <= clamped_amplitude != 2'b00;
    end
  end

  // UPDATE SEQUENCE
  // The multiply takes four samples from the head of the update buffer in
  // step with its shift and reads the residual group, and the subtract writes
  // the group back in the next cycle. It starts in the cycle in which the
  // amplitude is first held, once the update fetch has filled the buffer.
  logic       update_armed;
  logic       multiply_start;
  logic       multiply_valid;
  logic       multiply_valid_next;
  logic [3:0] multiply_group;
  logic [3:0] multiply_group_next;
  logic       subtract_valid;
  logic [3:0] subtract_group;

  assign multiply_start = division_last && update_armed;
  assign multiply_valid_next = multiply_start || (multiply_valid && multiply_group != 4'd15);
  assign multiply_group_next = multiply_start ? 4'd0
                             : multiply_valid ? multiply_group + 4'd1
                             : multiply_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_armed <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_group <= '0;
      subtract_valid <= 1'b0;
    end else begin
      if (update_start) begin
        update_armed <= 1'b1;
      end else if (division_last) begin
        update_armed <= 1'b0;
      end
      multiply_valid <= multiply_valid_next;
      multiply_group <= multiply_group_next;
      subtract_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    subtract_group <= multiply_group;
  end

  assign update_shift = multiply_valid_next;
  assign residual_group = multiply_group_next;

  // UPDATE MULTIPLY
  // Each sample is recoded into four radix-4 Booth digits {negative, double,
  // single}, with the sign and a nonzero flag for the rounding. The multiply
  // reduces the four rows, their carry-in bits and the rounding constant to a
  // carry-save pair and registers it. The subtract stage does not add the
  // pair: it takes it into one three-operand sum with the residual (SUBTRACT
  // below). Sums are kept modulo 2^24, which holds every biased product.
  function automatic logic [13:0] booth_encode(input logic [7:0] sample);
    logic [8:0] extended;
    logic [2:0] bits;
    logic [3:0] single;
    logic [3:0] double;
    logic [3:0] negative;
    extended = {sample, 1'b0};
    for (int k = 0; k < 4; k++) begin
      bits = extended[2*k +: 3];
      single[k] = bits[1] ^ bits[0];
      double[k] = bits == 3'b011 || bits == 3'b100;
      negative[k] = bits[2];
    end
    return {sample != 8'd0, sample[7], negative, double, single};
  endfunction

  function automatic logic [47:0] update_carry_save(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Returns {carry, sum} of amplitude * sample + 512 - negative, without
  // bits 1:0 of either vector. The carry vector is zero there, so the sum's
  // low bits never carry into the rounded result.
  function automatic logic [43:0] booth_product(input logic [13:0] operand, input logic signed [15:0] amplitude,
                                                input logic negative);
    logic signed [16:0] magnitude [4];
    logic [23:0]        rows [6];
    logic [47:0]        first;
    logic [47:0]        second;
    logic [47:0]        third;
    logic [47:0]        fourth;
    for (int k = 0; k < 4; k++) begin
      magnitude[k] = operand[k] ? 17'(amplitude) : operand[4+k] ? {amplitude, 1'b0} : 17'sd0;
      rows[k] = 24'($signed(magnitude[k] ^ {17{operand[8+k]}})) << (2 * k);
    end
    rows[4] = 24'({operand[11], 1'b0, operand[10], 1'b0, operand[9], 1'b0, operand[8]});
    rows[5] = negative ? 24'd511 : 24'd512;
    first = update_carry_save(rows[0], rows[1], rows[2]);
    second = update_carry_save(rows[3], rows[4], rows[5]);
    third = update_carry_save(first[23:0], first[47:24], second[23:0]);
    fourth = update_carry_save(third[23:0], third[47:24], second[47:24]);
    return {fourth[47:26], fourth[23:2]};
  endfunction

  logic [13:0] update_digits [4];
  logic [43:0] update_product_i [4];
  logic [43:0] update_product_q [4];
  logic [12:0] update_residual_q [8];   // each residual tap plus one, I and Q of taps 4g to 4g+3
  logic        amplitude_zero_i;
  logic        amplitude_zero_q;

  assign amplitude_zero_i = amplitude_i == 16'd0;
  assign amplitude_zero_q = amplitude_q == 16'd0;

  for (genvar q = 0; q < 4; q++) begin : g_digits
    assign update_digits[q] = booth_encode(update_samples[8*q +: 8]);
  end

  // The products and the residual group are registered in every cycle, so
  // that no enable fans out to their registers. The subtract uses them only
  // while subtract_valid is set. Each residual is held plus one, which the
  // subtract below takes into its three-operand sum.
  always_ff @(posedge clk) begin
    for (int f = 0; f < 8; f++) begin
      update_residual_q[f] <= 13'($signed(residual_taps[12*f +: 12])) + 13'd1;
    end
    for (int q = 0; q < 4; q++) begin
      update_product_i[q] <= booth_product(update_digits[q], amplitude_i,
                                           (update_digits[q][12] ^ amplitude_i[15]) && update_digits[q][13] && !amplitude_zero_i);
      update_product_q[q] <= booth_product(update_digits[q], amplitude_q,
                                           (update_digits[q][12] ^ amplitude_q[15]) && update_digits[q][13] && !amplitude_zero_q);
    end
  end


  // SUBTRACT
  // The residual load shares the group write port but bypasses the subtract,
  // which keeps the queue SRAM output off the adder.
  //
  // For each tap value the update is u = sat12((s + c) >> 8), from the
  // carry-save pair s, c of the multiply (bits 23:2 of the biased product,
  // modulo 2^22), and the result is sat12(r - u). The pair is not added
  // before the subtract. With r1 = r + 1:
  //   S = r1 * 2^8 + ~s + ~c + 1 = r * 2^8 + 255 - ((s + c) mod 2^22)  (mod 2^22),
  // so S[21:8] is r - ((s + c) >> 8) modulo 2^14, which is exact whenever
  // the update needs no saturation (then |r - u| < 2^12). S is one
  // three-operand sum, formed side by side with s + c, whose top bits say
  // whether the update saturates. A saturated update is 2047 or -2048, and
  // r - 2047 = r1 - 2048 and r + 2048 need no adder in 12 bits.
  logic [7:0]  clamped;
  logic [95:0] update_result;

  assign write_enable = load_valid || subtract_valid;
  assign write_group = load_valid ? load_group : subtract_group;
  assign write_data = load_valid ? load_taps : update_result;

  // Returns {clamp, result} of sat12(r - sat12((s + c) >> 8)).
  function automatic logic [12:0] subtract(input logic [12:0] residual_plus_one, input logic [43:0] pair);
    logic [21:0] sum;
    logic [21:0] carry;
    logic [21:0] operand;
    logic [21:0] biased;
    logic [21:0] partial_sum;
    logic [21:0] partial_carry;
    logic [21:0] difference;
    logic [11:0] residual;
    logic        update_in_range;
    logic        difference_in_range;
    sum = pair[21:0];
    carry = pair[43:22];
    operand = {residual_plus_one[12], residual_plus_one, 8'h01};
    biased = sum + carry;
    partial_sum = operand ^ ~sum ^ ~carry;
    partial_carry = ((operand & ~sum) | (operand & ~carry) | (~sum & ~carry)) << 1;
    difference = partial_sum + partial_carry;
    residual = 12'(residual_plus_one - 13'd1);
    update_in_range = biased[21:19] == 3'b000 || biased[21:19] == 3'b111;
    difference_in_range = difference[21:19] == 3'b000 || difference[21:19] == 3'b111;
    if (update_in_range) begin
      if (difference_in_range) begin
        return {1'b0, difference[19:8]};
      end
      return {1'b1, difference[21] ? 12'h800 : 12'h7ff};
    end else if (!biased[21]) begin
      // u = 2047: r - 2047 saturates below r = -1.
      return {1'b1, residual_plus_one[12] ? 12'h800 : residual_plus_one[11:0] ^ 12'h800};
    end
    // u = -2048: r + 2048 saturates from r = 0.
    return {1'b1, residual[11] ? residual ^ 12'h800 : 12'h7ff};
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_tap
    logic [12:0] result_i;
    logic [12:0] result_q;

    assign result_i = subtract(update_residual_q[2*q], update_product_i[q]);
    assign result_q = subtract(update_residual_q[2*q+1], update_product_q[q]);
    assign update_result[24*q +: 24] = {result_q[11:0], result_i[11:0]};
    assign clamped[2*q] = result_i[12];
    assign clamped[2*q+1] = result_q[12];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_saturated <= 1'b0;
    end else if (update_start) begin
      update_saturated <= 1'b0;
    end else if (subtract_valid && clamped != 8'd0) begin
      update_saturated <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_valid && subtract_valid))
        else $error("residual load collides with an update");
    end
  end

endmodule
