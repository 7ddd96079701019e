// Sequencer and lane array under free inputs: the scan structure that peak_search_env assumes, and the snapshot range.
module scan_env #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                enable,
  input  logic [3:0]          chan_type,
  input  logic [15:0]         chan_threshold,
  input  logic                shape_valid,
  input  logic [6:0]          shape_channel,
  input  logic                load_valid,
  input  logic                peak_done,
  input  logic [49:0]         peak_power,
  input  logic [7:0]          peak_delay,
  input  logic                amplitude_valid,
  input  logic [15:0]         amplitude_i,
  input  logic [15:0]         amplitude_q,
  input  logic                amplitude_saturated,
  input  logic                update_saturated,
  input  logic                m_axis_tready,
  input  logic [8*LANES-1:0]  lane_samples,
  input  logic [24*LANES-1:0] broadcast
);

  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int PRODUCT = 85 * 4096;             // largest product of any Booth digits
  localparam logic [24:0] RANGE = 25'(64 * PRODUCT);

  logic       tap_valid;
  logic       tap_first;
  logic       tap_last;
  logic       tap_first_pass;
  logic [5:0] address_tap;

  mpr_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .enable              (enable),
    .engine_busy         (),
    .chan_index          (),
    .chan_type           (chan_type),
    .chan_threshold      (chan_threshold),
    .shape_valid         (shape_valid),
    .shape_channel       (shape_channel),
    .load_start          (),
    .load_valid          (load_valid),
    .signal_type         (),
    .scan_valid          (),
    .scan_tap            (),
    .scan_delay          (),
    .address_tap         (address_tap),
    .tap_valid           (tap_valid),
    .tap_first           (tap_first),
    .tap_last            (tap_last),
    .tap_first_pass      (tap_first_pass),
    .peak_done           (peak_done),
    .peak_power          (peak_power),
    .peak_delay          (peak_delay),
    .update_start        (),
    .amplitude_valid     (amplitude_valid),
    .amplitude_i         (amplitude_i),
    .amplitude_q         (amplitude_q),
    .amplitude_saturated (amplitude_saturated),
    .update_saturated    (update_saturated),
    .m_axis_tvalid       (),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (),
    .m_axis_tlast        ()
  );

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
  // The same armed flag and pass count as in peak_search_env.
  logic [5:0] pass_index = '0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    armed <= rst_n && (armed || (snapshot_ready && snapshot_first_pass));
    if (snapshot_ready) begin
      pass_index <= snapshot_first_pass ? 6'd0 : pass_index + 6'd1;
    end
  end

  function automatic logic bounded(input logic [72:0] snapshot);
    return snapshot[24:0] <= RANGE && snapshot[50:26] <= RANGE;
  endfunction

  // GUARANTEES
  always_comb begin
    if (snapshot_ready && !snapshot_first_pass) begin
      assert (armed && pass_index < 6'(PASSES - 1));
    end
    assert (bounded(snapshot_a) && bounded(snapshot_b));
  end

`ifndef PROPERTY_ONLY
  // INDUCTION LEMMAS
  // Pass and tap of the command in each stage of the tap pipeline, and the
  // last tap of a pass (an event) as it moves to snapshot_ready.
  logic       scanning;
  logic [5:0] pass;
  logic [5:0] tap;
  logic [5:0] pass_address = '0;
  logic [5:0] pass_tap = '0;
  logic [5:0] pass_x = '0;
  logic [5:0] pass_p = '0;
  logic [5:0] pass_ready = '0;
  logic [5:0] index_x = '0;
  logic [5:0] index_p = '0;
  logic [4:0] events;
  logic [5:0] event_pass [5];

  assign scanning = u_sequencer.scan_valid_q;
  assign pass = u_sequencer.pass;
  assign tap = u_sequencer.tap;

  always_ff @(posedge clk) begin
    pass_address <= pass;
    pass_tap <= pass_address;
    pass_x <= pass_tap;
    pass_p <= pass_x;
    pass_ready <= pass_p;
    index_x <= u_sequencer.tap_index;
    index_p <= index_x;
  end

  assign events = {snapshot_ready, u_lane_array.last_p, u_lane_array.last_x, tap_valid && tap_last,
                   u_sequencer.address_valid && address_tap == 6'd63};
  assign event_pass = '{pass_address, pass_tap, pass_x, pass_p, pass_ready};

  always_comb begin
    assert ((events & (events - 5'd1)) == '0);
    assert (!scanning || pass < 6'(PASSES));
    for (int s = 0; s < 5; s++) begin
      if (events[s]) begin
        assert (event_pass[s] < 6'(PASSES));
        assert (!scanning || tap <= 6'(s));
        assert (!scanning || pass == 6'd0 || pass == event_pass[s] + 6'd1);
        assert (event_pass[s] == 6'd0 || (armed && pass_index == event_pass[s] - 6'd1));
      end
    end
    if (scanning && pass != 6'd0 && events == '0) begin
      assert (armed && pass_index == pass - 6'd1);
    end

    // Consecutive taps in consecutive stages
    if (scanning && tap != 6'd0) begin
      assert (u_sequencer.address_valid && address_tap == tap - 6'd1);
    end
    if (u_sequencer.address_valid && address_tap != 6'd0) begin
      assert (tap_valid && u_sequencer.tap_index == address_tap - 6'd1);
    end
    if (tap_valid && u_sequencer.tap_index != 6'd0) begin
      assert (u_lane_array.valid_x && index_x == u_sequencer.tap_index - 6'd1);
    end
    if (u_lane_array.valid_x && index_x != 6'd0) begin
      assert (u_lane_array.valid_p && index_p == index_x - 6'd1);
    end

    // First-pass flags and controls of each stage
    if (u_sequencer.address_valid) begin
      assert (u_sequencer.address_first_pass == (pass_address == 6'd0));
    end
    if (tap_valid) begin
      assert (tap_first_pass == (pass_tap == 6'd0));
    end
    if (u_lane_array.valid_x) begin
      assert (u_lane_array.first_pass_x == (pass_x == 6'd0));
    end
    if (u_lane_array.valid_p) begin
      assert (u_lane_array.first_pass_p == (pass_p == 6'd0));
    end
    if (snapshot_ready) begin
      assert (snapshot_first_pass == (pass_ready == 6'd0));
    end
    assert (u_lane_array.first_x == (u_lane_array.valid_x && index_x == 6'd0));
    assert (u_lane_array.last_x == (u_lane_array.valid_x && index_x == 6'd63));
    assert (u_lane_array.last_p == (u_lane_array.valid_p && index_p == 6'd63));
    assert (u_lane_array.restart_p == {LANES{u_lane_array.valid_p && index_p == 6'd0}});
    assert (u_lane_array.load_p == {LANES{u_lane_array.last_p}});
  end

  // Range of each lane: products, sums since the restart, snapshots
  function automatic logic [25:0] magnitude(input logic [25:0] value);
    return value[25] ? -value : value;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [19:0] product_i;
    logic signed [19:0] product_q;
    logic signed [25:0] accum_i;
    logic signed [25:0] accum_q;
    logic        [25:0] snapshot_i;
    logic        [25:0] snapshot_q;

    assign product_i = u_lane_array.g_lane[l].u_lane.product_i;
    assign product_q = u_lane_array.g_lane[l].u_lane.product_q;
    assign accum_i = u_lane_array.g_lane[l].u_lane.accum_i;
    assign accum_q = u_lane_array.g_lane[l].u_lane.accum_q;
    assign snapshot_i = u_lane_array.g_lane[l].u_lane.snapshot_i;
    assign snapshot_q = u_lane_array.g_lane[l].u_lane.snapshot_q;

    always_comb begin
      assert (magnitude(26'(product_i)) <= 26'(PRODUCT) && magnitude(26'(product_q)) <= 26'(PRODUCT));
      if (u_lane_array.valid_p && index_p != 6'd0) begin
        assert (magnitude(accum_i) <= 26'(index_p) * 26'(PRODUCT));
        assert (magnitude(accum_q) <= 26'(index_p) * 26'(PRODUCT));
      end
      assert (snapshot_i[24:0] <= RANGE && snapshot_q[24:0] <= RANGE);
    end
  end
`endif

endmodule
