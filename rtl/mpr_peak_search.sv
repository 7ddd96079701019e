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
  output logic [25:0] peak_i,         // {sign, 25-bit magnitude} of the peak's I
  output logic [25:0] peak_q,         // {sign, 25-bit magnitude} of the peak's Q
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

  // The power registers hold four vectors of each lane whose sum is
  // I^2 + Q^2. No vector overflows 50 bits, because all of them are positive
  // and sum to at most 2^49. The tree stops two levels short of a
  // carry-save pair, and the pair stage takes those two levels. The power
  // registers are loaded in every cycle, so that no enable sits at the end of
  // the tree; the valid bits say which cycles hold a read. The bits that the
  // tree leaves zero (bits 49, 1 and 0 of vector 1 and bits 7:0 of vector 3)
  // are not stored.
  localparam int POWER_VECTORS = 4;
  localparam int POWER_LEVELS = 5;    // 28, 19, 13, 9, 6 and 4 rows

  logic        power_valid;
  logic        power_first;
  logic        power_final;
  logic        power_valid_a;
  logic        power_valid_b;
  logic [7:0]  power_delay;
  logic [49:0] power_vector0 [2];
  logic [48:2] power_vector1 [2];
  logic [49:0] power_vector2 [2];
  logic [49:8] power_vector3 [2];
  logic [72:0] power_snapshot_a;
  logic [72:0] power_snapshot_b;
  logic [50*POWER_VECTORS-1:0] tree_vectors [2];

  // The tree is written as one function rather than a generate array of
  // levels, which Verilator evaluated as a whole on every pass and which took
  // about 45% of the bench's simulation time. Its POWER_LEVELS levels of
  // 3:2 compressors leave POWER_VECTORS rows, which it returns.
  function automatic logic [50*POWER_VECTORS-1:0] carry_save_tree(input logic [50*TREE_ROWS-1:0] vectors);
    logic [49:0] rows [TREE_ROWS];
    logic [49:0] next [TREE_ROWS];
    logic [50*POWER_VECTORS-1:0] result;
    int          count;
    int          triples;

    for (int r = 0; r < TREE_ROWS; r++) begin
      rows[r] = vectors[50*r +: 50];
    end
    count = TREE_ROWS;

    for (int v = 0; v < POWER_LEVELS; v++) begin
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

    for (int r = 0; r < POWER_VECTORS; r++) begin
      result[50*r +: 50] = rows[r];
    end
    return result;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_tree
    logic [51:0]      snapshot;
    logic [50*14-1:0] vectors_i;
    logic [50*14-1:0] vectors_q;

    assign snapshot = s == 0 ? snapshot_a[51:0] : snapshot_b[51:0];
    assign vectors_i = square_vectors(snapshot[25:0]);
    assign vectors_q = square_vectors(snapshot[51:26]);
    assign tree_vectors[s] = carry_save_tree({vectors_q, vectors_i});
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
    power_valid_a <= valid_a;
    power_valid_b <= valid_b;
    power_delay <= current_delay[7:0];
    for (int s = 0; s < 2; s++) begin
      power_vector0[s] <= tree_vectors[s][49:0];
      power_vector1[s] <= tree_vectors[s][98:52];
      power_vector2[s] <= tree_vectors[s][149:100];
      power_vector3[s] <= tree_vectors[s][199:158];
    end
    power_snapshot_a <= snapshot_a;
    power_snapshot_b <= snapshot_b;
  end

  // PAIR
  // The pair stage sums the four vectors of each lane to its power, so the
  // compare stage below starts from plain powers. It also turns each folded I
  // and Q into sign and magnitude: a negative value x is held as |x| - 1, so
  // its magnitude is that plus one, kept to 25 bits as the divider takes it.
  function automatic logic [49:0] power_of(input logic [49:0] v0, input logic [49:0] v1,
                                           input logic [49:0] v2, input logic [49:0] v3);
    logic [49:0] s0;
    logic [49:0] c0;
    logic [49:0] s1;
    logic [49:0] c1;
    s0 = v0 ^ v1 ^ v2;
    c0 = ((v0 & v1) | (v0 & v2) | (v1 & v2)) << 1;
    s1 = s0 ^ c0 ^ v3;
    c1 = ((s0 & c0) | (s0 & v3) | (c0 & v3)) << 1;
    return s1 + c1;
  endfunction

  function automatic logic [25:0] magnitude(input logic [25:0] value);
    return {value[25], value[24:0] + 25'(value[25])};
  endfunction

  logic [50*POWER_VECTORS-1:0] pair_vectors [2];
  logic                        pair_valid;
  logic                        pair_first;
  logic                        pair_final;
  logic                        pair_valid_a;
  logic                        pair_valid_b;
  logic [7:0]                  pair_delay;
  logic [49:0]                 pair_power [2];
  logic [72:0]                 pair_snapshot [2];

  for (genvar s = 0; s < 2; s++) begin : g_pair
    assign pair_vectors[s] = {power_vector3[s], 8'd0, power_vector2[s], 1'b0, power_vector1[s], 2'd0, power_vector0[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_final <= 1'b0;
    end else begin
      pair_valid <= power_valid;
      pair_first <= power_first;
      pair_final <= power_valid && power_final;
    end
  end

  always_ff @(posedge clk) begin
    pair_valid_a <= power_valid_a;
    pair_valid_b <= power_valid_b;
    pair_delay <= power_delay;
    for (int s = 0; s < 2; s++) begin
      pair_power[s] <= power_of(pair_vectors[s][49:0], pair_vectors[s][99:50], pair_vectors[s][149:100],
                                pair_vectors[s][199:150]);
    end
    pair_snapshot[0] <= {power_snapshot_a[72:52], magnitude(power_snapshot_a[51:26]), magnitude(power_snapshot_a[25:0])};
    pair_snapshot[1] <= {power_snapshot_b[72:52], magnitude(power_snapshot_b[51:26]), magnitude(power_snapshot_b[25:0])};
  end

  // COMPARE
  // Three comparisons side by side: each lane with the running maximum and
  // the two lanes with each other. The running maximum holds the lowest delay
  // seen so far, so lane a wins a tie against lane b and the running maximum
  // wins a tie against both. Only the power is kept in the loop. The winner's
  // delay, I, Q and E are loaded a cycle later from copies of the pair
  // registers under the registered decision, which keeps the decision's
  // fanout to the 50 power registers.
  logic signed [51:0] margin_a;
  logic signed [51:0] margin_b;
  logic signed [51:0] margin_ab;
  logic               take_a;
  logic               take_b;
  logic               peak_take_a;
  logic               peak_take_b;
  logic               peak_final;
  logic [7:0]         peak_hold_delay;
  logic [72:0]        peak_hold_snapshot [2];

  assign margin_a = $signed({2'b00, peak_power}) - $signed({2'b00, pair_power[0]});
  assign margin_b = $signed({2'b00, peak_power}) - $signed({2'b00, pair_power[1]});
  assign margin_ab = $signed({2'b00, pair_power[0]}) - $signed({2'b00, pair_power[1]});

  assign take_b = pair_valid && pair_valid_b && (pair_first || margin_b[51]) && (!pair_valid_a || margin_ab[51]);
  assign take_a = pair_valid && pair_valid_a && (pair_first || margin_a[51]) && !take_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_take_a <= 1'b0;
      peak_take_b <= 1'b0;
      peak_final <= 1'b0;
      peak_done <= 1'b0;
    end else begin
      peak_take_a <= take_a;
      peak_take_b <= take_b;
      peak_final <= pair_valid && pair_final;
      peak_done <= peak_final;
    end
  end

  always_ff @(posedge clk) begin
    if (take_b) begin
      peak_power <= pair_power[1];
    end else if (take_a) begin
      peak_power <= pair_power[0];
    end
    peak_hold_delay <= pair_delay;
    peak_hold_snapshot[0] <= pair_snapshot[0];
    peak_hold_snapshot[1] <= pair_snapshot[1];
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (peak_take_b) begin
      peak_delay <= peak_hold_delay + 8'd1;
      peak_i <= peak_hold_snapshot[1][25:0];
      peak_q <= peak_hold_snapshot[1][51:26];
      peak_energy <= peak_hold_snapshot[1][72:52];
    end else if (peak_take_a) begin
      peak_delay <= peak_hold_delay;
      peak_i <= peak_hold_snapshot[0][25:0];
      peak_q <= peak_hold_snapshot[0][51:26];
      peak_energy <= peak_hold_snapshot[0][72:52];
    end
  end

endmodule
