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
  // armed is set by a first pass and cleared by reset. settled follows it
  // by a cycle, once the first read of that pass has reached the peak.
  logic [3:0]  reads_left;
  logic [5:0]  pass_index;
  logic        armed = 1'b0;
  logic        settled = 1'b0;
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
    settled <= rst_n && armed;
    if (snapshot_ready) begin
      pass_index <= snapshot_first_pass ? 6'd0 : pass_index + 6'd1;
    end
    held_a <= snapshot_a;
    held_b <= snapshot_b;
  end

  assign idle = !snapshot_ready && reads_left == 4'd0;

  function automatic logic bounded(input logic [72:0] snapshot);
    return snapshot[24:0] <= 25'h1540000 && snapshot[50:26] <= 25'h1540000;
  endfunction

  // LANE ARRAY GUARANTEES
  // A pair read by the peak search has I and Q within 64 products of at
  // most 85 * 2^12 (0x1540000), a scan is one first pass and at most
  // PASSES - 1 more, and while the peak search is idle the pair holds or
  // reads as zero.
  always_comb begin
    if (snapshot_ready || reads_left != 4'd0) begin
      assume (bounded(snapshot_a) && bounded(snapshot_b));
    end
    if (snapshot_ready && !snapshot_first_pass) begin
      assume (armed && pass_index < 6'(PASSES - 1));
    end
    if (armed && idle) begin
      assume ((snapshot_a == held_a && snapshot_b == held_b) || (snapshot_a == '0 && snapshot_b == '0));
    end
  end

  // POWER TREES
  // The script merges the equal trees of both copies and cuts them, so that
  // the proof does not unfold the squarers. What the proof needs of them is
  // assumed here, and power_tree_check proves it of the real trees.
  logic [99:0] tree [2];
  logic [99:0] held_tree [2];
  logic [51:0] tree_power [2];

  assign tree[0] = u_original.g_tree[0].tree;
  assign tree[1] = u_original.g_tree[1].tree;

  always_ff @(posedge clk) begin
    held_tree <= tree;
  end

  for (genvar s = 0; s < 2; s++) begin : g_tree
    assign tree_power[s] = {2'b00, tree[s][49:0]} + {2'b00, tree[s][99:52], 2'b00};
  end

  always_comb begin
    assume (snapshot_a[51:0] != held_a[51:0] || tree[0] == held_tree[0]);
    assume (snapshot_b[51:0] != held_b[51:0] || tree[1] == held_tree[1]);
    assume (snapshot_a[51:0] != '0 || tree[0] == '0);
    assume (snapshot_b[51:0] != '0 || tree[1] == '0);
    assume (!bounded(snapshot_a) || tree_power[0] < 52'h4000000000000);
    assume (!bounded(snapshot_b) || tree_power[1] < 52'h4000000000000);
  end

  // EQUIVALENCE
  // Outside the scan that a first pass begins, the mutant may take a pair
  // into the running maximum that the original never read, for example
  // after a reset in the middle of a read sequence. Nothing reads the peak
  // there: the sequencer and the template store take it at peak_done, and
  // the scale-and-subtract unit from peak_done to the end of its division.
  logic [3:0] division = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      division <= '0;
    end else if (done[0]) begin
      division <= 4'd1;
    end else if (division == 4'd9) begin
      division <= '0;
    end else if (division != 4'd0) begin
      division <= division + 4'd1;
    end
  end

  always_comb begin
    assert (u_mutant.g_tree[0].tree == tree[0] && u_mutant.g_tree[1].tree == tree[1]);
    assert (done[0] == done[1]);
    assert (!done[0] || settled);
    assert (division == 4'd0 || settled);
    if (settled) begin
      assert (power[0] == power[1] && delay[0] == delay[1]);
      assert (peak_i[0] == peak_i[1] && peak_q[0] == peak_q[1] && energy[0] == energy[1]);
    end
  end

`ifndef PROPERTY_ONLY
  // INDUCTION LEMMAS
  logic [8:0]  pass_delay;
  logic [51:0] held_power [2];
  logic [51:0] mutant_power [2];

  assign pass_delay = u_original.pass_delay;

  for (genvar s = 0; s < 2; s++) begin : g_power
    assign held_power[s] = {2'b00, u_original.power_sum[s]} + {2'b00, u_original.power_carry[s], 2'b00};
    assign mutant_power[s] = {2'b00, u_mutant.power_sum[s]} + {2'b00, u_mutant.power_carry[s], 2'b00};
  end

  always_comb begin
    assert (u_original.read_count == reads_left && u_mutant.read_count == reads_left);
    assert (u_mutant.pass_delay == pass_delay && u_mutant.pass_last == u_original.pass_last);
    assert (u_mutant.power_first == u_original.power_first && u_mutant.power_final == u_original.power_final);
    assert (reads_left == 4'd0 || (armed && u_mutant.read_delay == u_original.read_delay));
    assert (!u_original.power_final || armed);
    assert (!settled || armed);
    if (armed) begin
      assert (pass_index < 6'(PASSES) && pass_delay == 9'(LANES) * 9'(pass_index));
      assert (reads_left == 4'd0 || u_original.read_delay == pass_delay + 9'(2 * READS) - 9'(2 * reads_left));
      if (idle) begin
        assert (bounded(held_a) && bounded(held_b));
      end
    end
    if (u_original.power_valid) begin
      assert (u_mutant.power_valid_a == u_original.power_valid_a && u_mutant.power_valid_b == u_original.power_valid_b);
      assert (u_mutant.power_delay == u_original.power_delay);
      assert (u_mutant.power_sum[0] == u_original.power_sum[0] && u_mutant.power_carry[0] == u_original.power_carry[0]);
      assert (u_mutant.power_sum[1] == u_original.power_sum[1] && u_mutant.power_carry[1] == u_original.power_carry[1]);
      assert (u_mutant.power_snapshot_a == u_original.power_snapshot_a);
      assert (u_mutant.power_snapshot_b == u_original.power_snapshot_b);
    end
    if (settled && u_original.power_valid) begin
      assert (u_original.power_valid_a && u_original.power_valid_b);
      assert (held_power[0] < 52'h4000000000000 && held_power[1] < 52'h4000000000000);
    end
    if (settled && !u_original.power_valid) begin
      assert (mutant_power[0] <= {2'b00, power[1]} && mutant_power[1] <= {2'b00, power[1]});
    end
  end
`endif

endmodule
