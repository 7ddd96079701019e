// Scan testbench: plays scan_en and scan_in from a file, or loads a register state into the pre-scan netlist.
module scan_tb;

  reg         clock;
  reg         scan_en;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  wire        s_axis_tready;
  wire        m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tlast;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  // Functional inputs are held constant, resets released and test_mode set.
  acacia_mpr dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .pclk          (clock),
    .presetn       (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (7'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  integer stimulus;
  integer record;
  integer cycles;
  integer fields;
  reg     enable;
  reg [15:0] value;

`ifdef REFERENCE
  // REFERENCE CAPTURE
  // The pre-scan netlist gets the loaded state by name, takes one clock with the functional path and reports
  // every register in the same order.
  initial begin
    #1;
    clock   = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    #1;
`include "deposit.vh"
    #3 clock = 1'b1;
    #2;
    record = $fopen("reference.txt", "w");
`include "readout.vh"
    $fclose(record);
    $finish;
  end
`else
  // SHIFT AND CAPTURE
  // Each line holds scan_en and scan_in for one cycle. Inputs change at the start of the low phase, scan_out is
  // written just before the rising edge.
  initial begin
    stimulus = $fopen("stimulus.txt", "r");
    record   = $fopen("record.txt", "w");
    if (stimulus == 0 || record == 0) begin
      $display("FAIL: stimulus.txt or record.txt cannot be opened");
      $finish;
    end
    cycles = 0;
    #1;
    clock = 1'b0;
    fields = $fscanf(stimulus, "%b %h\n", enable, value);
    while (fields == 2) begin
      scan_en = enable;
      scan_in = value;
      #3 $fwrite(record, "%h\n", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
      cycles = cycles + 1;
      fields = $fscanf(stimulus, "%b %h\n", enable, value);
    end
    $fclose(record);
    $display("cycles played: %0d", cycles);
    $finish;
  end
`endif

endmodule
