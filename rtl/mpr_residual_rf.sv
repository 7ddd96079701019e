// Residual register file of 64 complex taps with the lane broadcast registers.
module mpr_residual_rf #(
  parameter int LANES = 12
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          write_enable,
  input  logic [3:0]                    write_group,
  input  logic [95:0]                   write_data,    // taps 4g to 4g+3, {Q, I} each
  input  logic                          read_enable,
  input  logic [5:0]                    read_tap,
  output logic [24*LANES-1:0]           broadcast,
  input  logic [3:0]                    update_group,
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
  assign update_taps = taps[96*update_group +: 96];

  // BROADCAST
  // Every lane has its own copy of the broadcast register, kept apart in
  // synthesis, so that each copy drives only the multipliers of one lane.
  assign read_data = taps[24*read_tap +: 24];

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

endmodule
