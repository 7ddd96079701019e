// Measures the scan turnaround of acacia_mpr on a vector case.
`timescale 1ns/1ps

module turnaround_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 4096;
  localparam int TURNAROUND_LIMIT = 28;
  localparam int APB_TIMEOUT = 200;
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STAGE0 = 16'h0010;
  localparam logic [15:0] COMMIT = 16'h0020;
  localparam logic [15:0] CHAN_BASE = 16'h1000;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #1.37;
    forever #5.0015 pclk = ~pclk;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [47:0] s_axis_tdata = '0;
  logic [6:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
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
  logic [15:0] scan_out;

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
    .m_axis_tready (1'b1),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  longint cycle = 0;
  longint budget = 0;
  int     errors = 0;
  bit     done = 1'b0;

  function automatic void error(string message);
    errors++;
    $display("FAIL: %s", message);
  endfunction

  task automatic finish();
    done = 1'b1;
    if (errors != 0) $fatal(1, "TURNAROUND FAIL");
    $display("TURNAROUND PASS");
    $finish;
  endtask

  // CASE VECTORS
  // The extra top bit marks a line that $readmemh did not fill.
  logic [128:0] templates [0:511];
  logic [20:0]  channels [0:95];
  logic [56:0]  beats [0:MAX_BEATS-1];
  logic [65:0]  results [0:MAX_WORDS-1];
  logic [32:0]  counts [0:4];
  int beat_count;
  int word_count;
  int expected_turnarounds;

  task automatic load_case(string path);
    int words;
    foreach (templates[i]) templates[i] = {1'b1, 128'd0};
    foreach (channels[i]) channels[i] = {1'b1, 20'd0};
    foreach (beats[i]) beats[i] = {1'b1, 56'd0};
    foreach (results[i]) results[i] = {1'b1, 65'd0};
    foreach (counts[i]) counts[i] = {1'b1, 32'd0};
    $readmemh({path, "/templates.hex"}, templates);
    $readmemh({path, "/channels.hex"}, channels);
    $readmemh({path, "/beats.hex"}, beats);
    $readmemh({path, "/results.hex"}, results);
    $readmemh({path, "/counts.hex"}, counts);
    if (templates[511][128] || channels[95][20] || counts[4][32]) begin
      error($sformatf("vector files of %s missing or short", path));
      finish();
    end
    beat_count = int'(counts[0][31:0]);
    word_count = int'(counts[1][31:0]);
    if (beat_count < 1 || beat_count >= MAX_BEATS || beats[beat_count - 1][56] || !beats[beat_count][56]
        || word_count < 1 || word_count >= MAX_WORDS || results[word_count - 1][65] || !results[word_count][65]) begin
      error($sformatf("beats.hex or results.hex of %s does not match counts.hex", path));
      finish();
    end

    // A shape with n words and no empty flag had min(n, 3) updates, each followed by a turnaround.
    expected_turnarounds = 0;
    words = 0;
    for (int i = 0; i < word_count; i++) begin
      words++;
      if (results[i][64]) begin
        if (!results[i - words + 1][49]) expected_turnarounds += words < 3 ? words : 3;
        words = 0;
      end
    end
  endtask

  // APB MASTER
  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    int waits;
    @(posedge pclk);
    #2.5;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #2.5;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        error($sformatf("APB write to %h hung", address));
        finish();
      end
    end
    if (apb_pslverr) error($sformatf("APB write of %h to %h ended with PSLVERR", data, address));
    @(posedge pclk);
    #2.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic program_case();
    bit used [0:15];
    foreach (used[s]) used[s] = 1'b0;
    foreach (channels[c]) used[channels[c][19:16]] = 1'b1;
    for (int s = 0; s < 16; s++) begin
      if (!used[s]) continue;
      for (int w = 0; w < 32; w++) begin
        for (int i = 0; i < 4; i++) apb_write(STAGE0 + 16'(4 * i), templates[32 * s + w][32 * i +: 32]);
        apb_write(COMMIT, {20'd0, 4'(s), 3'd0, 5'(w)});
      end
    end
    for (int c = 0; c < 96; c++) apb_write(CHAN_BASE + 16'(4 * c), {12'd0, channels[c][19:0]});
    apb_write(CTRL, 32'd1);
  endtask

  // SHAPE SOURCE AND RESULT SINK
  int  next_beat = 0;
  bit  sending = 1'b0;
  int  words_out = 0;

  always @(negedge clk) begin
    if (sending && s_axis_tvalid && s_axis_tready) next_beat++;
    if (sending && next_beat < beat_count) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = beats[next_beat][55:0];
    end else begin
      s_axis_tvalid = 1'b0;
    end

    if (m_axis_tvalid) begin
      if (words_out >= word_count) error($sformatf("extra result word %h", m_axis_tdata));
      else if ({m_axis_tlast, m_axis_tdata} != results[words_out][64:0])
        error($sformatf("result word %0d is %h last %0d, expected %h last %0d", words_out, m_axis_tdata,
                        m_axis_tlast, results[words_out][63:0], results[words_out][64]));
      words_out++;
    end
  end

  // TURNAROUND MONITOR
  // A tap enters the lanes' broadcast and sample registers at the clock edge where the sequencer's tap_valid is
  // high. The last tap of a scan is the last tap_last before the first tap of the next pass 0. A shape start
  // clears it, because the first scan of a shape follows the residual load and not an update.
  longint last_tap_cycle = -1;
  longint scan_end_cycle = -1;
  int     passes = 0;
  int     scan_passes = -1;
  int     turnarounds = 0;
  int     turn_max = 0;
  int     turn_min = 0;
  int     histogram [int];

  always @(posedge clk) begin
    cycle++;
    if (dut.u_sequencer.load_start) scan_end_cycle = -1;
    if (dut.u_sequencer.tap_valid) begin
      if (dut.u_sequencer.tap_first && dut.u_sequencer.tap_first_pass) begin
        if (last_tap_cycle >= 0 && scan_passes < 0) scan_passes = passes;
        if (last_tap_cycle >= 0 && passes != scan_passes)
          error($sformatf("a scan of %0d passes, the first had %0d", passes, scan_passes));
        if (scan_end_cycle >= 0) begin
          int turn;
          turn = int'(cycle - scan_end_cycle);
          if (turnarounds == 0 || turn > turn_max) turn_max = turn;
          if (turnarounds == 0 || turn < turn_min) turn_min = turn;
          if (histogram.exists(turn)) histogram[turn]++;
          else histogram[turn] = 1;
          turnarounds++;
        end
        passes = 0;
        scan_end_cycle = -1;
      end
      if (dut.u_sequencer.tap_last) begin
        passes++;
        last_tap_cycle = cycle;
        scan_end_cycle = cycle;
      end
    end
    if (budget > 0 && cycle > budget && !done) begin
      error($sformatf("run passed %0d cycles with %0d of %0d result words out", budget, words_out, word_count));
      finish();
    end
  end

  // MAIN
  initial begin
    string path;
    if (!$value$plusargs("case=%s", path)) path = "tests/cases/workload";
    load_case(path);
    budget = 200_000 + longint'(word_count) * 12_000;
    $display("case %s: %0d beats, %0d result words, %0d turnarounds expected", path, beat_count, word_count,
             expected_turnarounds);

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    program_case();
    sending = 1'b1;

    wait (words_out >= word_count);
    repeat (200) @(posedge clk);

    // REPORT
    foreach (histogram[turn]) $display("turnaround %0d cycles: %0d times", turn, histogram[turn]);
    $display("%0d turnarounds at %0d passes a scan, max %0d, min %0d cycles, limit %0d", turnarounds, scan_passes,
             turn_max, turn_min, TURNAROUND_LIMIT);
    if (turnarounds == 0) begin
      error("no turnaround seen");
    end else begin
      $display("FIGURE turnaround_max_cycles %0d", turn_max);
      $display("FIGURE turnaround_min_cycles %0d", turn_min);
    end
    if (turnarounds != expected_turnarounds)
      error($sformatf("%0d turnarounds seen, the results imply %0d", turnarounds, expected_turnarounds));
    if (turn_max > TURNAROUND_LIMIT) error($sformatf("turnaround of %0d cycles above %0d", turn_max, TURNAROUND_LIMIT));
    finish();
  end

endmodule
