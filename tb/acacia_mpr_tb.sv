// Self-checking top-level testbench of acacia_mpr, one test per +test=NAME run.
`timescale 1ns/1ps

module acacia_mpr_tb;

  // SIZES AND LIMITS
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_PACKETS = MAX_BEATS;
  localparam int APB_TIMEOUT = 3000;        // wait states before an access counts as hung
  localparam int LOAD_STALL_LIMIT = 16;
  localparam int QUEUE_SLOTS = 16;
  localparam int BUFFER_WORDS = 128;
  localparam int OUTPUT_STAGE_WORDS = 2;
  localparam longint MIN_SHAPES_PER_S = 96000;
  localparam int ENGINE_STOPPED_CYCLES = 12000;   // more than one four-path fit at 8 lanes
  localparam int RUNNING_FLAG_DELAY = 64;   // clk cycles from the end of a core reset

  // pclk is detuned by 0.03 % so that its phase keeps moving against clk whatever the clk period.
  localparam real PCLK_PERIOD_NS = 10.003;
  localparam real PCLK_DRIVE_NS = 2.5;
  localparam real PRESETN_DRIVE_NS = 1.0;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] DROPS = 16'h0008;
  localparam logic [15:0] STAGE0 = 16'h0010;
  localparam logic [15:0] COMMIT = 16'h0020;
  localparam logic [15:0] CHAN_BASE = 16'h1000;
  localparam logic [15:0] UNMAPPED [16] = '{16'h000C, 16'h0024, 16'h0030, 16'h0080, 16'h00FC, 16'h0140,
                                            16'h0200, 16'h0800, 16'h0FFC, 16'h1180, 16'h11FC, 16'h1200,
                                            16'h2000, 16'h4000, 16'h8000, 16'hFFFC};

  // The sixteen words from 0x0100, once the per-type GAIN registers, are unmapped.
  localparam logic [15:0] GAIN_WINDOW = 16'h0100;

  function automatic logic [15:0] gain_window_address(int index);
    return GAIN_WINDOW + 16'(4 * index);
  endfunction

  function automatic logic [15:0] chan_address(int channel);
    return CHAN_BASE + 16'(4 * channel);
  endfunction

  function automatic logic [31:0] status_word(bit idle, bit enable, int queued);
    return {23'd0, queued[4:0], 2'd0, enable, idle};
  endfunction

  // CLOCKS AND RESETS
  real clk_period_ns = 0.9775;
  real clk_drive_ns = 0.9775 / 4.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint clk_cycles = 0;
  real pclk_drive_time = -1.0;

  // Edges are placed from the exact running time, so a period finer than 1 ps keeps its average.
  initial begin : clk_generator
    real next_edge;
    next_edge = 0.0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.9775;
    clk_drive_ns = clk_period_ns / 4.0;
    forever begin
      next_edge = next_edge + clk_period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  initial begin : pclk_generator
    real next_edge;
    next_edge = 1.37;
    forever begin
      #(next_edge - $realtime);
      pclk = ~pclk;
      next_edge = next_edge + PCLK_PERIOD_NS / 2.0;
    end
  end

  always @(posedge pclk) pclk_drive_time = $realtime + PCLK_DRIVE_NS;

  task automatic clk_step();
    @(posedge clk);
    #(clk_drive_ns);
  endtask

  task automatic clk_steps(int count);
    repeat (count) clk_step();
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
  endtask

  function automatic bit at_pclk_drive_point();
    return $realtime > pclk_drive_time - 0.0005 && $realtime < pclk_drive_time + 0.0005;
  endfunction

  // DUT
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [47:0] s_axis_tdata = '0;
  logic [6:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;   // undefined in functional mode, so never judged

  acacia_mpr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  int seed = 1;
  int fail_count = 0;
  int max_fails = 5;
  longint run_budget_cycles = 200_000;
  bit result_count_ok = 1'b0;
  bit run_over = 1'b0;

  // $finish lets the current time step run on, so nothing more is printed once the run is over.
  function automatic void stop_run(string last_line);
    if (run_over) return;
    $display("%s", last_line);
    run_over = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string reason);
    if (run_over) return;
    fail_count++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    if (fail_count >= max_fails) stop_run($sformatf("BENCH FAIL stopping after %0d failures", fail_count));
  endfunction

  task automatic finish_run();
    if (!result_count_ok) fail("run ended before every expected result word was checked");
    if (fail_count == 0) stop_run("BENCH PASS");
    else stop_run($sformatf("BENCH FAIL %0d check(s) failed in test %s", fail_count, test_name));
    forever @(negedge clk);
  endtask

  // RANDOM NUMBERS
  logic [31:0] source_state = 32'h1;
  logic [31:0] sink_state = 32'h1;
  logic [31:0] test_state = 32'h1;
  logic [31:0] scan_state = 32'h1;

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned source_random();
    source_state = xorshift(source_state);
    return source_state;
  endfunction

  function automatic int unsigned sink_random();
    sink_state = xorshift(sink_state);
    return sink_state;
  endfunction

  function automatic int unsigned test_random();
    test_state = xorshift(test_state);
    return test_state;
  endfunction

  function automatic void seed_generators(int value);
    source_state = 32'h9E37_79B9 ^ 32'(value * 7919);
    sink_state = 32'h85EB_CA6B ^ 32'(value * 104729);
    test_state = 32'hC2B2_AE35 ^ 32'(value * 1299709);
    scan_state = 32'h27D4_EB2F ^ 32'(value);
    repeat (4) begin
      void'(source_random());
      void'(sink_random());
      void'(test_random());
    end
  endfunction

  // CASE VECTORS
  // The extra top bit of each entry marks a line that $readmemh did not fill.
  logic [128:0] templates [0:511];
  logic [20:0] channels [0:95];
  logic [56:0] beats [0:MAX_BEATS-1];
  logic [65:0] results [0:MAX_WORDS-1];
  logic [32:0] counts [0:7];
  logic [128:0] update [0:2];

  int beat_count = 0;
  int word_count = 0;
  int shape_count = 0;
  int packet_count = 0;
  int expected_drops = 0;
  int packet_first_beat [0:MAX_PACKETS-1];
  int packet_length [0:MAX_PACKETS-1];
  int shape_packet [0:MAX_PACKETS-1];
  int shape_first_word [0:MAX_PACKETS-1];
  int shape_words [0:MAX_PACKETS-1];
  logic [19:0] chan_table [0:95];

  function automatic void check_read(string file_name, bit first_unfilled);
    if (first_unfilled) fail($sformatf("vector file %s is missing or empty", file_name));
  endfunction

  task automatic load_case(string name);
    string path;
    int index;
    int start;
    int tlast_words;
    path = {"tests/cases/", name, "/"};

    foreach (templates[i]) templates[i] = {1'b1, 128'd0};
    foreach (channels[i]) channels[i] = {1'b1, 20'd0};
    foreach (beats[i]) beats[i] = {1'b1, 56'd0};
    foreach (results[i]) results[i] = {1'b1, 65'd0};
    foreach (counts[i]) counts[i] = {1'b1, 32'd0};
    foreach (update[i]) update[i] = {1'b1, 128'd0};

    // FILES
    $readmemh({path, "templates.hex"}, templates);
    check_read({path, "templates.hex"}, templates[0][128]);
    $readmemh({path, "channels.hex"}, channels);
    check_read({path, "channels.hex"}, channels[0][20]);
    $readmemh({path, "beats.hex"}, beats);
    check_read({path, "beats.hex"}, beats[0][56]);
    $readmemh({path, "results.hex"}, results);
    check_read({path, "results.hex"}, results[0][65]);
    $readmemh({path, "counts.hex"}, counts);
    check_read({path, "counts.hex"}, counts[0][32]);
    if (name == "template_update") begin
      $readmemh({path, "update.hex"}, update);
      check_read({path, "update.hex"}, update[0][128]);
    end
    if (fail_count != 0) finish_run();

    // LINE COUNTS
    foreach (templates[i]) if (templates[i][128]) begin
      fail($sformatf("templates.hex of %s has fewer than 512 lines", name));
      break;
    end
    foreach (channels[i]) if (channels[i][20]) begin
      fail($sformatf("channels.hex of %s has fewer than 96 lines", name));
      break;
    end
    for (int i = 0; i < 5; i++) if (counts[i][32]) fail($sformatf("counts.hex of %s has no line %0d", name, i));
    if (name == "template_update") begin
      if (counts[5][32]) fail("counts.hex of template_update has no line 5");
      for (int i = 0; i < 2; i++) if (update[i][128]) fail($sformatf("update.hex has no line %0d", i));
      if (!update[2][128]) fail("update.hex has more than two lines");
    end
    if (fail_count != 0) finish_run();

    beat_count = int'(counts[0][31:0]);
    word_count = int'(counts[1][31:0]);
    expected_drops = int'(counts[3][31:0]);
    if (beat_count < 1 || beat_count > MAX_BEATS - 1) fail($sformatf("beat count %0d out of range", beat_count));
    if (word_count < 1 || word_count > MAX_WORDS - 1) fail($sformatf("word count %0d out of range", word_count));
    if (fail_count != 0) finish_run();
    if (beats[beat_count - 1][56] || !beats[beat_count][56])
      fail($sformatf("beats.hex of %s does not hold exactly %0d lines", name, beat_count));
    if (results[word_count - 1][65] || !results[word_count][65])
      fail($sformatf("results.hex of %s does not hold exactly %0d lines", name, word_count));
    if (fail_count != 0) finish_run();

    // PACKETS AND SHAPES
    index = 0;
    packet_count = 0;
    shape_count = 0;
    while (index < beat_count) begin
      start = index;
      while (index < beat_count && !beats[index][55]) index++;
      if (index == beat_count) begin
        fail($sformatf("beats.hex of %s ends inside a packet", name));
        finish_run();
      end
      index++;
      packet_first_beat[packet_count] = start;
      packet_length[packet_count] = index - start;
      if (index - start == 32 && beats[start][54:48] < 7'd96) begin
        shape_packet[shape_count] = packet_count;
        shape_count++;
      end
      packet_count++;
    end

    index = 0;
    for (int shape = 0; shape < shape_count; shape++) begin
      shape_first_word[shape] = index;
      while (index < word_count && !results[index][64]) index++;
      if (index == word_count) begin
        fail($sformatf("results.hex of %s has fewer shapes than beats.hex", name));
        finish_run();
      end
      index++;
      shape_words[shape] = index - shape_first_word[shape];
      if (shape_words[shape] > 4) fail($sformatf("shape %0d of %s has %0d result words", shape, name, shape_words[shape]));
    end
    tlast_words = 0;
    for (int i = 0; i < word_count; i++) if (results[i][64]) tlast_words++;

    // CONSISTENCY
    if (tlast_words != shape_count)
      fail($sformatf("results.hex of %s ends %0d shapes, beats.hex holds %0d", name, tlast_words, shape_count));
    if (shape_count != int'(counts[2][31:0]))
      fail($sformatf("counts.hex of %s gives %0d shapes, beats.hex holds %0d", name, counts[2][31:0], shape_count));
    if (packet_count != int'(counts[4][31:0]))
      fail($sformatf("counts.hex of %s gives %0d packets, beats.hex holds %0d", name, counts[4][31:0], packet_count));
    if (expected_drops != packet_count - shape_count)
      fail($sformatf("counts.hex of %s gives %0d drops for %0d malformed packets", name, expected_drops, packet_count - shape_count));
    if (fail_count != 0) finish_run();

    for (int c = 0; c < 96; c++) chan_table[c] = channels[c][19:0];
    $display("case %s: %0d beats, %0d packets, %0d shapes, %0d result words", name, beat_count, packet_count, shape_count, word_count);
  endtask

  function automatic int shape_end_beat(int shape);
    return packet_first_beat[shape_packet[shape]] + packet_length[shape_packet[shape]];
  endfunction

  function automatic int shape_channel(int shape);
    return int'(beats[packet_first_beat[shape_packet[shape]]][54:48]);
  endfunction

  // words of all shapes ahead of this one
  function automatic int words_before_shape(int shape);
    return shape == shape_count ? word_count : shape_first_word[shape];
  endfunction

  // RESULT CHECKER
  logic [64:0] expected_q [$];
  int words_pending = 0;
  int words_taken = 0;
  int shapes_out = 0;
  bit output_held = 1'b0;
  logic [64:0] held_word = '0;
  real first_beat_time = 0.0;
  real last_word_time = 0.0;
  longint tlast_cycle [0:MAX_PACKETS-1];

  function automatic void expect_word(logic [64:0] word);
    expected_q.push_back(word);
    words_pending++;
  endfunction

  function automatic void expect_shape(int shape);
    for (int i = 0; i < shape_words[shape]; i++) expect_word(results[shape_first_word[shape] + i][64:0]);
  endfunction

  function automatic void expect_shapes(int first, int last);
    for (int shape = first; shape < last; shape++) expect_shape(shape);
  endfunction

  function automatic void expect_nothing();
    expected_q.delete();
    words_pending = 0;
  endfunction

  function automatic bit empty_fit(int shape);
    return results[shape_first_word[shape]][49];
  endfunction

  // A fit stopped at its first peak gives the delay and power of the shape's first path.
  function automatic logic [64:0] empty_word_of(int shape);
    logic [64:0] first;
    first = results[shape_first_word[shape]][64:0];
    return {1'b1, first[63:52], 2'b00, 1'b1, 2'b00, first[46:32], 32'd0};
  endfunction

  function automatic void take_word(logic [63:0] data, logic last);
    logic [64:0] expected;
    words_taken++;
    last_word_time = $realtime;
    if (last) begin
      if (shapes_out < MAX_PACKETS) tlast_cycle[shapes_out] = clk_cycles;
      shapes_out++;
    end
    if (expected_q.size() == 0) begin
      fail($sformatf("unexpected result word %h last %0d", data, last));
    end else begin
      expected = expected_q.pop_front();
      words_pending--;
      if ({last, data} != expected)
        fail($sformatf("result word %0d is %h last %0d, expected %h last %0d", words_taken - 1, data, last, expected[63:0], expected[64]));
    end
  endfunction

  // SHAPE SOURCE
  // A negative gap percentage picks a new random rate every few hundred cycles. Further beat
  // ranges wait in the queue and follow the current one without a gap.
  int source_gap_percent = 0;
  bit source_active = 1'b0;
  bit source_abort = 1'b0;
  bit source_accepted = 1'b0;
  int source_next = 0;
  int source_to = 0;
  int source_ranges [$];
  int source_rate = 0;
  int source_segment = 0;

  function automatic void drive_source();
    logic [63:0] noise;
    if (!source_active) return;
    if (source_accepted) source_next++;
    if (source_next >= source_to && source_ranges.size() != 0 && !source_abort) begin
      source_next = source_ranges.pop_front();
      source_to = source_ranges.pop_front();
    end
    if (source_segment == 0) begin
      source_segment = 64 + int'(source_random() % 512);
      case (source_random() % 5)
        0: source_rate = 0;
        1: source_rate = 5;
        2: source_rate = 30;
        3: source_rate = 60;
        default: source_rate = 90;
      endcase
    end
    source_segment--;
    if (source_gap_percent >= 0) source_rate = source_gap_percent;

    // a beat that was not taken stays on the bus
    if (source_next >= source_to || source_abort) begin
      source_active = 1'b0;
      source_ranges.delete();
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
      s_axis_tuser = '0;
      s_axis_tlast = 1'b0;
    end else if (!s_axis_tvalid || source_accepted) begin
      if (int'(source_random() % 100) < source_rate) begin
        noise = {source_random(), source_random()};
        s_axis_tvalid = 1'b0;
        s_axis_tdata = noise[47:0];
        s_axis_tuser = 7'(source_random());
        s_axis_tlast = 1'(source_random());
      end else begin
        s_axis_tvalid = 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} = beats[source_next][55:0];
      end
    end
  endfunction

  task automatic start_source(int first_beat, int end_beat);
    wait (!source_active);
    source_abort = 1'b0;
    source_accepted = 1'b0;
    source_next = first_beat;
    source_to = end_beat;
    source_active = 1'b1;
  endtask

  task automatic wait_source_done();
    wait (!source_active);
  endtask

  function automatic void queue_shape(int shape);
    if (source_active) begin
      source_ranges.push_back(packet_first_beat[shape_packet[shape]]);
      source_ranges.push_back(shape_end_beat(shape));
    end else begin
      source_abort = 1'b0;
      source_accepted = 1'b0;
      source_next = packet_first_beat[shape_packet[shape]];
      source_to = shape_end_beat(shape);
      source_active = 1'b1;
    end
  endfunction

  // RESULT SINK
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_STALL} sink_mode_t;
  sink_mode_t sink_mode = SINK_STALL;
  int sink_rate = 100;
  int sink_segment = 0;

  function automatic logic sink_ready();
    case (sink_mode)
      SINK_READY: return 1'b1;
      SINK_STALL: return 1'b0;
      default: begin
        if (sink_segment == 0) begin
          sink_segment = 16 + int'(sink_random() % 400);
          case (sink_random() % 6)
            0: sink_rate = 0;
            1: sink_rate = 10;
            2: sink_rate = 40;
            3: sink_rate = 70;
            4: sink_rate = 95;
            default: sink_rate = 100;
          endcase
        end
        sink_segment--;
        return int'(sink_random() % 100) < sink_rate;
      end
    endcase
  endfunction

  // CORE DOMAIN
  // One process does the clk-side work at each falling edge. The outputs have settled by then,
  // and the inputs it drives are the ones that the next rising edge samples.
  // The reset synchronizer adds two or three cycles at both edges of rst_n, so the outputs are
  // only required to be quiet from the fourth falling edge of a pulse to the second one after it.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  bit core_in_reset = 1'b0;
  bit core_reset_near = 1'b1;
  int beats_in = 0;
  int packet_beats = 0;
  int shapes_in = 0;
  int first_channel = 0;
  int tready_low_cycles = 0;
  int tready_low_run = 0;

  always @(negedge clk) begin
    clk_cycles++;
    if (clk_cycles > run_budget_cycles) begin
      fail($sformatf("watchdog: test %s ran past %0d clk cycles with %0d result words pending", test_name, run_budget_cycles, words_pending));
      stop_run("BENCH FAIL watchdog");
    end

    // reset state
    if (!rst_n) begin
      if (core_high_edges > 0) core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    core_in_reset = rst_n ? (core_high_edges <= 2 && core_low_edges + core_high_edges >= 4) : core_low_edges >= 4;
    core_reset_near = !rst_n || core_high_edges <= 4;
    if (core_in_reset) core_reset_seen = 1'b1;

    // result output
    m_axis_tready = sink_ready();
    if (core_reset_seen) begin
      if (!m_axis_tvalid && (m_axis_tdata != 64'd0 || m_axis_tlast))
        fail($sformatf("m_axis_tdata %h tlast %0d while m_axis_tvalid is low", m_axis_tdata, m_axis_tlast));
      if (core_in_reset && s_axis_tready) fail("s_axis_tready high while the core is in reset");
      if (core_in_reset && m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
      if (output_held && !core_reset_near) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid dropped before the word was accepted");
        else if ({m_axis_tlast, m_axis_tdata} != held_word)
          fail($sformatf("held result word changed from %h to %h", held_word[63:0], m_axis_tdata));
      end
      output_held = m_axis_tvalid && !m_axis_tready;
      held_word = {m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) take_word(m_axis_tdata, m_axis_tlast);
    end

    // shape input
    drive_source();
    source_accepted = s_axis_tvalid && s_axis_tready;
    if (!rst_n) begin
      packet_beats = 0;
      shapes_in = 0;
      shapes_out = 0;
    end else if (source_accepted) begin
      if (beats_in == 0) first_beat_time = $realtime;
      beats_in++;
      if (packet_beats == 0) first_channel = int'(s_axis_tuser);
      packet_beats++;
      if (s_axis_tlast) begin
        if (packet_beats == 32 && first_channel < 96) shapes_in++;
        packet_beats = 0;
      end
    end

    // s_axis_tready may stay low only for a residual load while the queue cannot be full
    if (core_reset_seen) begin
      if (s_axis_tready || core_reset_near) tready_low_run = 0;
      else tready_low_run++;
      if (core_reset_near || shapes_in - shapes_out >= QUEUE_SLOTS || s_axis_tready) tready_low_cycles = 0;
      else begin
        tready_low_cycles++;
        if (tready_low_cycles == LOAD_STALL_LIMIT + 1)
          fail($sformatf("s_axis_tready low for more than %0d cycles with at most %0d shapes outstanding", LOAD_STALL_LIMIT, shapes_in - shapes_out));
      end
    end

    // scan_in is kept moving because functional mode must ignore it
    scan_state = xorshift(scan_state);
    scan_in = scan_state[15:0];
  end

  // APB MONITOR
  // The first three falling edges of a presetn pulse are not judged, because the slave may
  // still show the access that the master has just abandoned.
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  int apb_edges_since_fall = 0;
  bit apb_reset_seen = 1'b0;
  bit apb_in_reset = 1'b0;

  always @(negedge pclk) begin
    if (!presetn) begin
      if (apb_high_edges > 0) begin
        apb_low_edges = 0;
        apb_edges_since_fall = 0;
      end
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
    end
    apb_edges_since_fall++;
    apb_in_reset = presetn ? (apb_high_edges <= 2 && apb_low_edges + apb_high_edges >= 4) : apb_low_edges >= 4;
    if (apb_in_reset) apb_reset_seen = 1'b1;

    if (apb_reset_seen) begin
      if (apb_in_reset) begin
        if (apb_pready) fail("apb_pready high while presetn is asserted");
        if (apb_pslverr) fail("apb_pslverr high while presetn is asserted");
        if (apb_prdata != 32'd0) fail($sformatf("apb_prdata %h while presetn is asserted", apb_prdata));
      end else if (apb_edges_since_fall > 3) begin
        if (apb_pslverr && !(apb_psel && apb_penable && apb_pready)) fail("apb_pslverr high outside a completing cycle");
        if (apb_prdata != 32'd0 && !(apb_psel && apb_penable && apb_pready && !apb_pwrite))
          fail($sformatf("apb_prdata %h outside the completing cycle of a read", apb_prdata));
      end
    end
  end

  // APB MASTER
  // Accesses are driven a quarter period after the rising edge of pclk. The master shares
  // presetn, so it abandons its access when presetn is asserted.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits,
                            output bit abandoned);
    bit done;
    read_data = '0;
    error = 1'b0;
    waits = 0;
    abandoned = 1'b0;
    done = 1'b0;
    if (!at_pclk_drive_point()) pclk_step();
    if (!presetn) begin
      abandoned = 1'b1;
      return;
    end

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : test_random();
    pclk_step();

    // access phase
    abandoned = !presetn;
    apb_penable = !abandoned;
    while (!done && !abandoned) begin
      @(negedge pclk);
      done = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      pclk_step();
      if (!done) begin
        abandoned = !presetn;
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h did not complete within %0d pclk cycles", address, APB_TIMEOUT));
          finish_run();
        end
      end
    end

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  function automatic string response(bit error);
    string name;
    if (error) name = "PSLVERR";
    else name = "OKAY";
    return name;
  endfunction

  task automatic apb_write(logic [15:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    int waits;
    bit abandoned;
    apb_access(1'b1, address, data, read_data, error, waits, abandoned);
    if (abandoned) fail($sformatf("APB write to %h abandoned", address));
    else if (error != expect_error)
      fail($sformatf("APB write of %h to %h ended %s, expected %s", data, address, response(error), response(expect_error)));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] read_data, input bit expect_error = 1'b0);
    bit error;
    int waits;
    bit abandoned;
    apb_access(1'b0, address, '0, read_data, error, waits, abandoned);
    if (abandoned) fail($sformatf("APB read of %h abandoned", address));
    else if (error != expect_error)
      fail($sformatf("APB read of %h ended %s, expected %s", address, response(error), response(expect_error)));
  endtask

  task automatic apb_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] read_data;
    apb_read(address, read_data);
    if (read_data != expected) fail($sformatf("%s reads %h, expected %h", what, read_data, expected));
  endtask

  task automatic check_status(bit idle, bit enable, int queued);
    apb_check(STATUS, status_word(idle, enable, queued), "STATUS");
  endtask

  task automatic set_enable(bit enable);
    apb_write(CTRL, {31'd0, enable});
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] match, longint max_cycles, string what);
    logic [31:0] value;
    longint start;
    start = clk_cycles;
    do begin
      apb_read(STATUS, value);
      if ((value & mask) == match) return;
    end while (clk_cycles - start < max_cycles);
    fail($sformatf("STATUS never showed %s (last %h)", what, value));
  endtask

  // PROGRAMMING
  logic [127:0] stage_held = '0;   // staging contents, cleared by presetn

  task automatic write_stage(logic [127:0] word);
    for (int i = 0; i < 4; i++) apb_write(STAGE0 + 16'(4 * i), word[32*i +: 32]);
    stage_held = word;
  endtask

  // The staging register keeps its contents across a COMMIT, so only the parts that differ
  // from the last word are written. On the case templates this saves about 70 % of them.
  task automatic write_stage_changes(logic [127:0] word);
    for (int i = 0; i < 4; i++) if (word[32*i +: 32] != stage_held[32*i +: 32]) apb_write(STAGE0 + 16'(4 * i), word[32*i +: 32]);
    stage_held = word;
  endtask

  task automatic commit_word(int signal_type, int word, bit expect_error = 1'b0);
    apb_write(COMMIT, {20'd0, 4'(signal_type), 3'd0, 5'(word)}, expect_error);
  endtask

  // Only the types and channels that the given shapes use are written unless all channels are
  // asked for.
  task automatic program_shapes(int shapes [$], bit all_channels = 1'b0);
    bit used_type [0:15];
    bit used_channel [0:95];
    foreach (used_type[s]) used_type[s] = 1'b0;
    foreach (used_channel[c]) used_channel[c] = all_channels;
    foreach (shapes[i]) begin
      used_channel[shape_channel(shapes[i])] = 1'b1;
      used_type[chan_table[shape_channel(shapes[i])][19:16]] = 1'b1;
    end
    for (int s = 0; s < 16; s++) begin
      if (!used_type[s]) continue;
      for (int w = 0; w < 32; w++) begin
        write_stage_changes(templates[32 * s + w][127:0]);
        commit_word(s, w);
      end
    end
    for (int c = 0; c < 96; c++) if (used_channel[c]) apb_write(chan_address(c), {12'd0, chan_table[c]});
  endtask

  task automatic program_case(bit all_channels = 1'b0, int first = 0, int last = -1);
    int shapes [$];
    if (last < 0) last = shape_count;
    for (int shape = first; shape < last; shape++) shapes.push_back(shape);
    program_shapes(shapes, all_channels);
  endtask

  // FLOW STEPS
  // A four-path fit takes about 8,300 cycles at 8 lanes, so the watchdog allows 12,000 a shape
  // on top of the programming and register work.
  function automatic void set_budget(int shapes);
    run_budget_cycles = clk_cycles + 150_000 + longint'(shapes) * 12_000;
  endfunction

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_steps(20);
    rst_n = 1'b1;
    @(posedge pclk);
    #(PRESETN_DRIVE_NS);
    presetn = 1'b1;
    repeat (10) pclk_step();
  endtask

  // Waits for every expected word, then for a quiet spell in which no extra word may arrive.
  task automatic wait_results(longint max_cycles);
    longint start;
    start = clk_cycles;
    while (words_pending != 0) begin
      clk_wait(64);
      if (clk_cycles - start > max_cycles) begin
        fail($sformatf("%0d result words missing after %0d cycles", words_pending, max_cycles));
        finish_run();
      end
    end
    clk_wait(200);
  endtask

  task automatic final_checks(bit enable, int drops);
    wait_source_done();
    if (words_pending == 0) result_count_ok = 1'b1;
    apb_check(DROPS, 32'(drops), "DROPS");
    check_status(!enable, enable, 0);
    apb_check(CTRL, {31'd0, enable}, "CTRL");
  endtask

  task automatic send_all_and_check(longint max_cycles);
    expect_shapes(0, shape_count);
    start_source(0, beat_count);
    wait_source_done();
    wait_results(max_cycles);
  endtask

  // The first shapes of the list are sent while ENABLE is clear and must queue without being
  // fitted.
  task automatic queued_prelude(int shapes [$], int count);
    check_status(1'b1, 1'b0, 0);
    for (int i = 0; i < count; i++) begin
      expect_shape(shapes[i]);
      queue_shape(shapes[i]);
    end
    wait_source_done();
    clk_wait(100);
    check_status(1'b1, 1'b0, count);
    if (words_taken != 0) fail("a shape was fitted while ENABLE was clear");
    set_enable(1'b1);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    real seconds;
    longint shapes_per_s;
    int steady_from;
    int steady_shapes;
    longint per_shape;
    load_case("workload");
    set_budget(shape_count);
    program_case();
    sink_mode = SINK_READY;
    source_gap_percent = 0;
    set_enable(1'b1);
    send_all_and_check(longint'(shape_count) * 20000);
    final_checks(1'b1, expected_drops);

    // FIGURES
    seconds = (last_word_time - first_beat_time) * 1.0e-9;
    shapes_per_s = longint'(real'(shape_count) / seconds);
    steady_from = shape_count / 4;
    steady_shapes = shape_count - 1 - steady_from;
    per_shape = (tlast_cycle[shape_count - 1] - tlast_cycle[steady_from]) / longint'(steady_shapes);
    $display("FIGURE shapes_per_s %0d", shapes_per_s);
    $display("FIGURE cycles %0d", per_shape);
    if (shapes_per_s < MIN_SHAPES_PER_S)
      fail($sformatf("%0d shapes/s is below the required %0d", shapes_per_s, MIN_SHAPES_PER_S));
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    load_case("random");
    set_budget(shape_count);
    program_case();
    sink_mode = SINK_RANDOM;
    source_gap_percent = -1;
    set_enable(1'b1);
    send_all_and_check(longint'(shape_count) * 40000);
    final_checks(1'b1, expected_drops);
  endtask

  // TEST: MALFORMED
  task automatic test_malformed();
    load_case("malformed");
    set_budget(shape_count);
    program_case();
    sink_mode = SINK_READY;
    source_gap_percent = 0;
    apb_check(DROPS, 32'd0, "DROPS after reset");
    set_enable(1'b1);
    send_all_and_check(longint'(shape_count) * 20000);
    final_checks(1'b1, expected_drops);
  endtask

  // TEST: STOPS
  // The run with a random sink sends only the fits that stop before a fourth path, because
  // four-path fits under backpressure are the backpressure test's.
  task automatic test_stops(bit random_sink);
    int sent [$];
    load_case("stops");
    set_budget(shape_count);
    for (int shape = 0; shape < shape_count; shape++) if (!random_sink || shape_words[shape] < 4) sent.push_back(shape);
    if (packet_count != shape_count || sent.size() < 4) fail("case stops needs four or more shorter fits and no malformed packet");
    program_shapes(sent);
    sink_mode = random_sink ? SINK_RANDOM : SINK_READY;
    source_gap_percent = 0;
    queued_prelude(sent, 3);
    for (int i = 3; i < sent.size(); i++) begin
      expect_shape(sent[i]);
      queue_shape(sent[i]);
    end
    wait_source_done();
    wait_results(longint'(shape_count) * 40000);
    final_checks(1'b1, expected_drops);
  endtask

  // TEST: PHASES
  task automatic test_phases();
    load_case("phases");
    set_budget(shape_count);
    program_case();
    sink_mode = SINK_READY;
    source_gap_percent = 0;
    set_enable(1'b1);
    send_all_and_check(longint'(shape_count) * 20000);
    final_checks(1'b1, expected_drops);
  endtask

  // TEST: EDGES
  task automatic test_edges();
    load_case("edges");
    set_budget(shape_count);
    program_case();
    sink_mode = SINK_READY;
    source_gap_percent = 0;
    set_enable(1'b1);
    send_all_and_check(longint'(shape_count) * 20000);
    final_checks(1'b1, expected_drops);
  endtask

  // TEST: TEMPLATE WRITE
  task automatic test_template_write();
    int update_type;
    int update_word;
    logic [127:0] new_word;
    int other_word;
    logic [127:0] other_junk;
    logic [31:0] value;
    int first_shapes;

    load_case("template_update");
    set_budget(shape_count);
    update_type = int'(update[0][11:8]);
    update_word = int'(update[0][4:0]);
    new_word = update[1][127:0];
    other_word = update_word ^ 1;
    other_junk = ~templates[32 * update_type + other_word][127:0];
    first_shapes = int'(counts[5][31:0]);
    if (first_shapes < 1 || first_shapes >= shape_count || packet_count != shape_count) begin
      fail($sformatf("template_update gives %0d shapes before the update", first_shapes));
      finish_run();
    end
    program_case();
    sink_mode = SINK_READY;
    source_gap_percent = 0;

    // refused while enabled with nothing running
    set_enable(1'b1);
    write_stage(new_word);
    commit_word(update_type, update_word, 1'b1);

    // refused during the last fit before the update
    expect_shapes(0, shape_count);
    start_source(0, shape_end_beat(first_shapes - 1));
    wait_source_done();
    wait_status(32'h1F0, 32'h0, longint'(first_shapes) * 20000, "an empty queue");
    if (words_taken >= words_before_shape(first_shapes)) fail("the last shape before the update finished before ENABLE was cleared");
    set_enable(1'b0);
    commit_word(update_type, update_word, 1'b1);

    // A neighbouring word that keeps its original contents in every later shape is written with
    // inverted data, so a refused COMMIT that reached the store would change their results.
    write_stage(other_junk);
    commit_word(update_type, other_word, 1'b1);
    for (int i = 0; i < 4; i++)
      apb_check(STAGE0 + 16'(4 * i), other_junk[32*i +: 32], $sformatf("STAGE%0d after a refused COMMIT", i));
    apb_write(gain_window_address(update_type), 32'hFFFF_FFFF, 1'b1);
    apb_read(gain_window_address(update_type), value, 1'b1);
    if (value != 32'd0) fail($sformatf("unmapped %h reads %h during a fit", gain_window_address(update_type), value));
    check_status(1'b0, 1'b0, 0);
    if (words_taken >= words_before_shape(first_shapes)) fail("the refused writes were not made during a fit");

    // accepted once idle
    wait_status(32'h1, 32'h1, 20000, "IDLE");
    if (words_pending != word_count - words_before_shape(first_shapes))
      fail($sformatf("%0d words were out when STATUS showed IDLE", words_taken));
    write_stage(new_word);
    commit_word(update_type, update_word);
    apb_check(COMMIT, 32'd0, "COMMIT");
    set_enable(1'b1);
    start_source(shape_end_beat(first_shapes - 1), beat_count);
    wait_source_done();
    wait_results(longint'(shape_count) * 20000);
    final_checks(1'b1, expected_drops);
  endtask

  // TEST: BUFFER FILL
  // The case alone leaves slots free, so copies of one empty fit, the shortest there is, are
  // sent after it to fill the queue.
  int filler = 0;

  // words of the case's shapes followed by the copies
  function automatic int words_sent_before(int shape);
    return shape <= shape_count ? words_before_shape(shape) : word_count + (shape - shape_count) * shape_words[filler];
  endfunction

  task automatic test_buffer_fill();
    int started;
    int stalled_beats;
    int stored;
    load_case("buffer_fill");
    set_budget(shape_count + QUEUE_SLOTS);
    if (packet_count != shape_count || shape_count < QUEUE_SLOTS) fail("case buffer_fill needs sixteen or more shapes and no malformed packet");
    while (filler < shape_count && !empty_fit(filler)) filler++;
    if (filler == shape_count) fail("case buffer_fill has no empty fit");
    program_case();
    sink_mode = SINK_STALL;
    source_gap_percent = 0;
    set_enable(1'b1);

    expect_shapes(0, shape_count);
    start_source(0, beat_count);
    repeat (QUEUE_SLOTS) begin
      expect_shape(filler);
      queue_shape(filler);
    end

    // s_axis_tready low for longer than a fit shows that the engine has stopped starting shapes
    wait (tready_low_run >= ENGINE_STOPPED_CYCLES);
    stalled_beats = beats_in;
    check_status(1'b0, 1'b1, QUEUE_SLOTS);
    clk_wait(2000);
    if (beats_in != stalled_beats) fail("beats were accepted while the queue was full");

    // the started shapes must fill the buffer and output stage without overflowing them
    started = shapes_in - QUEUE_SLOTS;
    stored = words_sent_before(started);
    $display("buffer_fill: %0d shapes started with %0d result words", started, stored);
    if (stored > BUFFER_WORDS + OUTPUT_STAGE_WORDS)
      fail($sformatf("%0d shapes started with %0d words, more than the buffer holds", started, stored));
    if (stored + 4 <= BUFFER_WORDS)
      fail($sformatf("only %0d shapes started (%0d words) although four entries were free", started, stored));

    sink_mode = SINK_READY;
    wait_source_done();
    wait_results(longint'(shape_count) * 20000);
    final_checks(1'b1, expected_drops);
  endtask

  // TEST: REGISTERS
  task automatic check_unmapped(logic [15:0] address);
    logic [31:0] read_data;
    bit error;
    int waits;
    bit abandoned;
    apb_access(1'b0, address, '0, read_data, error, waits, abandoned);
    if (!error || read_data != 32'd0 || waits != 1)
      fail($sformatf("read of unmapped %h gave %h, error %0d, %0d wait states", address, read_data, error, waits));
    apb_access(1'b1, address, 32'hFFFF_FFFF, read_data, error, waits, abandoned);
    if (!error || waits != 1) fail($sformatf("write of unmapped %h gave error %0d, %0d wait states", address, error, waits));
  endtask

  // A core access on its own takes five wait states and one right after another takes seven.
  task automatic check_core_waits(int rounds);
    logic [15:0] second [4] = '{CTRL, STATUS, DROPS, COMMIT};
    logic [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    for (int round = 0; round < rounds; round++) begin
      repeat (10 + round) pclk_step();
      apb_access(1'b0, chan_address(round), '0, value, error, waits, abandoned);
      if (error || waits != 5) fail($sformatf("a lone core read took %0d wait states, error %0d", waits, error));
      apb_access(1'b0, round < 4 ? second[round] : chan_address(95 - round), '0, value, error, waits, abandoned);
      if (error || waits != 7) fail($sformatf("a core read after another took %0d wait states, error %0d", waits, error));
    end
  endtask

  // Writes of all ones to the gain window must leave CTRL, the staging register and CHAN[64] to
  // CHAN[79] as they were, which a decoder ignoring address bit 8 or bit 12 would reach.
  task automatic check_gain_window();
    logic [31:0] control;
    apb_read(CTRL, control);
    for (int i = 0; i < 16; i++) check_unmapped(gain_window_address(i));
    apb_check(CTRL, control, "CTRL after writes to the gain window");
    for (int i = 0; i < 4; i++)
      apb_check(STAGE0 + 16'(4 * i), stage_held[32*i +: 32], $sformatf("STAGE%0d after writes to the gain window", i));
    for (int c = 64; c < 80; c++)
      apb_check(chan_address(c), {12'd0, chan_table[c]}, $sformatf("CHAN[%0d] after writes to the gain window", c));
  endtask

  // The queue is filled with copies of one shape, the first that finds a path, so only its
  // signal type is programmed.
  task automatic test_registers();
    logic [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    int lead;
    int channel;
    int stage_waits;
    int lead_type;
    logic [31:0] pattern;
    load_case("stops");
    set_budget(QUEUE_SLOTS + 3);
    lead = 0;
    while (lead < shape_count && empty_fit(lead)) lead++;
    if (lead == shape_count) fail("case stops has no shape with a path");
    program_case(1'b1, lead, lead + 1);
    sink_mode = SINK_READY;
    source_gap_percent = 0;

    // READ BACK
    for (int c = 0; c < 96; c++) apb_check(chan_address(c), {12'd0, chan_table[c]}, $sformatf("CHAN[%0d]", c));

    // EVERY TABLE BIT BOTH WAYS
    for (int c = 0; c < 96; c++) begin
      apb_write(chan_address(c), {12'd0, ~chan_table[c]});
      apb_check(chan_address(c), {12'd0, ~chan_table[c]}, $sformatf("CHAN[%0d] inverted", c));
      apb_write(chan_address(c), {12'd0, chan_table[c]});
    end
    check_status(1'b1, 1'b0, 0);
    apb_check(CTRL, 32'd0, "CTRL after reset");
    apb_check(DROPS, 32'd0, "DROPS after reset");
    apb_check(COMMIT, 32'd0, "COMMIT");
    check_core_waits(8);

    // STAGING
    for (int i = 0; i < 4; i++) begin
      pattern = test_random();
      apb_access(1'b1, STAGE0 + 16'(4 * i), pattern, value, error, waits, abandoned);
      stage_waits = waits;
      apb_access(1'b0, STAGE0 + 16'(4 * i), '0, value, error, waits, abandoned);
      if (error || value != pattern || waits != 1 || stage_waits != 1)
        fail($sformatf("STAGE%0d read %h (error %0d, %0d and %0d wait states), expected %h", i, value, error, stage_waits, waits, pattern));
      stage_held[32*i +: 32] = pattern;
    end

    // UNMAPPED AND READ-ONLY
    foreach (UNMAPPED[i]) check_unmapped(UNMAPPED[i]);
    check_gain_window();
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(DROPS, 32'hFFFF_FFFF, 1'b1);
    check_status(1'b1, 1'b0, 0);
    apb_check(DROPS, 32'd0, "DROPS after a refused write");

    // FIELD WIDTHS AND ADDRESS BITS 1:0
    channel = 5;
    apb_write(chan_address(channel) | 16'h3, 32'hFFFF_FFFF);
    apb_check(chan_address(channel) | 16'h2, 32'h000F_FFFF, "CHAN written with all ones");
    apb_write(chan_address(channel) | 16'h1, {12'hFFF, chan_table[channel]});
    apb_check(chan_address(channel), {12'd0, chan_table[channel]}, "CHAN restored");
    pattern = test_random();
    apb_write(STAGE0 + 16'h9, pattern);
    apb_check(STAGE0 + 16'hB, pattern, "STAGE2 written and read with address bits 1:0 set");
    stage_held[95:64] = pattern;
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_check(CTRL, 32'd0, "CTRL written with ENABLE clear");
    apb_write(CTRL | 16'h1, 32'hFFFF_FFFF);
    apb_check(CTRL, 32'd1, "CTRL written with all ones");
    check_status(1'b0, 1'b1, 0);

    // REFUSED WHILE ENABLED
    // The lead shape reads word 16 of its type at every delay, so the copies fitted below show
    // whether one of these refused COMMITs reached the store.
    lead_type = int'(chan_table[shape_channel(lead)][19:16]);
    write_stage(~templates[32 * lead_type + 16][127:0]);
    commit_word(lead_type, 16, 1'b1);
    set_enable(1'b0);
    check_status(1'b1, 1'b0, 0);

    // QUEUE FULL WITH ENABLE CLEAR
    repeat (QUEUE_SLOTS + 1) begin
      expect_shape(lead);
      queue_shape(lead);
    end
    wait (shapes_in >= QUEUE_SLOTS);
    clk_wait(500);
    if (shapes_in != QUEUE_SLOTS || packet_beats != 0) fail("a seventeenth shape entered a full queue");
    if (tready_low_run < 400) fail("s_axis_tready not held low with a full queue");
    check_status(1'b1, 1'b0, QUEUE_SLOTS);
    if (words_taken != 0) fail("a shape was fitted while ENABLE was clear");

    // CHANNEL WRITE DURING A FIT
    // The running shape keeps the entry it read, and the copies behind it see the new one,
    // which stops them at their first peak. The seventeenth copy enters only once the first
    // has started.
    channel = shape_channel(lead);
    set_enable(1'b1);
    wait (shapes_in >= QUEUE_SLOTS + 1);
    apb_write(chan_address(channel), {12'd0, chan_table[channel][19:16], 16'hFFFF});
    if (words_taken != 0) fail("the first shape finished before its channel entry was rewritten");
    expect_nothing();
    expect_shape(lead);
    repeat (QUEUE_SLOTS) expect_word(empty_word_of(lead));
    wait_results(longint'(QUEUE_SLOTS) * 20000 + 20000);

    // REFUSED BETWEEN SHAPES
    commit_word(lead_type, 16, 1'b1);
    commit_word(15, 31, 1'b1);
    check_status(1'b0, 1'b1, 0);
    apb_write(chan_address(channel), {12'd0, chan_table[channel]});
    expect_shape(lead);
    queue_shape(lead);
    wait_results(40000);
    set_enable(1'b0);
    final_checks(1'b0, 0);
  endtask

  // TEST: CORE RESET
  real core_reset_end_time = 0.0;
  int interrupted_okay = 0;
  int interrupted_refused = 0;
  int following_okay = 0;
  int following_refused = 0;

  task automatic core_reset_pulse(int cycles);
    clk_step();
    rst_n = 1'b0;
    clk_steps(cycles);
    rst_n = 1'b1;
    core_reset_end_time = $realtime;
  endtask

  // The core raises its running flag 64 cycles after its reset ends, which is up to three cycles
  // after rst_n rises. The flag then crosses a pclk synchronizer and the registered APB inputs.
  task automatic wait_core_seen_running();
    while ($realtime < core_reset_end_time + real'(RUNNING_FLAG_DELAY + 3) * clk_period_ns + 4.0 * PCLK_PERIOD_NS)
      pclk_step();
  endtask

  task automatic check_after_core_reset();
    apb_check(CTRL, 32'd0, "CTRL after a core reset");
    check_status(1'b1, 1'b0, 0);
    apb_check(DROPS, 32'd0, "DROPS after a core reset");
  endtask

  // One access to CHAN[channel] with a core reset placed offset clk cycles after its setup phase,
  // then a write in the first pclk cycle after the reset ends.
  task automatic reset_during_access(int width, int offset, bit write, int channel, int follow_channel);
    logic [19:0] old_value;
    logic [19:0] new_value;
    logic [19:0] follow_old;
    logic [19:0] follow_new;
    logic [31:0] read_data;
    logic [31:0] follow_data;
    bit error;
    bit follow_error;
    int waits;
    bit abandoned;

    old_value = chan_table[channel];
    new_value = {old_value[19:16], 16'(test_random())};
    follow_old = chan_table[follow_channel];
    follow_new = {follow_old[19:16], 16'(test_random())};
    set_enable(1'b1);

    fork
      apb_access(write, chan_address(channel), {12'd0, new_value}, read_data, error, waits, abandoned);
      begin
        clk_steps(offset);
        core_reset_pulse(width);
      end
    join
    if (abandoned) fail("an access was abandoned by a core reset");
    apb_access(1'b1, chan_address(follow_channel), {12'd0, follow_new}, follow_data, follow_error, waits, abandoned);
    if (error) interrupted_refused++;
    else interrupted_okay++;
    if (follow_error) following_refused++;
    else following_okay++;

    // a refused write has no effect, and an access once the core is seen running succeeds
    wait_core_seen_running();
    apb_check(chan_address(follow_channel), {12'd0, follow_error ? follow_old : follow_new},
              $sformatf("CHAN[%0d] after a write ending %s in the first pclk cycle after a core reset",
                        follow_channel, response(follow_error)));
    chan_table[follow_channel] = follow_error ? follow_old : follow_new;

    // A write that a reset interrupts may have been executed before the reset came.
    if (write) begin
      apb_read(chan_address(channel), read_data);
      if (!error && read_data != {12'd0, new_value})
        fail($sformatf("CHAN[%0d] reads %h after a write that completed OKAY across a core reset, expected %h", channel, read_data, new_value));
      if (error && read_data != {12'd0, new_value} && read_data != {12'd0, old_value})
        fail($sformatf("CHAN[%0d] reads %h after a refused write, expected %h or %h", channel, read_data, old_value, new_value));
      chan_table[channel] = read_data[19:0];
    end else if (!error && read_data != {12'd0, old_value}) begin
      fail($sformatf("CHAN[%0d] read across a core reset gave %h, expected %h", channel, read_data, old_value));
    end
    check_status(1'b1, 1'b0, 0);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    int calibration_waits;
    int widths [4] = '{1, 2, 5, 12};
    int scenario;
    int offset;
    int checked_shapes;
    load_case("workload");
    set_budget(24);

    // Only the shapes whose words are taken need their templates: two before the mid-traffic
    // reset, and the first six again after it. The rest are discarded by the reset.
    checked_shapes = shape_count < 6 ? shape_count : 6;
    program_case(1'b1, 0, checked_shapes);
    sink_mode = SINK_READY;
    source_gap_percent = 0;

    // length of an undisturbed access
    apb_access(1'b1, chan_address(0), {12'd0, chan_table[0]}, value, error, waits, abandoned);
    calibration_waits = waits;
    if (error) fail("CHAN[0] write refused");
    $display("core_reset: a CHAN write takes %0d wait states", calibration_waits);

    // RESETS AROUND A HANDSHAKE
    // Pulses start every pclk cycle from the setup phase to three cycles after completion, half a
    // cycle later for every second width.
    scenario = 0;
    foreach (widths[w]) begin
      for (int half = w % 2; half <= 2 * (calibration_waits + 3); half += 2) begin
        offset = int'(real'(half) * PCLK_PERIOD_NS / 2.0 / clk_period_ns);
        reset_during_access(widths[w], offset, scenario % 3 != 2, 90 + scenario % 2, 92 + scenario % 2);
        scenario++;
      end
    end
    $display("core_reset: %0d accesses hit by a reset ended %0d OKAY and %0d PSLVERR, the accesses right after ended %0d OKAY and %0d PSLVERR",
             scenario, interrupted_okay, interrupted_refused, following_okay, following_refused);
    check_after_core_reset();
    for (int c = 0; c < 96; c++) begin
      if (chan_table[c] != channels[c][19:0]) begin
        chan_table[c] = channels[c][19:0];
        apb_write(chan_address(c), {12'd0, chan_table[c]});
      end
    end

    // ACCESSES STARTED IN RESET
    clk_step();
    rst_n = 1'b0;
    repeat (6) pclk_step();
    apb_write(chan_address(7), {12'd0, chan_table[7] ^ 20'h0_5A5A}, 1'b1);
    apb_read(STATUS, value, 1'b1);
    apb_write(CTRL, 32'd1, 1'b1);
    rst_n = 1'b1;
    core_reset_end_time = $realtime;
    wait_core_seen_running();
    apb_check(chan_address(7), {12'd0, chan_table[7]}, "CHAN[7] after a write refused in reset");
    check_after_core_reset();

    // RESET IN MID-TRAFFIC
    // A short packet goes first so that DROPS is not zero when the reset comes.
    set_enable(1'b1);
    beats[beat_count] = beats[2] | (57'd1 << 55);
    start_source(0, 2);
    wait_source_done();
    start_source(beat_count, beat_count + 1);
    wait_source_done();
    beats[beat_count] = {1'b1, 56'd0};
    clk_wait(20);
    apb_check(DROPS, 32'd1, "DROPS after a short packet");
    sink_mode = SINK_RANDOM;
    source_gap_percent = 50;
    expect_shapes(0, shape_count);
    start_source(0, beat_count);
    wait (words_taken >= 5 && shapes_in >= 10);
    sink_mode = SINK_STALL;
    apb_read(STATUS, value);
    if (value[8:4] == 5'd0) fail("no shape queued before the mid-traffic core reset");
    wait (packet_beats >= 5 && packet_beats <= 25 && m_axis_tvalid);
    $display("core_reset: reset after %0d beats with %0d words taken and %0d shapes queued", beats_in, words_taken, value[8:4]);
    source_abort = 1'b1;
    core_reset_pulse(5);
    clk_wait(10);
    wait_source_done();
    expect_nothing();
    sink_mode = SINK_READY;
    clk_wait(300);
    wait_core_seen_running();
    check_after_core_reset();
    set_enable(1'b1);
    clk_wait(300);
    check_status(1'b0, 1'b1, 0);

    // the kept channel table and templates must give the same results
    sink_mode = SINK_RANDOM;
    source_gap_percent = -1;
    expect_shapes(0, checked_shapes);
    start_source(0, shape_end_beat(checked_shapes - 1));
    wait_source_done();
    wait_results(longint'(checked_shapes) * 40000);
    final_checks(1'b1, 0);
  endtask

  // TEST: APB RESET
  int apb_abandoned = 0;

  task automatic presetn_pulse(int cycles);
    @(posedge pclk);
    #(PRESETN_DRIVE_NS);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(PRESETN_DRIVE_NS);
    presetn = 1'b1;
    stage_held = '0;
  endtask

  // One access with presetn asserted offset pclk cycles after its setup phase, then an access in
  // the next pclk cycle and the checks that only the APB side was reset.
  task automatic reset_during_apb(int width, int offset, int kind, int channel);
    logic [31:0] read_data;
    bit error;
    int waits;
    bit abandoned;
    write_stage({test_random(), test_random(), test_random(), test_random() | 32'h1});
    fork
      case (kind)
        0: apb_access(1'b0, chan_address(channel), '0, read_data, error, waits, abandoned);
        1: apb_access(1'b1, chan_address(channel), {12'd0, chan_table[channel]}, read_data, error, waits, abandoned);
        2: apb_access(1'b1, CTRL, 32'd1, read_data, error, waits, abandoned);
        default: apb_access(1'b0, STATUS, '0, read_data, error, waits, abandoned);
      endcase
      begin
        repeat (offset) pclk_step();
        presetn_pulse(width);
      end
    join
    if (abandoned) apb_abandoned++;
    if (!abandoned && error) fail($sformatf("access of kind %0d before an APB reset ended with PSLVERR", kind));
    if (!abandoned && kind == 0 && read_data != {12'd0, chan_table[channel]})
      fail($sformatf("CHAN[%0d] read %h before an APB reset", channel, read_data));

    pclk_step();
    apb_check(chan_address(channel), {12'd0, chan_table[channel]}, "CHAN read in the first cycle after an APB reset");
    for (int i = 0; i < 4; i++) apb_check(STAGE0 + 16'(4 * i), 32'd0, $sformatf("STAGE%0d after an APB reset", i));
    apb_check(CTRL, 32'd1, "CTRL after an APB reset");
  endtask

  // presetn falls just after the edge that samples a staging read's setup phase. The
  // synchronizer holds the slave out of reset for two more edges, so the read must still
  // complete at the next edge with its data.
  task automatic reset_after_setup();
    logic [31:0] pattern;
    pattern = test_random() | 32'h1;
    apb_write(STAGE0, pattern);

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = STAGE0;
    @(posedge pclk);
    #(PRESETN_DRIVE_NS);
    presetn = 1'b0;
    #(PCLK_DRIVE_NS - PRESETN_DRIVE_NS);
    apb_penable = 1'b1;
    repeat (2) @(negedge pclk);
    if (!apb_pready || apb_pslverr || apb_prdata != pattern)
      fail($sformatf("STAGE0 read completing one edge after presetn fell gave ready %0d, error %0d, data %h, expected %h",
                     apb_pready, apb_pslverr, apb_prdata, pattern));
    pclk_step();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;

    repeat (3) @(posedge pclk);
    #(PRESETN_DRIVE_NS);
    presetn = 1'b1;
    stage_held = '0;
    pclk_step();
    apb_check(STAGE0, 32'd0, "STAGE0 after an APB reset");
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    int calibration_waits;
    int widths [3] = '{1, 2, 5};
    int scenario;
    int traffic_shapes;
    load_case("workload");
    set_budget(16);
    traffic_shapes = shape_count < 4 ? shape_count : 4;
    program_case(1'b1, 0, traffic_shapes);
    sink_mode = SINK_RANDOM;
    source_gap_percent = -1;
    set_enable(1'b1);
    apb_access(1'b0, chan_address(0), '0, value, error, waits, abandoned);
    calibration_waits = waits;
    expect_shapes(0, traffic_shapes);
    start_source(0, shape_end_beat(traffic_shapes - 1));

    scenario = 0;
    foreach (widths[w]) begin
      for (int offset = 0; offset <= calibration_waits + 3; offset++) begin
        reset_during_apb(widths[w], offset, scenario % 4, 20 + scenario % 50);
        scenario++;
      end
    end
    reset_after_setup();
    $display("apb_reset: %0d APB resets, %0d of them abandoned an access", scenario, apb_abandoned);
    if (words_pending == 0) fail("the traffic ended before the APB resets did");

    // long APB reset while the engine runs
    presetn_pulse(40);
    pclk_step();
    apb_read(STATUS, value);
    if (value[1:0] != 2'b10) fail($sformatf("STATUS %h after a long APB reset, expected ENABLE set and IDLE clear", value));
    wait_source_done();
    wait_results(longint'(traffic_shapes) * 40000);
    final_checks(1'b1, 0);
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_fails=%d", max_fails)) max_fails = 5;
    seed_generators(seed);
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, clk_period_ns);
    initial_reset();

    if (test_name == "workload") test_workload();
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "malformed") test_malformed();
    else if (test_name == "stops") test_stops(1'b0);
    else if (test_name == "stops_random") test_stops(1'b1);
    else if (test_name == "phases") test_phases();
    else if (test_name == "edges") test_edges();
    else if (test_name == "template_write") test_template_write();
    else if (test_name == "core_reset") test_core_reset();
    else if (test_name == "apb_reset") test_apb_reset();
    else if (test_name == "buffer_fill") test_buffer_fill();
    else if (test_name == "registers") test_registers();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
