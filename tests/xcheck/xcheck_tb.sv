// Four-state check that no output of acacia_mpr is unknown once its reset has taken effect.
`timescale 1ns/1fs

module xcheck_tb;

  localparam realtime CLK_HALF_NS = 0.48875;
  localparam realtime CLK_DRIVE_NS = 0.244375;
  localparam realtime PCLK_HALF_NS = 5.0;
  localparam realtime PCLK_DRIVE_NS = 2.5;
  localparam realtime PCLK_OFFSET_NS = 1.37;
  localparam int RESET_EFFECT_EDGES = 3;   // two synchronizer flops, then the reset itself
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 5;
  localparam int RUNNING_WAIT_CYCLES = 12;  // pclk cycles for the core running flag to arrive
  localparam int APB_TIMEOUT = 64;
  localparam int FIT_TIMEOUT = 20000;
  localparam int TRACE_LINES = 6;
  localparam realtime WATCHDOG_NS = 60000.0;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] DROPS = 16'h0008;
  localparam logic [15:0] STAGE0 = 16'h0010;
  localparam logic [15:0] COMMIT = 16'h0020;
  localparam logic [15:0] CHAN_BASE = 16'h1000;
  localparam logic [15:0] UNMAPPED = 16'h0040;

  localparam int CHANNEL = 5;
  localparam int SIGNAL_TYPE = 3;
  localparam int THRESHOLD = 4;
  localparam int FIRST_DELAY = 100;
  localparam int ECHO_DELAY = 140;

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [47:0] s_axis_tdata = '0;
  logic [6:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    string dump_file;
    if ($value$plusargs("vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, xcheck_tb);
    end
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  acacia_mpr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // OUTPUT MONITORS
  localparam int OUTPUTS = 8;

  longint  checked [OUTPUTS];
  longint  unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  longint  clk_edges = 0;
  longint  pclk_edges = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  task automatic sample(int index, string name, logic is_unknown, string value);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
      if (unknown[index] <= TRACE_LINES)
        $display("trace %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // Outputs are registered, so the middle of the cycle shows what the next edge will see.
  // m_axis_tdata is the word while tvalid is high and zero otherwise, so it is defined in
  // every cycle, and so is apb_prdata.
  always @(negedge clk) begin
    if (clk_edges >= RESET_EFFECT_EDGES) begin
      sample(0, "s_axis_tready", $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      sample(1, "m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
      sample(2, "m_axis_tlast", $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
      sample(3, "m_axis_tdata", $isunknown(m_axis_tdata), $sformatf("%h", m_axis_tdata));
      sample(4, "scan_out", $isunknown(scan_out), $sformatf("%h", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= RESET_EFFECT_EDGES) begin
      sample(5, "apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
      sample(6, "apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
      sample(7, "apb_prdata", $isunknown(apb_prdata), $sformatf("%h", apb_prdata));
    end
  end

  // RESULTS
  int checks = 0;
  int failures = 0;

  task automatic step(string what, bit ok, string detail);
    checks++;
    if (ok) begin
      $display("PASS step %s", what);
    end else begin
      failures++;
      $display("FAIL step %s: %s", what, detail);
    end
  endtask

  task automatic report_output(int index, string name, string clock);
    checks++;
    if (checked[index] == 0) begin
      failures++;
      $display("FAIL output %s: never sampled", name);
    end else if (unknown[index] == 0) begin
      $display("PASS output %s: known in all %0d %s cycles", name, checked[index], clock);
    end else begin
      failures++;
      $display("FAIL output %s: unknown in %0d of %0d %s cycles, first at %0.3f ns",
               name, unknown[index], checked[index], clock, first_unknown[index]);
    end
  endtask

  task automatic finish_bench();
    report_output(0, "s_axis_tready", "clk");
    report_output(1, "m_axis_tvalid", "clk");
    report_output(2, "m_axis_tlast", "clk");
    report_output(3, "m_axis_tdata", "clk");
    report_output(4, "scan_out", "clk");
    report_output(5, "apb_pready", "pclk");
    report_output(6, "apb_pslverr", "pclk");
    report_output(7, "apb_prdata", "pclk");
    $display("xcheck bench done: %0d checks, %0d failed, %0d clk cycles", checks, failures, clk_edges);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    step("bench within its watchdog", 1'b0, $sformatf("still running at %0.0f ns", $realtime));
    finish_bench();
  end

  // DRIVE POINTS
  task automatic clk_drive_point();
    @(posedge clk);
    #(CLK_DRIVE_NS);
  endtask

  task automatic pclk_drive_point();
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
  endtask

  // APB MASTER
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output logic done);
    int waits;
    read_data = 'x;
    error = 'x;
    done = 1'b0;
    waits = 0;
    pclk_drive_point();

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    pclk_drive_point();

    // access phase
    apb_penable = 1'b1;
    while (!done && waits < APB_TIMEOUT) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end
      pclk_drive_point();
      waits++;
    end

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // Returns a note of what went wrong, or an empty string.
  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error,
                           output string problem);
    logic [31:0] read_data;
    logic error;
    logic done;
    apb_access(1'b1, address, data, read_data, error, done);
    problem = "";
    if (!done)
      problem = $sformatf("write to %h did not complete in %0d cycles", address, APB_TIMEOUT);
    else if (error !== expect_error)
      problem = $sformatf("write to %h ended with pslverr %b", address, error);
  endtask

  task automatic apb_read(input logic [15:0] address, input logic [31:0] expected, input bit expect_error,
                          output string problem);
    logic [31:0] read_data;
    logic error;
    logic done;
    apb_access(1'b0, address, '0, read_data, error, done);
    problem = "";
    if (!done)
      problem = $sformatf("read of %h did not complete in %0d cycles", address, APB_TIMEOUT);
    else if (error !== expect_error)
      problem = $sformatf("read of %h ended with pslverr %b", address, error);
    else if (read_data !== expected)
      problem = $sformatf("read of %h gave %h, expected %h", address, read_data, expected);
  endtask

  // STIMULUS DATA
  // A triangular template of peak 120 and 30 grid steps half width.
  function automatic int template_sample(int j);
    int distance;
    distance = j > 256 ? j - 256 : 256 - j;
    return distance < 30 ? 120 - 4 * distance : 0;
  endfunction

  function automatic logic [127:0] template_word(int word);
    logic [127:0] value;
    for (int i = 0; i < 16; i++)
      value[8*i +: 8] = 8'(template_sample(16 * word + i));
    return value;
  endfunction

  // A direct path in I and a weaker echo in Q.
  function automatic logic [23:0] shape_tap(int k);
    logic [11:0] in_phase;
    logic [11:0] quadrature;
    in_phase = 12'(8 * template_sample(4 * k - FIRST_DELAY + 256));
    quadrature = 12'(-6 * template_sample(4 * k - ECHO_DELAY + 256));
    return {quadrature, in_phase};
  endfunction

  // RESULT SINK
  // m_axis_tready stays low until the first word is offered. With tready high the output
  // stage load enable clears an unknown valid bit by itself, which would hide a missing reset.
  bit sink_open = 1'b0;
  int words_taken = 0;
  bit last_taken = 1'b0;

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1)
      sink_open <= 1'b1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      words_taken++;
      $display("note result word %h, tlast %b, at %0.3f ns", m_axis_tdata, m_axis_tlast, $realtime);
      if (m_axis_tlast === 1'b1)
        last_taken = 1'b1;
    end
  end

  always @(posedge clk) begin
    #(CLK_DRIVE_NS);
    m_axis_tready = sink_open;
  end

  // SEQUENCE
  string        problem;
  string        first_problem;
  logic [127:0] staged;
  int           beats_sent;
  int           wait_cycles;

  task automatic keep_first(string candidate);
    if (first_problem == "" && candidate != "")
      first_problem = candidate;
  endtask

  initial begin
    first_problem = "";

    // both resets from time zero
    fork
      begin
        repeat (CORE_RESET_CYCLES) clk_drive_point();
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) pclk_drive_point();
        presetn = 1'b1;
      end
    join
    repeat (RUNNING_WAIT_CYCLES) pclk_drive_point();

    // register reads after reset
    apb_read(STATUS, 32'h0000_0001, 1'b0, problem);
    keep_first(problem);
    apb_read(CTRL, 32'h0, 1'b0, problem);
    keep_first(problem);
    apb_read(DROPS, 32'h0, 1'b0, problem);
    keep_first(problem);
    apb_read(STAGE0 + 16'h8, 32'h0, 1'b0, problem);
    keep_first(problem);
    step("STATUS, CTRL, DROPS and STAGE2 read their reset values", first_problem == "", first_problem);

    // refused accesses
    first_problem = "";
    apb_read(UNMAPPED, 32'h0, 1'b1, problem);
    keep_first(problem);
    apb_write(STATUS, 32'h1, 1'b1, problem);
    keep_first(problem);
    step("unmapped read and STATUS write end with PSLVERR", first_problem == "", first_problem);

    // channel and template of one signal type
    first_problem = "";
    apb_write(CHAN_BASE + 16'(4 * CHANNEL), {12'd0, 4'(SIGNAL_TYPE), 16'(THRESHOLD)}, 1'b0, problem);
    keep_first(problem);
    for (int word = 0; word < 32; word++) begin
      staged = template_word(word);
      for (int part = 0; part < 4; part++) begin
        apb_write(STAGE0 + 16'(4 * part), staged[32*part +: 32], 1'b0, problem);
        keep_first(problem);
      end
      apb_write(COMMIT, {20'd0, 4'(SIGNAL_TYPE), 3'd0, 5'(word)}, 1'b0, problem);
      keep_first(problem);
    end
    apb_read(CHAN_BASE + 16'(4 * CHANNEL), {12'd0, 4'(SIGNAL_TYPE), 16'(THRESHOLD)}, 1'b0, problem);
    keep_first(problem);
    apb_read(STAGE0 + 16'hC, staged[127:96], 1'b0, problem);
    keep_first(problem);
    step("channel and 32 template words written and read back", first_problem == "", first_problem);

    // one shape, queued while the engine is off
    beats_sent = 0;
    wait_cycles = 0;
    clk_drive_point();
    while (beats_sent < 32 && wait_cycles < FIT_TIMEOUT) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {shape_tap(2 * beats_sent + 1), shape_tap(2 * beats_sent)};
      s_axis_tuser = beats_sent == 0 ? 7'(CHANNEL) : 7'd0;
      s_axis_tlast = beats_sent == 31;
      @(negedge clk);
      if (s_axis_tready === 1'b1)
        beats_sent++;
      clk_drive_point();
      wait_cycles++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    repeat (8) clk_drive_point();
    apb_read(STATUS, 32'h0000_0011, 1'b0, problem);
    if (beats_sent != 32)
      problem = $sformatf("%0d beats taken in %0d cycles", beats_sent, wait_cycles);
    step("shape of 32 beats queued, STATUS reads 00000011", problem == "", problem);

    // fit with the engine on
    apb_write(CTRL, 32'h1, 1'b0, problem);
    wait_cycles = 0;
    while (!last_taken && wait_cycles < FIT_TIMEOUT) begin
      clk_drive_point();
      wait_cycles++;
    end
    if (problem == "" && !last_taken)
      problem = $sformatf("no word with tlast within %0d cycles", FIT_TIMEOUT);
    step($sformatf("fit gives %0d result words, the last with tlast", words_taken), problem == "", problem);

    // engine off again
    first_problem = "";
    apb_write(CTRL, 32'h0, 1'b0, problem);
    keep_first(problem);
    apb_read(STATUS, 32'h0000_0001, 1'b0, problem);
    keep_first(problem);
    apb_read(DROPS, 32'h0, 1'b0, problem);
    keep_first(problem);
    step("engine off, STATUS reads 00000001 and DROPS 0", first_problem == "", first_problem);

    repeat (4) pclk_drive_point();
    finish_bench();
  end

endmodule
