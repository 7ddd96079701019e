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

  function automatic logic bounded(input logic [72:0] snapshot);
    return snapshot[24:0] <= 25'h1540000 && snapshot[50:26] <= 25'h1540000;
  endfunction

  function automatic logic [51:0] power(input logic [99:0] tree);
    return {2'b00, tree[49:0]} + {2'b00, tree[99:52], 2'b00};
  endfunction

  logic [72:0] snapshot [2];
  logic [99:0] tree [2];
  logic [99:0] other_tree [2];

  assign snapshot[0] = snapshot_a;
  assign snapshot[1] = snapshot_b;
  assign tree[0] = u_first.g_tree[0].tree;
  assign tree[1] = u_first.g_tree[1].tree;
  assign other_tree[0] = u_second.g_tree[0].tree;
  assign other_tree[1] = u_second.g_tree[1].tree;

  // TREE FACTS
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      assert (tree[s] == other_tree[s]);
      assert (snapshot[s][51:0] != '0 || tree[s] == '0);
      assert (!bounded(snapshot[s]) || power(tree[s]) < 52'h4000000000000);
    end
  end

endmodule
