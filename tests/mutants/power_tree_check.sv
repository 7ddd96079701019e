// Facts of the peak search's squarer trees that peak_search_env assumes after cutting them.
module power_tree_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snapshot_ready,
  input  logic        snapshot_first_pass,
  input  logic [72:0] snapshot_a,
  input  logic [72:0] snapshot_b
);

  // Both copies read the same pair. The second runs under free controls, so
  // equal trees show that a tree depends on nothing but the pair, which
  // makes it equal in any two cycles that present the same pair.
  mpr_peak_search #(
    .LANES (8)
  ) u_first (
    .clk                 (clk),
    .rst_n               (1'b0),
    .snapshot_ready      (1'b0),
    .snapshot_first_pass (1'b0),
    .snapshot_a          (snapshot_a),
    .snapshot_b          (snapshot_b),
    .peak_done           (),
    .peak_power          (),
    .peak_delay          (),
    .peak_i              (),
    .peak_q              (),
    .peak_energy         ()
  );

  mpr_peak_search #(
    .LANES (8)
  ) u_second (
    .clk                 (clk),
    .rst_n               (rst_n),
    .snapshot_ready      (snapshot_ready),
    .snapshot_first_pass (snapshot_first_pass),
    .snapshot_a          (snapshot_a),
    .snapshot_b          (snapshot_b),
    .peak_done           (),
    .peak_power          (),
    .peak_delay          (),
    .peak_i              (),
    .peak_q              (),
    .peak_energy         ()
  );

  function automatic logic [191:0] kept(input logic [199:0] vectors);
    return {vectors[199:158], vectors[149:100], vectors[98:52], vectors[49:0]};
  endfunction

  logic [72:0]  snapshot [2];
  logic [199:0] tree [2];
  logic [199:0] other_tree [2];

  assign snapshot[0] = snapshot_a;
  assign snapshot[1] = snapshot_b;
  assign tree = u_first.tree_vectors;
  assign other_tree = u_second.tree_vectors;

  // TREE FACTS
  // Only the bits that the power registers keep are checked.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      assert (kept(tree[s]) == kept(other_tree[s]));
      assert (snapshot[s][51:0] != '0 || kept(tree[s]) == '0);
    end
  end

endmodule
