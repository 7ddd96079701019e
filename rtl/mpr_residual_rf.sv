// Residual register file of 64 complex taps with the lane broadcast registers.
module mpr_residual_rf #(
  parameter int LANES = 12
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          write_enable,
  input  logic [3:0]                    write_group,
  input  logic [95:0]                   write_data,    // taps 4g to 4g+3, {Q, I} each
  input  logic                          update_start,  // every group waits for its update
  input  logic                          read_enable,
  input  logic [5:0]                    read_tap,      // one cycle ahead of read_enable
  output logic [24*LANES-1:0]           broadcast,
  input  logic [3:0]                    update_group,  // one cycle ahead of the read
  output logic [95:0]                   update_taps
);

  logic [24*64-1:0] taps;
  logic [15:0]      group_clk;
  logic [23:0]      read_data;

  // TAP GROUPS
  for (genvar g = 0; g < 16; g++) begin : g_group
    mpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_group == 4'(g)),
      .test_enable (scan_en),
      .gclk        (group_clk[g])
    );

    logic [95:0] group_taps;

    always_ff @(posedge group_clk[g]) begin
      group_taps <= write_data;
    end

    assign taps[96*g +: 96] = group_taps;
  end

  // UPDATE READ
  // The group index is registered here in eight copies, kept apart in
  // synthesis, each selecting twelve bits of the group, so that an index bit
  // drives 96 multiplexers and not 768.
  for (genvar c = 0; c < 8; c++) begin : g_update_select
    logic [3:0]  update_select_q;
    logic [11:0] update_slices [16];

    (* keep *)
    always_ff @(posedge clk) begin
      update_select_q <= update_group;
    end

    for (genvar k = 0; k < 16; k++) begin : g_slice
      assign update_slices[k] = taps[96*k + 12*c +: 12];
    end

    assign update_taps[12*c +: 12] = update_slices[update_select_q];
  end

  // READ SELECT
  // The tap index is registered here in eight copies, kept apart in
  // synthesis, each selecting three bits of the tap, so that an index bit
  // drives 96 multiplexers and not 768.
  for (genvar c = 0; c < 8; c++) begin : g_select
    logic [5:0] select_q;
    logic [2:0] slices [64];

    (* keep *)
    always_ff @(posedge clk) begin
      select_q <= read_tap;
    end

    for (genvar k = 0; k < 64; k++) begin : g_tap
      assign slices[k] = taps[24*k + 3*c +: 3];
    end

    assign read_data[3*c +: 3] = slices[select_q];
  end

  // BROADCAST
  // Every lane has its own copy of the broadcast register, kept apart in
  // synthesis, so that each copy drives only the multipliers of one lane.
  for (genvar c = 0; c < LANES; c++) begin : g_broadcast
    logic [23:0] broadcast_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (read_enable) begin
        broadcast_q <= read_data;
      end
    end

    assign broadcast[24*c +: 24] = broadcast_q;
  end

  // CHECKS
  // A group is stale from the decision of an update until its write, and the
  // scan must not read it in between.
  logic [15:0] stale_groups;

  always_ff @(posedge clk) begin
    if (update_start) begin
      stale_groups <= '1;
    end else if (write_enable) begin
      stale_groups[write_group] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      assert (!stale_groups[g_select[0].select_q[5:2]])
        else $error("scan reads tap %0d before its update", g_select[0].select_q);
    end
  end

endmodule
