// Reset synchronizer with a test-mode bypass.
module mpr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_n_in};
  end

  // Scan controls the reset directly in test mode
  assign reset_n_out = test_mode ? reset_n_in : stages[1];

endmodule
