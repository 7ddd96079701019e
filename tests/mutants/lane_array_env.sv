// Lane array under free controls: the snapshot pair holds or reads as zero while the peak search is idle.
module lane_array_env #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                tap_valid,
  input  logic                tap_first,
  input  logic                tap_last,
  input  logic                tap_first_pass,
  input  logic [8*LANES-1:0]  lane_samples,
  input  logic [24*LANES-1:0] broadcast
);

  localparam int READS = (LANES + 1) / 2;

  logic        snapshot_ready;
  logic        snapshot_first_pass;
  logic [72:0] snapshot_a;
  logic [72:0] snapshot_b;

  mpr_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .tap_valid           (tap_valid),
    .tap_first           (tap_first),
    .tap_last            (tap_last),
    .tap_first_pass      (tap_first_pass),
    .lane_samples        (lane_samples),
    .broadcast           (broadcast),
    .snapshot_ready      (snapshot_ready),
    .snapshot_first_pass (snapshot_first_pass),
    .snapshot_a          (snapshot_a),
    .snapshot_b          (snapshot_b)
  );

  // PEAK SEARCH MONITOR
  // The same read count and armed flag as in peak_search_env.
  logic [3:0]  reads_left = '0;
  logic        armed = 1'b0;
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
    held_a <= snapshot_a;
    held_b <= snapshot_b;
  end

  assign idle = !snapshot_ready && reads_left == 4'd0;

  // GUARANTEE
  always_comb begin
    if (armed && idle) begin
      assert ((snapshot_a == held_a && snapshot_b == held_b) || (snapshot_a == '0 && snapshot_b == '0));
    end
  end

`ifndef PROPERTY_ONLY
  // INDUCTION LEMMAS
  // After the k-th shift of a read sequence the last 2k lanes hold zero.
  logic [73*LANES-1:0] lanes;

  assign lanes = u_lane_array.snapshots;

  always_comb begin
    assert (u_lane_array.load_p == {LANES{u_lane_array.last_p}});
    if (snapshot_ready) begin
      assert (u_lane_array.shift_count == 4'(READS - 1));
    end else begin
      assert (reads_left == 4'd0 ? u_lane_array.shift_count == 4'd0
                                 : u_lane_array.shift_count == reads_left - 4'd1);
    end
    for (int l = 2; l < LANES; l++) begin
      if (!snapshot_ready && ((armed && idle) || (reads_left != 4'd0 && l >= 2 * reads_left))) begin
        assert (lanes[73*l +: 73] == '0);
      end
    end
  end
`endif

endmodule
