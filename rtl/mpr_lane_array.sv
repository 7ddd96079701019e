// Array of correlator lanes with their control pipeline and snapshot read-out.
module mpr_lane_array #(
  parameter int LANES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 tap_valid,        // operand fetch stage
  input  logic                 tap_first,
  input  logic                 tap_last,
  input  logic                 tap_first_pass,
  input  logic [8*LANES-1:0]   lane_samples,
  input  logic [24*LANES-1:0]  broadcast,        // one copy a lane
  output logic                 snapshot_ready,   // first cycle of a new pass in the snapshots
  output logic                 snapshot_first_pass,
  output logic [72:0]          snapshot_a,       // lane 0 of the shift chain
  output logic [72:0]          snapshot_b        // lane 1 of the shift chain
);

  localparam int GROUPS = (LANES + 3) / 4;
  localparam int READS = (LANES + 1) / 2;

  logic       valid_x;
  logic       first_x;
  logic       last_x;
  logic       first_pass_x;
  logic       valid_p;
  logic       last_p;
  logic       first_pass_p;
  logic [3:0] shift_count;
  logic       shift;
  logic       lane_enable;
  logic       snapshot_enable;

  logic [LANES-1:0] restart_p;
  logic [LANES-1:0] load_p;

  logic [GROUPS-1:0]   lane_clk;
  logic [GROUPS-1:0]   snapshot_clk;
  logic [73*LANES-1:0] snapshots;

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_x <= 1'b0;
      first_x <= 1'b0;
      last_x <= 1'b0;
      first_pass_x <= 1'b0;
      valid_p <= 1'b0;
      last_p <= 1'b0;
      first_pass_p <= 1'b0;
    end else begin
      valid_x <= tap_valid;
      first_x <= tap_valid && tap_first;
      last_x <= tap_valid && tap_last;
      first_pass_x <= tap_first_pass;
      valid_p <= valid_x;
      last_p <= last_x;
      first_pass_p <= first_pass_x;
    end
  end

  // Each lane has its own copy of the accumulate controls, kept apart in
  // synthesis like the broadcast registers.
  for (genvar l = 0; l < LANES; l++) begin : g_control
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restart_p[l] <= 1'b0;
        load_p[l] <= 1'b0;
      end else begin
        restart_p[l] <= first_x;
        load_p[l] <= last_x;
      end
    end
  end

  // SNAPSHOT READ-OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ready <= 1'b0;
      snapshot_first_pass <= 1'b0;
      shift_count <= '0;
    end else begin
      snapshot_ready <= last_p;
      if (last_p) begin
        snapshot_first_pass <= first_pass_p;
        shift_count <= 4'(READS - 1);
      end else if (shift) begin
        shift_count <= shift_count - 4'd1;
      end
    end
  end

  assign shift = shift_count != 4'd0;

  // CLOCK GATES
  assign lane_enable = tap_valid || valid_x || valid_p;
  assign snapshot_enable = last_p || shift;

  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    mpr_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gclk        (lane_clk[g])
    );

    mpr_clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (snapshot_enable),
      .test_enable (scan_en),
      .gclk        (snapshot_clk[g])
    );
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [72:0] shift_in;

    if (l + 2 < LANES) begin : g_chain
      assign shift_in = snapshots[73*(l+2) +: 73];
    end else begin : g_end
      assign shift_in = '0;
    end

    mpr_lane u_lane (
      .lane_clk      (lane_clk[l/4]),
      .snapshot_clk  (snapshot_clk[l/4]),
      .sample_in     (lane_samples[8*l +: 8]),
      .broadcast     (broadcast[24*l +: 24]),
      .restart       (restart_p[l]),
      .snapshot_load (load_p[l]),
      .shift_in      (shift_in),
      .snapshot      (snapshots[73*l +: 73])
    );
  end

  assign snapshot_a = snapshots[72:0];
  assign snapshot_b = snapshots[145:73];

endmodule
