// Behavioural model of the ASAP7 integrated clock gate for simulation.
module ICGx2_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic open_q;

  // Enable latch, transparent while CLK is low
  always_latch begin
    if (!CLK)
      open_q <= ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
