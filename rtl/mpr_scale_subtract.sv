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
  // One multiplier pair scales I in the cycle after the peak and Q in the
  // next. The gain is split into bytes, and the second stage adds the two
  // partial products with the rounding constant.
  logic               scale_first;
  logic               scale_second;
  logic signed [25:0] scale_operand;
  logic signed [33:0] scale_low;
  logic signed [33:0] scale_high;
  logic               scale_negative;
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

  assign scale_operand = scale_first ? peak_q : peak_i;

  always_ff @(posedge clk) begin
    if (peak_done || scale_first) begin
      scale_low <= scale_operand * $signed({1'b0, gain[7:0]});
      scale_high <= scale_operand * $signed({1'b0, gain[15:8]});
      scale_negative <= scale_operand[25] && gain != 16'd0;
    end
  end

  assign scale_sum = 44'(scale_low) + (44'(scale_high) <<< 8) + 44'sd1048576 - 44'(scale_negative);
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
  // The rounding constant joins the partial products, so the register holds
  // the rounded update before saturation.
  function automatic logic [13:0] round_update(input logic signed [7:0] sample, input logic signed [15:0] amplitude,
                                               input logic amplitude_zero);
    logic               negative;
    logic signed [23:0] product;
    logic signed [24:0] biased;
    negative = (sample[7] ^ amplitude[15]) && sample != 8'd0 && !amplitude_zero;
    product = amplitude * sample;
    biased = 25'(product) + 25'sd512 - 25'(negative);
    return biased[23:10];
  endfunction

  logic [13:0] update_round_i [4];
  logic [13:0] update_round_q [4];
  logic [95:0] update_residual_q;
  logic        amplitude_zero_i;
  logic        amplitude_zero_q;

  assign amplitude_zero_i = amplitude_i == 16'd0;
  assign amplitude_zero_q = amplitude_q == 16'd0;

  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      update_residual_q <= residual_taps;
      for (int q = 0; q < 4; q++) begin
        update_round_i[q] <= round_update(update_samples[8*q +: 8], amplitude_i, amplitude_zero_i);
        update_round_q[q] <= round_update(update_samples[8*q +: 8], amplitude_q, amplitude_zero_q);
      end
    end
  end

  // SUBTRACT
  // The residual load shares this write path with a zero update.
  logic [7:0]  clamped;
  logic [95:0] minuend;

  assign write_enable = load_valid || subtract_valid;
  assign write_group = load_valid ? load_group : subtract_group;
  assign minuend = load_valid ? load_taps : update_residual_q;

  function automatic logic [12:0] saturate_update(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return {1'b1, 12'h7ff};
    end else if (value < -14'sd2048) begin
      return {1'b1, 12'h800};
    end
    return {1'b0, value[11:0]};
  endfunction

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

    assign update_i = load_valid ? 13'd0 : saturate_update(update_round_i[q]);
    assign update_q = load_valid ? 13'd0 : saturate_update(update_round_q[q]);
    assign result_i = subtract(minuend[24*q +: 12], update_i[11:0]);
    assign result_q = subtract(minuend[24*q + 12 +: 12], update_q[11:0]);
    assign write_data[24*q +: 24] = {result_q[11:0], result_i[11:0]};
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
