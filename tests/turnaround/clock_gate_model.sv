// Behavioural model of the kit's integrated clock gate, for simulation only.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
