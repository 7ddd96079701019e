// Correlator lane for one delay hypothesis: tap times template sample, summed over a pass.
module mpr_lane (
  input  logic        lane_clk,       // gated while the scan pipeline runs
  input  logic        snapshot_clk,   // gated on snapshot load and shift
  input  logic [7:0]  sample_in,
  input  logic [23:0] broadcast,      // {Q, I} of the current tap
  input  logic        restart,
  input  logic        snapshot_load,
  input  logic [51:0] shift_in,
  output logic [51:0] snapshot        // {Q, I}
);

  logic signed [7:0]  sample_q;
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  logic signed [25:0] accum_i;
  logic signed [25:0] accum_q;
  logic signed [25:0] accum_next_i;
  logic signed [25:0] accum_next_q;
  logic signed [25:0] snapshot_i;
  logic signed [25:0] snapshot_q;

  // OPERAND AND MULTIPLY
  always_ff @(posedge lane_clk) begin
    sample_q <= sample_in;
    product_i <= $signed(broadcast[11:0]) * sample_q;
    product_q <= $signed(broadcast[23:12]) * sample_q;
  end

  // ACCUMULATE
  assign accum_next_i = restart ? 26'(product_i) : accum_i + 26'(product_i);
  assign accum_next_q = restart ? 26'(product_q) : accum_q + 26'(product_q);

  always_ff @(posedge lane_clk) begin
    accum_i <= accum_next_i;
    accum_q <= accum_next_q;
  end

  // SNAPSHOT
  // The snapshots of the array form a shift register toward lane 0, so the
  // peak search always reads lanes 0 and 1.
  always_ff @(posedge snapshot_clk) begin
    if (snapshot_load) begin
      snapshot_i <= accum_next_i;
      snapshot_q <= accum_next_q;
    end else begin
      snapshot_i <= $signed(shift_in[25:0]);
      snapshot_q <= $signed(shift_in[51:26]);
    end
  end

  assign snapshot = {snapshot_q, snapshot_i};

endmodule
