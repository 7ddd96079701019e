// Original and mutated peak search on shared snapshots that keep the lane array's guarantees.
module peak_search_env #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snapshot_ready,
  input  logic        snapshot_first_pass,
  input  logic [72:0] snapshot_a,
  input  logic [72:0] snapshot_b
);

  localparam int READS = (LANES + 1) / 2;
  localparam int PASSES = (256 + LANES - 1) / LANES;

  // ORIGINAL AND MUTANT
  logic        done [2];
  logic [49:0] power [2];
  logic [7:0]  delay [2];
  logic [25:0] peak_i [2];
  logic [25:0] peak_q [2];
  logic [20:0] energy [2];

  mpr_peak_search #(
    .LANES (LANES)
  ) u_original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .snapshot_ready      (snapshot_ready),
    .snapshot_first_pass (snapshot_first_pass),
    .snapshot_a          (snapshot_a),
    .snapshot_b          (snapshot_b),
    .peak_done           (done[0]),
    .peak_power          (power[0]),
    .peak_delay          (delay[0]),
    .peak_i              (peak_i[0]),
    .peak_q              (peak_q[0]),
    .peak_energy         (energy[0])
  );

  mpr_peak_search_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .snapshot_ready      (snapshot_ready),
    .snapshot_first_pass (snapshot_first_pass),
    .snapshot_a          (snapshot_a),
    .snapshot_b          (snapshot_b),
    .peak_done           (done[1]),
    .peak_power          (power[1]),
    .peak_delay          (delay[1]),
    .peak_i              (peak_i[1]),
    .peak_q              (peak_q[1]),
    .peak_energy         (energy[1])
  );

  // INPUT MONITOR
  // armed is set by a first pass and cleared by reset. armed_power, settled
  // and captured follow it by one, two and three cycles, as the first read of
  // that pass moves through the power and pair stages to the running maximum
  // and then to the capture registers.
  logic [3:0]  reads_left;
  logic [5:0]  pass_index;
  logic        armed = 1'b0;
  logic        armed_power = 1'b0;
  logic        settled = 1'b0;
  logic        captured = 1'b0;
  logic        idle;
  logic [72:0] held_a;
  logic [72:0] held_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= '0;
    end else if (snapshot_ready) begin
      reads_left <= 4'(READS - 1);
    end else if (reads_left != 4'd0) begin
      reads_left <= reads_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    armed <= rst_n && (armed || (snapshot_ready && snapshot_first_pass));
    armed_power <= rst_n && armed;
    settled <= rst_n && armed_power;
    captured <= rst_n && settled;
    if (snapshot_ready) begin
      pass_index <= snapshot_first_pass ? 6'd0 : pass_index + 6'd1;
    end
    held_a <= snapshot_a;
    held_b <= snapshot_b;
  end

  assign idle = !snapshot_ready && reads_left == 4'd0;

  // LANE ARRAY GUARANTEES
  // A scan is one first pass and at most PASSES - 1 more, and while the
  // peak search is idle the pair holds or reads as zero.
  always_comb begin
    if (snapshot_ready && !snapshot_first_pass) begin
      assume (armed && pass_index < 6'(PASSES - 1));
    end
    if (armed && idle) begin
      assume ((snapshot_a == held_a && snapshot_b == held_b) || (snapshot_a == '0 && snapshot_b == '0));
    end
  end

  // POWER TREES
  // The script merges the equal trees of both copies and cuts them, so that
  // the proof does not unfold the squarers. What the proof needs of the bits
  // that the power registers keep is assumed here, and power_tree_check
  // proves it of the real trees.
  function automatic logic [191:0] kept(input logic [199:0] vectors);
    return {vectors[199:158], vectors[149:100], vectors[98:52], vectors[49:0]};
  endfunction

  logic [199:0] tree [2];
  logic [199:0] held_tree [2];

  assign tree = u_original.tree_vectors;

  always_ff @(posedge clk) begin
    held_tree <= tree;
  end

  always_comb begin
    assume (snapshot_a[51:0] != held_a[51:0] || kept(tree[0]) == kept(held_tree[0]));
    assume (snapshot_b[51:0] != held_b[51:0] || kept(tree[1]) == kept(held_tree[1]));
    assume (snapshot_a[51:0] != '0 || kept(tree[0]) == '0);
    assume (snapshot_b[51:0] != '0 || kept(tree[1]) == '0);
  end

  // EQUIVALENCE
  // Outside the scan that a first pass begins, the mutant may take a pair
  // into the running maximum that the original never read, for example
  // after a reset in the middle of a read sequence. Nothing reads the peak
  // there, because the sequencer, the template store and the divider take
  // it at peak_done alone. The power follows the decision at once, and the
  // delay, I, Q and E a cycle later.
  always_comb begin
    assert (u_mutant.tree_vectors == u_original.tree_vectors);
    assert (done[0] == done[1]);
    assert (!done[0] || captured);
    if (settled) begin
      assert (power[0] == power[1]);
    end
    if (captured) begin
      assert (delay[0] == delay[1] && peak_i[0] == peak_i[1] && peak_q[0] == peak_q[1] && energy[0] == energy[1]);
    end
  end

`ifndef PROPERTY_ONLY
  // INDUCTION LEMMAS
  // The power and pair registers load in every cycle from the shared trees
  // and snapshots, so they match in both copies. Valid bits and delays match
  // while the original holds a read. An idle power slot repeats the vectors
  // of the slot before it or is zero, so an idle pair slot of a settled scan
  // repeats the powers of the slot before it, which the running maximum
  // already covers, and the mutant never takes it.
  function automatic logic [49:0] carry_save_power(input logic [199:0] vectors);
    logic [49:0] s0;
    logic [49:0] c0;
    logic [49:0] s1;
    logic [49:0] c1;
    s0 = vectors[49:0] ^ vectors[99:50] ^ vectors[149:100];
    c0 = ((vectors[49:0] & vectors[99:50]) | (vectors[49:0] & vectors[149:100])
       | (vectors[99:50] & vectors[149:100])) << 1;
    s1 = s0 ^ c0 ^ vectors[199:150];
    c1 = ((s0 & c0) | (s0 & vectors[199:150]) | (c0 & vectors[199:150])) << 1;
    return s1 + c1;
  endfunction

  logic [199:0] vectors [2];
  logic [199:0] held_vectors [2];
  logic [49:0]  pair_power [2];
  logic [8:0]   pass_delay;

  assign vectors = u_original.pair_vectors;
  assign pass_delay = u_original.pass_delay;

  always_ff @(posedge clk) begin
    held_vectors <= vectors;
    pair_power[0] <= carry_save_power(vectors[0]);
    pair_power[1] <= carry_save_power(vectors[1]);
  end

  always_comb begin
    // Read sequence
    assert (u_original.read_count == reads_left && u_mutant.read_count == reads_left);
    assert (reads_left < 4'(READS));
    assert (u_mutant.pass_delay == pass_delay && u_mutant.pass_last == u_original.pass_last);
    assert (reads_left == 4'd0 || (armed && u_mutant.read_delay == u_original.read_delay));
    if (armed) begin
      assert (pass_index < 6'(PASSES) && pass_delay == 9'(LANES) * 9'(pass_index));
      assert (reads_left == 4'd0 || u_original.read_delay == pass_delay + 9'(2 * READS) - 9'(2 * reads_left));
    end

    // Stage flags
    assert (!armed_power || armed);
    assert (!settled || armed_power);
    assert (!captured || settled);
    assert (!armed || armed_power || u_original.power_first);
    assert (!armed_power || settled || u_original.pair_first);
    assert (!settled || captured || u_original.peak_take_a || u_original.peak_take_b);
    assert (!u_original.power_first || u_original.power_valid);
    assert (!u_original.pair_first || u_original.pair_valid);
    assert (!u_original.power_final || (u_original.power_valid && armed));
    assert (!u_original.pair_final || (u_original.pair_valid && armed_power));
    assert (!u_original.peak_final || settled);
    assert (u_mutant.power_first == u_original.power_first && u_mutant.power_final == u_original.power_final);
    assert (u_mutant.pair_first == u_original.pair_first && u_mutant.pair_final == u_original.pair_final);
    assert (u_mutant.peak_final == u_original.peak_final);

    // Power stage
    assert (u_mutant.pair_vectors == vectors);
    assert (kept(vectors[0]) == kept(held_tree[0]) && kept(vectors[1]) == kept(held_tree[1]));
    assert (u_mutant.power_snapshot_a == u_original.power_snapshot_a);
    assert (u_mutant.power_snapshot_b == u_original.power_snapshot_b);
    if (u_original.power_valid) begin
      assert (u_mutant.power_valid && u_original.power_valid_a && u_original.power_valid_b);
      assert (u_mutant.power_valid_a == u_original.power_valid_a && u_mutant.power_valid_b == u_original.power_valid_b);
      assert (u_mutant.power_delay == u_original.power_delay);
    end
    if (armed_power && !u_original.power_valid) begin
      assert (vectors == held_vectors || (vectors[0] == '0 && vectors[1] == '0));
    end

    // Pair stage
    assert (u_mutant.pair_power == u_original.pair_power && u_original.pair_power == pair_power);
    assert (pair_power[0] == carry_save_power(held_vectors[0]) && pair_power[1] == carry_save_power(held_vectors[1]));
    assert (u_mutant.pair_snapshot == u_original.pair_snapshot);
    if (u_original.pair_valid) begin
      assert (u_mutant.pair_valid && u_original.pair_valid_a && u_original.pair_valid_b);
      assert (u_mutant.pair_valid_a == u_original.pair_valid_a && u_mutant.pair_valid_b == u_original.pair_valid_b);
      assert (u_mutant.pair_delay == u_original.pair_delay);
    end
    if (settled && !u_original.pair_valid) begin
      assert (pair_power[0] <= power[0] && pair_power[1] <= power[0]);
    end

    // Compare and capture
    if (armed_power) begin
      assert (u_mutant.take_a == u_original.take_a && u_mutant.take_b == u_original.take_b);
    end
    if (settled) begin
      assert (u_mutant.peak_take_a == u_original.peak_take_a && u_mutant.peak_take_b == u_original.peak_take_b);
    end
    assert (u_mutant.peak_hold_snapshot == u_original.peak_hold_snapshot);
    if (u_original.peak_take_a || u_original.peak_take_b) begin
      assert (u_mutant.peak_hold_delay == u_original.peak_hold_delay);
    end
  end
`endif

endmodule
