// Integrated clock gate after the kit's state table, which Yosys does not read from Liberty.
module CLOCK_GATE_CELL (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
