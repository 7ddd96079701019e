// Peak search over the lane snapshots, two lanes a cycle, lower delay winning ties.
module mpr_peak_search #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snapshot_ready,
  input  logic        snapshot_first_pass,
  input  logic [72:0] snapshot_a,     // {E, Q, I} of lane 2r, I and Q folded
  input  logic [72:0] snapshot_b,     // {E, Q, I} of lane 2r+1, I and Q folded
  output logic        peak_done,      // the running maximum holds the scan's peak
  output logic [49:0] peak_power,
  output logic [7:0]  peak_delay,
  output logic [25:0] peak_i,
  output logic [25:0] peak_q,
  output logic [20:0] peak_energy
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
  // Folded squarer: the snapshot holds the sign and f = |x| - 1 for negative
  // x, f = x otherwise. Then x^2 = sum over i of f[i] * 2^(2i) *
  // (4 * (f >> (i+1)) + 1), plus 2f + 1 when x is negative. Rows i and i + 13 never share a column, so each pair
  // is merged into one vector before the carry-save tree.
  localparam int TREE_ROWS = 28;
  localparam int TREE_LEVELS = 7;

  function automatic logic [50*14-1:0] square_vectors(input logic [25:0] value);
    logic [24:0]      folded;
    logic [49:0]      rows [25];
    logic [50*14-1:0] vectors;
    folded = value[24:0];
    for (int i = 0; i < 25; i++) begin
      rows[i] = 50'({folded >> (i + 1), 2'b01} << (2 * i)) & {50{folded[i]}};
    end
    for (int k = 0; k < 12; k++) begin
      vectors[50*k +: 50] = rows[k] | rows[k + 13];
    end
    vectors[50*12 +: 50] = rows[12];
    vectors[50*13 +: 50] = {24'd0, folded, 1'b1} & {50{value[25]}};
    return vectors;
  endfunction

  // The power registers hold I^2 + Q^2 of each lane in carry-save form. No
  // vector overflows 50 bits, because all of them are positive and sum to
  // at most 2^49. Bits 1:0 of the carry vector are always zero and are
  // not stored.
  logic        power_valid;
  logic        power_first;
  logic        power_final;
  logic        power_valid_a;
  logic        power_valid_b;
  logic [7:0]  power_delay;
  logic [49:0] power_sum [2];
  logic [49:2] power_carry [2];
  logic [72:0] power_snapshot_a;
  logic [72:0] power_snapshot_b;
  logic [49:0] tree_sum [2];
  logic [49:2] tree_carry [2];

  // The tree is written as one function rather than a generate array of
  // levels, which Verilator evaluated as a whole on every pass and which took
  // about 45% of the bench's simulation time. Returns {carry, sum}.
  function automatic logic [99:0] carry_save_tree(input logic [50*TREE_ROWS-1:0] vectors);
    logic [49:0] rows [TREE_ROWS];
    logic [49:0] next [TREE_ROWS];
    int          count;
    int          triples;

    for (int r = 0; r < TREE_ROWS; r++) begin
      rows[r] = vectors[50*r +: 50];
    end
    count = TREE_ROWS;

    for (int v = 0; v < TREE_LEVELS; v++) begin
      triples = count / 3;
      for (int r = 0; r < TREE_ROWS; r++) begin
        next[r] = rows[r];
      end
      for (int t = 0; t < triples; t++) begin
        next[2*t] = rows[3*t] ^ rows[3*t+1] ^ rows[3*t+2];
        next[2*t+1] = ((rows[3*t] & rows[3*t+1]) | (rows[3*t] & rows[3*t+2]) | (rows[3*t+1] & rows[3*t+2])) << 1;
      end
      for (int t = 3 * triples; t < count; t++) begin
        next[t - triples] = rows[t];
      end
      for (int r = 0; r < TREE_ROWS; r++) begin
        rows[r] = next[r];
      end
      count = 2 * triples + count % 3;
    end

    return {rows[1], rows[0]};
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_tree
    logic [51:0]      snapshot;
    logic [50*14-1:0] vectors_i;
    logic [50*14-1:0] vectors_q;
    logic [99:0]      tree;

    assign snapshot = s == 0 ? snapshot_a[51:0] : snapshot_b[51:0];
    assign vectors_i = square_vectors(snapshot[25:0]);
    assign vectors_q = square_vectors(snapshot[51:26]);
    assign tree = carry_save_tree({vectors_q, vectors_i});
    assign tree_sum[s] = tree[49:0];
    assign tree_carry[s] = tree[99:52];
  end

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
      power_sum[0] <= tree_sum[0];
      power_sum[1] <= tree_sum[1];
      power_carry[0] <= tree_carry[0];
      power_carry[1] <= tree_carry[1];
      power_snapshot_a <= snapshot_a;
      power_snapshot_b <= snapshot_b;
    end
  end

  // COMPARE
  // Each comparison is one signed sum of the carry-save halves, so it costs
  // no more than the add that forms the stored power. The running maximum
  // holds the lowest delay seen so far, so lane a wins a tie against lane b
  // and the running maximum wins a tie against both.
  logic [49:0]        power_a;
  logic [49:0]        power_b;
  logic signed [51:0] margin_a;
  logic signed [51:0] margin_b;
  logic signed [51:0] margin_ab;
  logic               take_a;
  logic               take_b;

  assign power_a = power_sum[0] + {power_carry[0], 2'b00};
  assign power_b = power_sum[1] + {power_carry[1], 2'b00};
  assign margin_a = $signed({2'b00, peak_power}) - $signed({2'b00, power_sum[0]}) - $signed({2'b00, power_carry[0], 2'b00});
  assign margin_b = $signed({2'b00, peak_power}) - $signed({2'b00, power_sum[1]}) - $signed({2'b00, power_carry[1], 2'b00});
  assign margin_ab = $signed({2'b00, power_sum[0]}) + $signed({2'b00, power_carry[0], 2'b00})
                   - $signed({2'b00, power_sum[1]}) - $signed({2'b00, power_carry[1], 2'b00});

  function automatic logic [25:0] unfold(input logic [25:0] value);
    return {value[25], value[24:0] ^ {25{value[25]}}};
  endfunction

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
      peak_i <= unfold(power_snapshot_b[25:0]);
      peak_q <= unfold(power_snapshot_b[51:26]);
      peak_energy <= power_snapshot_b[72:52];
    end else if (power_valid && take_a) begin
      peak_power <= power_a;
      peak_delay <= power_delay;
      peak_i <= unfold(power_snapshot_a[25:0]);
      peak_q <= unfold(power_snapshot_a[51:26]);
      peak_energy <= power_snapshot_a[72:52];
    end
  end

endmodule
