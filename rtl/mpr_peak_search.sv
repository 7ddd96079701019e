// Peak search over the lane snapshots, two lanes a cycle, lower delay winning ties.
module mpr_peak_search #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snapshot_ready,
  input  logic        snapshot_first_pass,
  input  logic [51:0] snapshot_a,     // {Q, I} of lane 2r
  input  logic [51:0] snapshot_b,     // {Q, I} of lane 2r+1
  output logic        peak_done,      // the running maximum holds the scan's peak
  output logic [49:0] peak_power,
  output logic [7:0]  peak_delay,
  output logic [25:0] peak_i,
  output logic [25:0] peak_q
);

  localparam int READS = (LANES + 1) / 2;

  // READ SEQUENCE
  logic [3:0] read_count;
  logic [8:0] pass_delay;
  logic       pass_last;
  logic [8:0] read_delay;
  logic       read_active;
  logic [8:0] current_delay;
  logic       current_pass_last;
  logic       current_read_last;
  logic       valid_a;
  logic       valid_b;

  assign read_active = snapshot_ready || read_count != 4'd0;
  assign current_delay = !snapshot_ready ? read_delay
                       : snapshot_first_pass ? 9'd0
                       : pass_delay + 9'(LANES);
  assign current_pass_last = snapshot_ready ? current_delay + 9'(LANES) > 9'd255 : pass_last;
  assign current_read_last = snapshot_ready ? READS == 1 : read_count == 4'd1;
  assign valid_a = !current_delay[8];
  assign valid_b = current_delay < 9'd255 && !(LANES % 2 == 1 && current_read_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (snapshot_ready) begin
      read_count <= 4'(READS - 1);
    end else if (read_count != 4'd0) begin
      read_count <= read_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_ready) begin
      pass_delay <= current_delay;
      pass_last <= current_pass_last;
    end
    if (read_active) begin
      read_delay <= current_delay + 9'd2;
    end
  end

  // POWER
  // Folded squarer: with f = |x| - 1 for negative x and f = x otherwise,
  // x^2 = sum over i of f[i] * 2^(2i) * (4 * (f >> (i+1)) + 1), plus 2f + 1
  // when x is negative. The rows of I and Q are summed in two halves, and the
  // compare stage adds the halves.
  function automatic logic [49:0] square_rows(input logic [25:0] value, input int first, input int last);
    logic [24:0] folded;
    logic [49:0] total;
    folded = value[24:0] ^ {25{value[25]}};
    total = first == 0 ? {24'd0, folded, value[25]} & {50{value[25]}} : 50'd0;
    for (int i = first; i <= last; i++) begin
      total = total + (50'({folded >> (i + 1), 2'b01} << (2 * i)) & {50{folded[i]}});
    end
    return total;
  endfunction

  logic        power_valid;
  logic        power_first;
  logic        power_final;
  logic        power_valid_a;
  logic        power_valid_b;
  logic [7:0]  power_delay;
  logic [49:0] power_low_a;
  logic [49:0] power_high_a;
  logic [49:0] power_low_b;
  logic [49:0] power_high_b;
  logic [51:0] power_carry_a;
  logic [51:0] power_carry_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_first <= 1'b0;
      power_final <= 1'b0;
    end else begin
      power_valid <= read_active;
      power_first <= snapshot_ready && snapshot_first_pass;
      power_final <= read_active && current_read_last && current_pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      power_valid_a <= valid_a;
      power_valid_b <= valid_b;
      power_delay <= current_delay[7:0];
      power_low_a <= square_rows(snapshot_a[25:0], 0, 12) + square_rows(snapshot_a[51:26], 0, 12);
      power_high_a <= square_rows(snapshot_a[25:0], 13, 24) + square_rows(snapshot_a[51:26], 13, 24);
      power_low_b <= square_rows(snapshot_b[25:0], 0, 12) + square_rows(snapshot_b[51:26], 0, 12);
      power_high_b <= square_rows(snapshot_b[25:0], 13, 24) + square_rows(snapshot_b[51:26], 13, 24);
      power_carry_a <= snapshot_a;
      power_carry_b <= snapshot_b;
    end
  end

  // COMPARE
  // Each comparison is one signed sum of the halves, so it costs no more than
  // the add that forms the stored power. The running maximum holds the lowest
  // delay seen so far, so lane a wins a tie against lane b and the running
  // maximum wins a tie against both.
  logic [49:0]        power_a;
  logic [49:0]        power_b;
  logic signed [51:0] margin_a;
  logic signed [51:0] margin_b;
  logic signed [51:0] margin_ab;
  logic               take_a;
  logic               take_b;

  assign power_a = power_low_a + power_high_a;
  assign power_b = power_low_b + power_high_b;
  assign margin_a = $signed({2'b00, peak_power}) - $signed({2'b00, power_low_a}) - $signed({2'b00, power_high_a});
  assign margin_b = $signed({2'b00, peak_power}) - $signed({2'b00, power_low_b}) - $signed({2'b00, power_high_b});
  assign margin_ab = $signed({2'b00, power_low_a}) + $signed({2'b00, power_high_a})
                   - $signed({2'b00, power_low_b}) - $signed({2'b00, power_high_b});

  assign take_b = power_valid_b && (power_first || margin_b[51]) && (!power_valid_a || margin_ab[51]);
  assign take_a = power_valid_a && (power_first || margin_a[51]) && !take_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
    end else begin
      peak_done <= power_valid && power_final;
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid && take_b) begin
      peak_power <= power_b;
      peak_delay <= power_delay + 8'd1;
      peak_i <= power_carry_b[25:0];
      peak_q <= power_carry_b[51:26];
    end else if (power_valid && take_a) begin
      peak_power <= power_a;
      peak_delay <= power_delay;
      peak_i <= power_carry_a[25:0];
      peak_q <= power_carry_a[51:26];
    end
  end

endmodule
