// Amplitude scaling of the peak and the residual update, four taps a cycle.
module mpr_scale_subtract (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        peak_done,
  input  logic [25:0] peak_i,
  input  logic [25:0] peak_q,
  input  logic [15:0] gain,
  output logic        amplitude_valid,
  output logic [15:0] amplitude_i,
  output logic [15:0] amplitude_q,
  output logic        amplitude_saturated,

  input  logic        update_start,
  output logic        update_shift,       // update buffer advances by four taps
  input  logic [31:0] update_samples,
  output logic [3:0]  residual_group,     // residual file read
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
  // One multiplier scales I in the cycle after the peak and Q in the next.
  // The gain is held as nine radix-4 Booth digits {negative, double, single}.
  // The first stage reduces the nine rows, their carry-in bits and the
  // rounding constant to three vectors, and the second adds them, shifts and
  // saturates. Sums are kept modulo 2^44, which holds every biased product.
  function automatic logic [26:0] gain_encode(input logic [15:0] gain_value);
    logic [18:0] extended;
    logic [2:0]  bits;
    logic [8:0]  single;
    logic [8:0]  double;
    logic [8:0]  negative;
    extended = {2'b00, gain_value, 1'b0};
    for (int k = 0; k < 9; k++) begin
      bits = extended[2*k +: 3];
      single[k] = bits[1] ^ bits[0];
      double[k] = bits == 3'b011 || bits == 3'b100;
      negative[k] = bits[2];
    end
    return {negative, double, single};
  endfunction

  function automatic logic [87:0] scale_carry_save(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [131:0] scale_rows(input logic signed [25:0] operand, input logic [26:0] digits,
                                              input logic negative);
    logic signed [26:0] magnitude [9];
    logic [43:0]        rows [11];
    logic [87:0]        level_1 [3];
    logic [87:0]        level_2 [2];
    logic [87:0]        level_3 [2];
    logic [87:0]        level_4;
    rows[9] = '0;
    for (int k = 0; k < 9; k++) begin
      magnitude[k] = digits[k] ? 27'(operand) : digits[9+k] ? {operand, 1'b0} : 27'sd0;
      rows[k] = 44'($signed(magnitude[k] ^ {27{digits[18+k]}})) << (2 * k);
      rows[9][2*k] = digits[18+k];
    end
    rows[10] = negative ? 44'd1048575 : 44'd1048576;
    for (int t = 0; t < 3; t++) begin
      level_1[t] = scale_carry_save(rows[3*t], rows[3*t+1], rows[3*t+2]);
    end
    level_2[0] = scale_carry_save(level_1[0][43:0], level_1[0][87:44], level_1[1][43:0]);
    level_2[1] = scale_carry_save(level_1[1][87:44], level_1[2][43:0], level_1[2][87:44]);
    level_3[0] = scale_carry_save(level_2[0][43:0], level_2[0][87:44], level_2[1][43:0]);
    level_3[1] = scale_carry_save(level_2[1][87:44], rows[9], rows[10]);
    level_4 = scale_carry_save(level_3[0][43:0], level_3[0][87:44], level_3[1][43:0]);
    return {level_3[1][87:44], level_4};
  endfunction

  logic               scale_first;
  logic               scale_second;
  logic [26:0]        gain_digits;
  logic signed [25:0] scale_operand;
  logic [43:0]        scale_vectors [3];
  logic signed [43:0] scale_sum;
  logic signed [22:0] scale_shifted;
  logic [15:0]        rounded;
  logic               clamped_scale;
  logic               saturated_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_first <= 1'b0;
      scale_second <= 1'b0;
      amplitude_valid <= 1'b0;
    end else begin
      scale_first <= peak_done;
      scale_second <= scale_first;
      amplitude_valid <= scale_second;
    end
  end

  // The gain is loaded at the start of a shape, long before its first peak.
  always_ff @(posedge clk) begin
    gain_digits <= gain_encode(gain);
  end

  assign scale_operand = scale_first ? peak_q : peak_i;

  always_ff @(posedge clk) begin
    if (peak_done || scale_first) begin
      {scale_vectors[2], scale_vectors[1], scale_vectors[0]}
        <= scale_rows(scale_operand, gain_digits, scale_operand[25] && gain != 16'd0);
    end
  end

  assign scale_sum = scale_vectors[0] + scale_vectors[1] + scale_vectors[2];
  assign scale_shifted = 23'(scale_sum >>> 21);
  assign clamped_scale = scale_shifted > 23'sd32767 || scale_shifted < -23'sd32768;
  assign rounded = scale_shifted > 23'sd32767 ? 16'h7fff
                 : scale_shifted < -23'sd32768 ? 16'h8000
                 : scale_shifted[15:0];

  always_ff @(posedge clk) begin
    if (scale_first) begin
      amplitude_i <= rounded;
      saturated_i <= clamped_scale;
    end
    if (scale_second) begin
      amplitude_q <= rounded;
      amplitude_saturated <= saturated_i || clamped_scale;
    end
  end

  // UPDATE SEQUENCE
  // The multiply takes four samples from the head of the update buffer in
  // step with its shift and reads the residual group, and the subtract writes
  // the group back in the next cycle.
  logic       start_1;
  logic       start_2;
  logic       multiply_valid;
  logic [3:0] multiply_group;
  logic       subtract_valid;
  logic [3:0] subtract_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_group <= '0;
      subtract_valid <= 1'b0;
    end else begin
      start_1 <= update_start;
      start_2 <= start_1;
      if (start_2) begin
        multiply_valid <= 1'b1;
        multiply_group <= '0;
      end else if (multiply_valid) begin
        multiply_valid <= multiply_group != 4'd15;
        multiply_group <= multiply_group + 4'd1;
      end
      subtract_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    subtract_group <= multiply_group;
  end

  assign update_shift = multiply_valid;
  assign residual_group = multiply_group;

  // UPDATE MULTIPLY
  // Each sample is recoded into four radix-4 Booth digits {negative, double,
  // single}, with the sign and a nonzero flag for the rounding. The multiply
  // reduces the four rows, their carry-in bits and the rounding constant to a
  // carry-save pair, and the subtract stage adds the pair and saturates. Sums
  // are kept modulo 2^24, which holds every biased product.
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

  // Returns {carry, sum} of amplitude * sample + 512 - negative.
  function automatic logic [47:0] booth_product(input logic [13:0] operand, input logic signed [15:0] amplitude,
                                                input logic negative);
    logic signed [16:0] magnitude [4];
    logic [23:0]        rows [6];
    logic [47:0]        first;
    logic [47:0]        second;
    logic [47:0]        third;
    for (int k = 0; k < 4; k++) begin
      magnitude[k] = operand[k] ? 17'(amplitude) : operand[4+k] ? {amplitude, 1'b0} : 17'sd0;
      rows[k] = 24'($signed(magnitude[k] ^ {17{operand[8+k]}})) << (2 * k);
    end
    rows[4] = 24'({operand[11], 1'b0, operand[10], 1'b0, operand[9], 1'b0, operand[8]});
    rows[5] = negative ? 24'd511 : 24'd512;
    first = update_carry_save(rows[0], rows[1], rows[2]);
    second = update_carry_save(rows[3], rows[4], rows[5]);
    third = update_carry_save(first[23:0], first[47:24], second[23:0]);
    return update_carry_save(third[23:0], third[47:24], second[47:24]);
  endfunction

  function automatic logic [12:0] round_update(input logic [47:0] pair);
    logic [23:0]        biased;
    logic signed [13:0] rounded_update;
    biased = pair[23:0] + pair[47:24];
    rounded_update = biased[23:10];
    if (rounded_update > 14'sd2047) begin
      return {1'b1, 12'h7ff};
    end else if (rounded_update < -14'sd2048) begin
      return {1'b1, 12'h800};
    end
    return {1'b0, rounded_update[11:0]};
  endfunction

  logic [13:0] update_digits [4];
  logic [47:0] update_product_i [4];
  logic [47:0] update_product_q [4];
  logic [95:0] update_residual_q;
  logic        amplitude_zero_i;
  logic        amplitude_zero_q;

  assign amplitude_zero_i = amplitude_i == 16'd0;
  assign amplitude_zero_q = amplitude_q == 16'd0;

  for (genvar q = 0; q < 4; q++) begin : g_digits
    assign update_digits[q] = booth_encode(update_samples[8*q +: 8]);
  end

  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      update_residual_q <= residual_taps;
      for (int q = 0; q < 4; q++) begin
        update_product_i[q] <= booth_product(update_digits[q], amplitude_i,
                                             (update_digits[q][12] ^ amplitude_i[15]) && update_digits[q][13] && !amplitude_zero_i);
        update_product_q[q] <= booth_product(update_digits[q], amplitude_q,
                                             (update_digits[q][12] ^ amplitude_q[15]) && update_digits[q][13] && !amplitude_zero_q);
      end
    end
  end


  // SUBTRACT
  // The residual load shares the group write port but bypasses the subtract,
  // which keeps the queue SRAM output off the adder.
  logic [7:0]  clamped;
  logic [95:0] update_result;

  assign write_enable = load_valid || subtract_valid;
  assign write_group = load_valid ? load_group : subtract_group;
  assign write_data = load_valid ? load_taps : update_result;

  function automatic logic [12:0] subtract(input logic signed [11:0] residual, input logic signed [11:0] update);
    logic signed [12:0] difference;
    difference = 13'(residual) - 13'(update);
    if (difference > 13'sd2047) begin
      return {1'b1, 12'h7ff};
    end else if (difference < -13'sd2048) begin
      return {1'b1, 12'h800};
    end
    return {1'b0, difference[11:0]};
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_tap
    logic [12:0] update_i;
    logic [12:0] update_q;
    logic [12:0] result_i;
    logic [12:0] result_q;

    assign update_i = round_update(update_product_i[q]);
    assign update_q = round_update(update_product_q[q]);
    assign result_i = subtract(update_residual_q[24*q +: 12], update_i[11:0]);
    assign result_q = subtract(update_residual_q[24*q + 12 +: 12], update_q[11:0]);
    assign update_result[24*q +: 24] = {result_q[11:0], result_i[11:0]};
    assign clamped[2*q] = update_i[12] || result_i[12];
    assign clamped[2*q+1] = update_q[12] || result_q[12];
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
