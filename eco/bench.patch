--- a/tb/acacia_mpr_tb.sv
+++ b/tb/acacia_mpr_tb.sv
@@ -43,8 +43,8 @@
     return CHAN_BASE + 16'(4 * channel);
   endfunction
 
-  function automatic logic [31:0] status_word(bit idle, bit enable, int queued);
-    return {23'd0, queued[4:0], 2'd0, enable, idle};
+  function automatic logic [31:0] status_word(bit idle, bit enable, int queued, bit paused = 1'b0);
+    return {23'd0, queued[4:0], 1'b0, paused, enable, idle};
   endfunction
 
   // CLOCKS AND RESETS
@@ -157,6 +157,7 @@
 
   // RUN STATE
   string test_name = "";
+  bit verbose = 1'b0;
   int seed = 1;
   int fail_count = 0;
   int max_fails = 5;
@@ -543,6 +544,74 @@
     endcase
   endfunction
 
+  // PAUSE TRACKING
+  // The core executes a CTRL write in some clk cycle between its setup phase and its completion,
+  // so the bench keeps both what is certain and what may already hold.
+  localparam logic [31:0] ENABLE_BIT = 32'h1;
+  localparam logic [31:0] PAUSE_BIT = 32'h2;
+  bit pause_done = 1'b0;           // PAUSE as left by the last CTRL write that completed
+  bit pause_open = 1'b0;           // a CTRL write from its setup phase to its end
+  bit pause_open_value = 1'b0;
+  bit pause_lost = 1'b0;           // an abandoned CTRL write, unknown until CTRL is read
+  bit pause_sure = 1'b0;
+  bit pause_maybe = 1'b0;
+  bit paused_read = 1'b0;          // STATUS showed PAUSED and PAUSE has not been cleared since
+  real pause_hold_until = 0.0;     // a clearing write is executed only after this time
+  real ctrl_setup_time = 0.0;      // pclk edge that samples the setup phase of the last CTRL write
+  real ctrl_done_time = 0.0;
+  real status_setup_time = 0.0;    // the same for the last STATUS read
+  real status_done_time = 0.0;
+
+  always @(negedge pclk) begin
+    if (!presetn) begin
+      if (pause_open) pause_lost = 1'b1;
+      if (pause_open && !pause_open_value) paused_read = 1'b0;
+      pause_open = 1'b0;
+    end else if (apb_psel && apb_paddr[15:2] == 14'd1 && !apb_penable && !apb_pwrite) begin
+      status_setup_time = $realtime + PCLK_PERIOD_NS / 2.0;
+    end else if (apb_psel && apb_paddr[15:2] == 14'd0 && !apb_penable && apb_pwrite) begin
+      pause_open = 1'b1;
+      pause_open_value = apb_pwdata[1];
+      ctrl_setup_time = $realtime + PCLK_PERIOD_NS / 2.0;
+      pause_hold_until = ctrl_setup_time + 2.0 * PCLK_PERIOD_NS - clk_period_ns;
+    end else if (apb_psel && apb_penable && apb_pready) begin
+      if (apb_paddr[15:2] == 14'd0 && apb_pwrite) begin
+        if (!apb_pslverr) begin
+          pause_done = pause_open_value;
+          pause_lost = 1'b0;
+        end
+        pause_open = 1'b0;
+        ctrl_done_time = $realtime;
+      end
+      if (apb_paddr[15:2] == 14'd0 && !apb_pwrite && !apb_pslverr && pause_lost) begin
+        pause_done = apb_prdata[1];
+        pause_lost = 1'b0;
+      end
+      if (apb_paddr[15:2] == 14'd1 && !apb_pwrite) status_done_time = $realtime;
+      if (apb_paddr[15:2] == 14'd1 && !apb_pwrite && !apb_pslverr && apb_prdata[2]) begin
+        if (!pause_maybe) fail("STATUS shows PAUSED while PAUSE is clear");
+        paused_read = 1'b1;
+      end
+    end
+  end
+
+  // INTAKE TRACE
+  // One entry a clk cycle while a test records: tready, tvalid, tlast, a beat taken, and whether
+  // it opens a packet.
+  typedef struct packed {
+    bit ready;
+    bit valid;
+    bit last;
+    bit taken;
+    bit first;
+    logic [6:0] channel;
+  } intake_t;
+  intake_t intake_trace [$];
+  bit trace_on = 1'b0;
+  longint trace_start = 0;
+  real trace_start_time = 0.0;
+  int trace_packet_beats = 0;      // beats of the packet in progress when the trace starts
+
   // CORE DOMAIN
   // One process does the clk-side work at each falling edge. The outputs have settled by then,
   // and the inputs it drives are the ones that the next rising edge samples.
@@ -559,6 +628,39 @@
   int first_channel = 0;
   int tready_low_cycles = 0;
   int tready_low_run = 0;
+  int drops_in = 0;
+  bit tready_before = 1'b0;
+
+  // A core reset clears PAUSE, and a write in flight across it is refused or overwritten. The core
+  // executes a write more than two pclk periods after the edge that samples its setup phase, so
+  // PAUSE holds until then.
+  function automatic void check_pause_rules();
+    bit clearing;
+    if (!rst_n) begin
+      pause_done = 1'b0;
+      pause_lost = 1'b0;
+      pause_open_value = 1'b0;
+      paused_read = 1'b0;
+    end
+    clearing = pause_open && !pause_open_value && $realtime > pause_hold_until;
+    if (clearing) paused_read = 1'b0;
+    pause_sure = rst_n && pause_done && !pause_lost && !clearing;
+    pause_maybe = pause_done || pause_lost || (pause_open && pause_open_value);
+    if (rst_n && !core_reset_near) begin
+      if (pause_sure && packet_beats == 0 && s_axis_tready) fail("s_axis_tready high between packets while PAUSE was set");
+      if (pause_sure && tready_before && s_axis_tready) fail("s_axis_tready high in consecutive cycles while PAUSE was set");
+      if (paused_read && s_axis_tready) fail("s_axis_tready high after STATUS showed PAUSED and before PAUSE was cleared");
+    end
+    tready_before = s_axis_tready;
+    if (trace_on) begin
+      if (intake_trace.size() == 0) begin
+        trace_start = clk_cycles;
+        trace_start_time = $realtime;
+        trace_packet_beats = packet_beats;
+      end
+      intake_trace.push_back('{s_axis_tready, s_axis_tvalid, s_axis_tlast, source_accepted, source_accepted && packet_beats == 0, s_axis_tuser});
+    end
+  endfunction
 
   always @(negedge clk) begin
     clk_cycles++;
@@ -599,10 +701,12 @@
     // shape input
     drive_source();
     source_accepted = s_axis_tvalid && s_axis_tready;
+    check_pause_rules();
     if (!rst_n) begin
       packet_beats = 0;
       shapes_in = 0;
       shapes_out = 0;
+      drops_in = 0;
     end else if (source_accepted) begin
       if (beats_in == 0) first_beat_time = $realtime;
       beats_in++;
@@ -610,18 +714,22 @@
       packet_beats++;
       if (s_axis_tlast) begin
         if (packet_beats == 32 && first_channel < 96) shapes_in++;
+        else drops_in++;
         packet_beats = 0;
       end
     end
 
-    // s_axis_tready may stay low only for a residual load while the queue cannot be full
+    // s_axis_tready may stay low only for a residual load while the queue cannot be full, or
+    // between packets while PAUSE may be set. Inside a paused packet a load can follow a low cycle
+    // of the half rate, so one more cycle is allowed.
     if (core_reset_seen) begin
       if (s_axis_tready || core_reset_near) tready_low_run = 0;
       else tready_low_run++;
-      if (core_reset_near || shapes_in - shapes_out >= QUEUE_SLOTS || s_axis_tready) tready_low_cycles = 0;
+      if (core_reset_near || shapes_in - shapes_out >= QUEUE_SLOTS || s_axis_tready || (pause_maybe && packet_beats == 0))
+        tready_low_cycles = 0;
       else begin
         tready_low_cycles++;
-        if (tready_low_cycles == LOAD_STALL_LIMIT + 1)
+        if (tready_low_cycles == LOAD_STALL_LIMIT + 1 + int'(pause_maybe))
           fail($sformatf("s_axis_tready low for more than %0d cycles with at most %0d shapes outstanding", LOAD_STALL_LIMIT, shapes_in - shapes_out));
       end
     end
@@ -754,8 +862,8 @@
     if (read_data != expected) fail($sformatf("%s reads %h, expected %h", what, read_data, expected));
   endtask
 
-  task automatic check_status(bit idle, bit enable, int queued);
-    apb_check(STATUS, status_word(idle, enable, queued), "STATUS");
+  task automatic check_status(bit idle, bit enable, int queued, bit paused = 1'b0);
+    apb_check(STATUS, status_word(idle, enable, queued, paused), "STATUS");
   endtask
 
   task automatic set_enable(bit enable);
@@ -1208,10 +1316,10 @@
     apb_check(STAGE0 + 16'hB, pattern, "STAGE2 written and read with address bits 1:0 set");
     stage_held[95:64] = pattern;
     apb_write(CTRL, 32'hFFFF_FFFE);
-    apb_check(CTRL, 32'd0, "CTRL written with ENABLE clear");
+    apb_check(CTRL, 32'h2, "CTRL written with ENABLE clear");
     apb_write(CTRL | 16'h1, 32'hFFFF_FFFF);
-    apb_check(CTRL, 32'd1, "CTRL written with all ones");
-    check_status(1'b0, 1'b1, 0);
+    apb_check(CTRL, 32'h3, "CTRL written with all ones");
+    check_status(1'b0, 1'b1, 0, 1'b1);
 
     // REFUSED WHILE ENABLED
     // The lead shape reads word 16 of its type at every delay, so the copies fitted below show
@@ -1567,28 +1675,838 @@
     final_checks(1'b1, 0);
   endtask
 
+  // PAUSE MODEL
+  // While PAUSE holds and a packet is in progress, tready is high only in a cycle that follows a
+  // low one, because the registered tready learns of a beat a cycle after taking it. Between
+  // packets it is low. With PAUSE clear and free queue slots tready is high. A trace may allow a
+  // number of residual loads, one for each shape queued before or during it, each a run of 2 to 16
+  // low cycles wherever tready would be high. A single low cycle is never taken for a load, since
+  // it would hide a PAUSE cycle inside a packet (the loads seen are 16 cycles long).
+  int matched_set = 0;
+  int matched_clear = 0;
+  int pause_delay_min = 1_000_000;
+  int pause_delay_max = -1;
+  int resume_delay_min = 1_000_000;
+  int resume_delay_max = -1;
+
+  function automatic int trace_index(real time_ns);
+    int index;
+    index = int'($ceil((time_ns - trace_start_time) / clk_period_ns - 0.001));
+    return index < 0 ? 0 : index;
+  endfunction
+
+  int trace_queued = 0;            // shapes queued at the start that may still be loaded
+  int trace_loads = 0;             // residual loads allowed, one for each shape queued before or during the trace
+  int load_starts [$];             // trace cycles of the residual loads found by the last match
+  int load_ends [$];
+
+  // The core executes a write more than two pclk periods after the edge that samples its setup
+  // phase, and 26 to 27 ns before apb_pready rises in RTL simulation. apb_pready rises half a pclk
+  // period before the bench's completion time, and the cycle is timed by the clk edge that ends
+  // it, with a quarter of a clk period of margin on the early side and 50 ps on the late side.
+  localparam real EXECUTE_TO_READY_MIN_NS = 26.0;
+  localparam real EXECUTE_TO_READY_MAX_NS = 27.0;
+
+  function automatic int execute_first(real setup_time, real done_time);
+    int first;
+    int early;
+    first = trace_index(setup_time + 2.0 * PCLK_PERIOD_NS - clk_period_ns / 2.0);
+    early = trace_index(done_time - PCLK_PERIOD_NS / 2.0 - EXECUTE_TO_READY_MAX_NS - clk_period_ns * 0.75);
+    return early > first ? early : first;
+  endfunction
+
+  function automatic int execute_last(real done_time);
+    return int'($floor((done_time - PCLK_PERIOD_NS / 2.0 - EXECUTE_TO_READY_MIN_NS + 0.05 - clk_period_ns / 2.0 - trace_start_time) / clk_period_ns));
+  endfunction
+
+  function automatic int trace_mismatch(int set_index, int clear_index);
+    bit ready_before;
+    bit expected;
+    int packet;
+    int loads;
+    int load_run;
+    int shapes_done;
+    int channel;
+    ready_before = set_index >= 0 || intake_trace.size() == 0 || !intake_trace[0].ready;
+    packet = trace_packet_beats;
+    loads = 0;
+    load_run = 0;
+    shapes_done = 0;
+    channel = 0;
+    load_starts.delete();
+    load_ends.delete();
+    foreach (intake_trace[i]) begin
+      if (i > set_index && i <= clear_index) expected = packet > 0 && !ready_before;
+      else expected = 1'b1;
+      if (load_run > 0 && !intake_trace[i].ready && load_run < LOAD_STALL_LIMIT) begin
+        load_run++;
+        load_ends[loads - 1] = i;
+        expected = 1'b0;
+      end else if (expected && !intake_trace[i].ready && loads < trace_loads && loads < trace_queued + shapes_done) begin
+        loads++;
+        load_run = 1;
+        load_starts.push_back(i);
+        load_ends.push_back(i);
+        expected = 1'b0;
+      end else begin
+        if (load_run == 1) return i - 1;
+        load_run = 0;
+      end
+      if (intake_trace[i].ready != expected) return i;
+      ready_before = intake_trace[i].ready;
+      if (intake_trace[i].taken) begin
+        if (intake_trace[i].first) channel = intake_trace[i].channel;
+        if (intake_trace[i].last && packet == 31 && channel < 96) shapes_done++;
+        packet = intake_trace[i].last ? 0 : packet + 1;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic void show_trace(int from, int to);
+    string ready_line;
+    string valid_line;
+    string taken_line;
+    ready_line = "";
+    valid_line = "";
+    taken_line = "";
+    if (from < 0) from = 0;
+    if (to >= intake_trace.size()) to = intake_trace.size() - 1;
+    for (int i = from; i <= to; i++) begin
+      ready_line = {ready_line, intake_trace[i].ready ? "1" : "0"};
+      valid_line = {valid_line, intake_trace[i].valid ? "1" : "0"};
+      taken_line = {taken_line, !intake_trace[i].taken ? "." : intake_trace[i].last ? "L" : intake_trace[i].first ? "F" : "b"};
+    end
+    $display("  clk cycles %0d to %0d (%0.3f ns on)", trace_start + from, trace_start + to, trace_start_time + real'(from) * clk_period_ns);
+    $display("  tready %s", ready_line);
+    $display("  tvalid %s", valid_line);
+    $display("  beat   %s", taken_line);
+  endfunction
+
+  // Finds the cycles that executed a PAUSE write and the write clearing it (a negative clear_setup
+  // for none). Each lies between the pclk edge that samples its setup phase and its completion.
+  function automatic bit match_trace(real set_setup, real set_done, real clear_setup, real clear_done, string what);
+    int set_first;
+    int set_last;
+    int clear_first;
+    int clear_last;
+    int mismatch;
+    int furthest;
+    set_first = set_setup < 0.0 ? -1 : execute_first(set_setup, set_done);
+    set_last = set_setup < 0.0 ? -1 : execute_last(set_done);
+    if (clear_setup < 0.0) begin
+      clear_first = intake_trace.size();
+      clear_last = intake_trace.size();
+    end else begin
+      clear_first = execute_first(clear_setup, clear_done);
+      clear_last = execute_last(clear_done);
+    end
+    furthest = -1;
+    for (int set = set_first; set <= set_last; set++) begin
+      for (int clear = clear_first > set ? clear_first : set + 1; clear <= clear_last; clear++) begin
+        mismatch = trace_mismatch(set, clear);
+        if (mismatch < 0) begin
+          matched_set = set;
+          matched_clear = clear;
+          if (verbose && set_setup >= 0.0) begin
+            $display("W %0.3f ns after setup, %0.3f ns before pready", trace_start_time + real'(set) * clk_period_ns + clk_period_ns / 2.0 - set_setup,
+                     set_done - PCLK_PERIOD_NS / 2.0 - (trace_start_time + real'(set) * clk_period_ns + clk_period_ns / 2.0));
+            if (clear_setup >= 0.0)
+              $display("W %0.3f ns after setup, %0.3f ns before pready", trace_start_time + real'(clear) * clk_period_ns + clk_period_ns / 2.0 - clear_setup,
+                       clear_done - PCLK_PERIOD_NS / 2.0 - (trace_start_time + real'(clear) * clk_period_ns + clk_period_ns / 2.0));
+          end
+          if (set_setup < 0.0) return 1'b1;
+          if (set - trace_index(set_setup) < pause_delay_min) pause_delay_min = set - trace_index(set_setup);
+          if (set - trace_index(set_setup) > pause_delay_max) pause_delay_max = set - trace_index(set_setup);
+          if (clear_setup >= 0.0 && clear - trace_index(clear_setup) < resume_delay_min) resume_delay_min = clear - trace_index(clear_setup);
+          if (clear_setup >= 0.0 && clear - trace_index(clear_setup) > resume_delay_max) resume_delay_max = clear - trace_index(clear_setup);
+          return 1'b1;
+        end
+        if (mismatch > furthest) furthest = mismatch;
+      end
+    end
+    fail($sformatf("%s: s_axis_tready fits no cycle of the PAUSE write (cycles %0d to %0d) and of the clearing write, first difference at best in clk cycle %0d",
+                   what, trace_start + set_first, trace_start + set_last, trace_start + furthest));
+    show_trace(furthest - 40, furthest + 8);
+    return 1'b0;
+  endfunction
+
+  // MEETING CASES
+  // The cycle that executed a PAUSE write is classed by the beat it took.
+  int meet_between = 0;     // no packet in progress and no beat
+  int meet_first = 0;       // the first beat of a packet
+  int meet_inside = 0;      // a beat of the first 31 that is not the first
+  int meet_beyond = 0;      // beat 32 or later of a packet that goes on
+  int meet_last = 0;        // a beat with tlast
+  int meet_beats = 0;       // beats of the packet in progress after that cycle
+  int meet_index = 0;       // beats of the trial taken up to and including that cycle
+
+  function automatic void class_meeting(int set_index);
+    int packet;
+    packet = trace_packet_beats;
+    meet_index = 0;
+    for (int i = 0; i <= set_index; i++) if (intake_trace[i].taken) meet_index++;
+    for (int i = 0; i < set_index; i++) if (intake_trace[i].taken) packet = intake_trace[i].last ? 0 : packet + 1;
+    if (!intake_trace[set_index].taken) begin
+      if (packet == 0) meet_between++;
+      meet_beats = packet;
+    end else if (intake_trace[set_index].last) begin
+      meet_last++;
+      meet_beats = 0;
+    end else begin
+      if (packet == 0) meet_first++;
+      else if (packet >= 31) meet_beyond++;
+      else meet_inside++;
+      meet_beats = packet + 1;
+    end
+  endfunction
+
+  // SCRATCH PACKETS
+  // Packets for the PAUSE tests are copied from the case's shapes behind its own beats, so that
+  // every trial's packets follow each other in one range.
+  int scratch_next = 0;
+
+  function automatic int make_packet(int shape, int length, int channel);
+    int first;
+    int from;
+    first = scratch_next;
+    from = packet_first_beat[shape_packet[shape]];
+    if (scratch_next + length > MAX_BEATS) begin
+      fail("the beat memory has no room for another packet");
+      return first;
+    end
+    for (int i = 0; i < length; i++) begin
+      beats[scratch_next] = {1'b0, i == length - 1, i == 0 ? 7'(channel) : beats[from + i % 32][54:48], beats[from + i % 32][47:0]};
+      scratch_next++;
+    end
+    return first;
+  endfunction
+
+  function automatic int copy_shape(int shape);
+    expect_word(empty_word_of(shape));
+    return make_packet(shape, 32, shape_channel(shape));
+  endfunction
+
+  // Every channel of the case is given the highest threshold, so each shape ends at its first peak.
+  task automatic program_empty_fits();
+    int channel;
+    program_case();
+    for (int shape = 0; shape < shape_count; shape++) begin
+      channel = shape_channel(shape);
+      if (chan_table[channel][15:0] != 16'hFFFF) begin
+        chan_table[channel] = {chan_table[channel][19:16], 16'hFFFF};
+        apb_write(chan_address(channel), {12'd0, chan_table[channel]});
+      end
+    end
+  endtask
+
+  // PAUSE TRIALS
+  // The write's drive point follows the start of the source by lead clk cycles (comes before it
+  // for a negative lead), and the beats [first_beat, end_beat) are sent with tvalid held high.
+  // PAUSE is cleared hold cycles after the write completes, or by the next write for a negative
+  // hold. With queued zero or more, STATUS is read before the clear and must show PAUSED with that
+  // many shapes. Each timed write follows four idle pclk cycles, so that its delay does not depend
+  // on the access before it.
+  localparam int PAUSE_BETWEEN_WRITES = 92;   // cycles from one CTRL write to the next in a row
+  real write_to_execute = 30.0;    // clk cycles from the drive point to the executing cycle
+  int queued_before_trial = 0;     // shapes queued ahead of a trial that may be loaded during it
+  real trial_set_setup = 0.0;
+  real trial_set_done = 0.0;
+  real trial_clear_setup = 0.0;
+  real trial_clear_done = 0.0;
+
+  task automatic start_trace(int loads, int queued = 0);
+    intake_trace.delete();
+    trace_loads = loads;
+    trace_queued = queued;
+    trace_on = 1'b1;
+  endtask
+
+  task automatic timed_write(logic [31:0] value, int first_beat, int end_beat, int lead);
+    real source_time;
+    int periods;
+    repeat (4) pclk_step();
+    periods = lead <= 0 ? 1 : 1 + int'($ceil(real'(lead) * clk_period_ns / PCLK_PERIOD_NS));
+    source_time = $realtime + real'(periods) * PCLK_PERIOD_NS - real'(lead) * clk_period_ns;
+    fork
+      begin
+        repeat (periods) pclk_step();
+        apb_write(CTRL, value);
+      end
+      if (end_beat > first_beat) begin
+        #(source_time - $realtime);
+        start_source(first_beat, end_beat);
+      end
+    join
+  endtask
+
+  task automatic pause_trial(int first_beat, int end_beat, int lead, int hold, int queued, logic [31:0] set_value,
+                             logic [31:0] clear_value, int loads, string what);
+    wait_source_done();
+    start_trace(loads, queued_before_trial);
+    timed_write(set_value, first_beat, end_beat, lead);
+    trial_set_setup = ctrl_setup_time;
+    trial_set_done = ctrl_done_time;
+    if (hold >= 0) begin
+      clk_wait(hold);
+      if (queued >= 0) check_status(!set_value[0], set_value[0], queued, 1'b1);
+      repeat (4) pclk_step();
+    end
+    apb_write(CTRL, clear_value);
+    trial_clear_setup = ctrl_setup_time;
+    trial_clear_done = ctrl_done_time;
+    wait_source_done();
+    clk_wait(8);
+    trace_on = 1'b0;
+    if (match_trace(trial_set_setup, trial_set_done, trial_clear_setup, trial_clear_done, what)) begin
+      class_meeting(matched_set);
+      if (verbose) $display("%s: executed on beat %0d, PAUSE for %0d cycles", what, meet_beats, matched_clear - matched_set);
+    end
+  endtask
+
+  // A lone write whose executing cycle falls near the given clk cycle
+  task automatic write_near(logic [31:0] value, longint target);
+    int periods;
+    pclk_step();
+    periods = int'((real'(target) * clk_period_ns - $realtime - write_to_execute * clk_period_ns) / PCLK_PERIOD_NS);
+    if (periods < 4) periods = 4;
+    repeat (periods) pclk_step();
+    apb_write(CTRL, value);
+  endtask
+
+  // lead that places the executing cycle on the given beat of the first packet (1 for its first)
+  function automatic int lead_for_beat(int beat);
+    return beat - 1 - int'(write_to_execute);
+  endfunction
+
+  task automatic check_drops(string what);
+    clk_wait(20);
+    apb_check(DROPS, 32'(drops_in), $sformatf("DROPS after %s", what));
+  endtask
+
+  // TEST: PAUSE INTAKE
+  task automatic test_pause_intake();
+    int targets [7] = '{0, 1, 2, 31, 32, 33, 34};
+    int correction;
+    int tight;
+    int beat;
+    int last;
+    int read_first;
+    int read_last;
+    logic [31:0] value;
+    int first;
+    int stalled;
+    int copies;
+    load_case("malformed");
+    set_budget(40);
+    program_empty_fits();
+    sink_mode = SINK_READY;
+    source_gap_percent = 0;
+    scratch_next = beat_count + 1;
+
+    // BETWEEN PACKETS
+    start_trace(0);
+    timed_write(PAUSE_BIT, 0, 0, 0);
+    trial_set_setup = ctrl_setup_time;
+    trial_set_done = ctrl_done_time;
+    apb_check(CTRL, PAUSE_BIT, "CTRL with PAUSE set");
+    check_status(1'b1, 1'b0, 0, 1'b1);
+    first = copy_shape(0);
+    start_source(first, first + 32);
+    clk_wait(300);
+    if (beats_in != 0) fail("a beat was accepted while paused between packets");
+    timed_write(32'd0, 0, 0, 0);
+    wait_source_done();
+    clk_wait(8);
+    trace_on = 1'b0;
+    if (match_trace(trial_set_setup, trial_set_done, ctrl_setup_time, ctrl_done_time, "PAUSE between packets")) begin
+      write_to_execute = (trace_start_time + real'(matched_set) * clk_period_ns - trial_set_setup) / clk_period_ns
+                         + (PCLK_PERIOD_NS - PCLK_DRIVE_NS) / clk_period_ns;
+      $display("pause_intake: a lone CTRL write is executed %0.1f clk cycles after its drive point", write_to_execute);
+    end
+    check_status(1'b1, 1'b0, 1);
+
+    // DURING A PACKET, BACK TO BACK
+    first = copy_shape(1);
+    void'(copy_shape(2));
+    pause_trial(first, first + 64, lead_for_beat(16), 100, 2, PAUSE_BIT, 32'd0, 0, "PAUSE during a packet followed by another");
+    if (meet_beats < 2 || meet_beats > 30) fail($sformatf("the PAUSE write met beat %0d, not the middle of the packet", meet_beats));
+    check_status(1'b1, 1'b0, 3);
+
+    // SHORT AND OVER-LONG PACKETS
+    first = make_packet(3, 20, shape_channel(3));
+    void'(copy_shape(3));
+    pause_trial(first, first + 52, lead_for_beat(10), 100, 3, PAUSE_BIT, 32'd0, 0, "PAUSE during a 20-beat packet");
+    first = make_packet(4, 40, shape_channel(4));
+    void'(copy_shape(4));
+    pause_trial(first, first + 72, lead_for_beat(28), 100, 4, PAUSE_BIT, 32'd0, 0, "PAUSE during a 40-beat packet");
+    // The executing cycle moves by a cycle with the phase of pclk, so a try that misses the beat by
+    // one is repeated as it is.
+    for (int beat = 30; beat <= 35; beat++) begin
+      correction = 0;
+      first = make_packet(5, 33, shape_channel(5));
+      void'(make_packet(6, 1, shape_channel(6)));
+      void'(make_packet(7, 12, 100));
+      for (int attempt = 0; attempt < 8; attempt++) begin
+        pause_trial(first, first + 46, lead_for_beat(beat) + correction, 100, -1, PAUSE_BIT, 32'd0, 0,
+                    $sformatf("PAUSE on beat %0d of 33-beat, 1-beat and 12-beat packets", beat));
+        if (meet_index == beat) break;
+        if (meet_index > beat + 1 || meet_index < beat - 1) correction += beat - meet_index;
+        if (attempt == 7) fail($sformatf("no PAUSE write was executed on beat %0d of the 33-beat packet", beat));
+      end
+    end
+    check_drops("short and over-long packets");
+    check_status(1'b1, 1'b0, 5);
+
+    // PAUSED CLEAR UNTIL THE LAST BEAT
+    first = make_packet(6, 300, 98);
+    start_trace(0);
+    timed_write(PAUSE_BIT, first, first + 300, 20);
+    trial_set_setup = ctrl_setup_time;
+    trial_set_done = ctrl_done_time;
+    check_status(1'b1, 1'b0, 5, 1'b0);
+    if (!source_active) fail("the 300-beat packet ended before STATUS was read");
+    wait_source_done();
+    check_status(1'b1, 1'b0, 5, 1'b1);
+    timed_write(32'd0, 0, 0, 0);
+    clk_wait(8);
+    trace_on = 1'b0;
+    void'(match_trace(trial_set_setup, trial_set_done, ctrl_setup_time, ctrl_done_time, "PAUSE during a 300-beat packet"));
+    check_drops("a 300-beat packet");
+
+    // FIRST AND LAST BEATS
+    foreach (targets[t]) begin
+      correction = 0;
+      first = make_packet(8, 32, 96);
+      void'(make_packet(9, 32, 127));
+      for (int attempt = 0; attempt < 8; attempt++) begin
+        pause_trial(first, first + 64, lead_for_beat(targets[t]) + correction, 100, -1, PAUSE_BIT, 32'd0, 0,
+                    $sformatf("PAUSE on beat %0d of two 32-beat packets", targets[t]));
+        if (meet_index == targets[t]) break;
+        if (meet_index > targets[t] + 1 || meet_index < targets[t] - 1) correction += targets[t] - meet_index;
+        if (attempt == 7) fail($sformatf("no PAUSE write was executed on beat %0d of two 32-beat packets", targets[t]));
+      end
+    end
+    $display("pause_intake: executing cycles met %0d gaps, %0d first beats, %0d inner beats, %0d beats past 31, %0d last beats",
+             meet_between, meet_first, meet_inside, meet_beyond, meet_last);
+    if (meet_between == 0) fail("no PAUSE write was executed between packets");
+    if (meet_first == 0) fail("no PAUSE write was executed in the cycle of a first beat");
+    if (meet_inside == 0) fail("no PAUSE write was executed inside a packet");
+    if (meet_beyond == 0) fail("no PAUSE write was executed past beat 31 of an over-long packet");
+    if (meet_last == 0) fail("no PAUSE write was executed in the cycle of a last beat");
+    $display("pause_intake: writes executed %0d to %0d clk cycles after their setup edge (clearing writes %0d to %0d)",
+             pause_delay_min, pause_delay_max, resume_delay_min, resume_delay_max);
+    check_drops("the first and last beats");
+    check_status(1'b1, 1'b0, 5);
+
+    // PAUSED FROM THE CYCLE AFTER THE LAST BEAT
+    // A STATUS read follows the PAUSE write after a gap of pclk cycles. The write meets a 200-beat
+    // packet, and further tries move it by the beats that bring the packet's last beat to the cycle
+    // before the read. At half rate the last beat can only move by two cycles, so a try that misses
+    // by an even number is repeated at another phase of pclk, or with the next gap.
+    tight = 0;
+    first = make_packet(8, 200, 97);
+    for (int gap = 3; gap <= 20 && tight < 2; gap++) begin
+      beat = 165 - 5 * gap;
+      for (int attempt = 0; attempt < 3; attempt++) begin
+        wait_source_done();
+        start_trace(0);
+        timed_write(PAUSE_BIT, first, first + 200, lead_for_beat(beat));
+        trial_set_setup = ctrl_setup_time;
+        trial_set_done = ctrl_done_time;
+        repeat (gap) pclk_step();
+        apb_read(STATUS, value);
+        wait_source_done();
+        apb_write(CTRL, 32'd0);
+        clk_wait(8);
+        trace_on = 1'b0;
+        if (!match_trace(trial_set_setup, trial_set_done, ctrl_setup_time, ctrl_done_time, "PAUSE before a STATUS read")) break;
+        last = matched_set;
+        while (last < intake_trace.size() && !(intake_trace[last].taken && intake_trace[last].last)) last++;
+        read_first = execute_first(status_setup_time, status_done_time);
+        read_last = execute_last(status_done_time);
+        if (verbose) $display("STATUS read %0d to %0d cycles after the last beat returned PAUSED %0d", read_first - last, read_last - last, value[2]);
+        if ((read_first > last || read_last <= last) && value[2] != (read_first > last))
+          fail($sformatf("a STATUS read executed in clk cycle %0d to %0d returned PAUSED %0d, the paused packet's last beat was accepted in cycle %0d",
+                         trace_start + read_first, trace_start + read_last, value[2], trace_start + last));
+        if (read_first == last + 1 && read_last == last + 1) begin
+          tight++;
+          break;
+        end
+        if ((read_first - last) % 2 != 0) beat += (1 - (read_first - last)) / 2;
+      end
+    end
+    if (tight == 0) fail("no STATUS read was executed in the cycle after a paused packet's last beat");
+    $display("pause_intake: %0d STATUS reads were executed in the cycle after a paused packet's last beat", tight);
+    check_drops("STATUS reads around a last beat");
+
+    // QUEUE FULL
+    copies = QUEUE_SLOTS - shapes_in;
+    first = scratch_next;
+    for (int i = 0; i < copies; i++) void'(copy_shape(i % shape_count));
+    start_source(first, scratch_next);
+    wait_source_done();
+    wait (shapes_in == QUEUE_SLOTS);
+    first = copy_shape(shape_count - 1);
+    start_source(first, first + 32);
+    clk_wait(100);
+    stalled = beats_in;
+    apb_write(CTRL, PAUSE_BIT);
+    check_status(1'b1, 1'b0, QUEUE_SLOTS, 1'b1);
+    apb_write(CTRL, 32'd0);
+    clk_wait(300);
+    check_status(1'b1, 1'b0, QUEUE_SLOTS, 1'b0);
+    apb_write(CTRL, PAUSE_BIT);
+    check_status(1'b1, 1'b0, QUEUE_SLOTS, 1'b1);
+
+    // FITS GO ON WHILE PAUSED
+    apb_write(CTRL, PAUSE_BIT | ENABLE_BIT);
+    wait (words_pending == 1);
+    wait_status(32'h1F0, 32'h0, 20000, "an empty queue");
+    clk_wait(300);
+    check_status(1'b0, 1'b1, 0, 1'b1);
+    apb_check(CTRL, PAUSE_BIT | ENABLE_BIT, "CTRL with PAUSE and ENABLE set");
+    if (beats_in != stalled) fail("a beat was accepted while the queue was full or PAUSE was set");
+
+    // RESUME
+    apb_write(CTRL, ENABLE_BIT);
+    wait_source_done();
+    wait_results(40000);
+    apb_write(CTRL, 32'd0);
+    final_checks(1'b0, drops_in);
+  endtask
+
+  // TEST: PAUSE MEETING OTHER REQUESTS
+  // a write executed in this cycle changes PAUSE inside a residual load
+  function automatic bit in_load(int index);
+    foreach (load_starts[i]) if (index >= load_starts[i] - 1 && index < load_ends[i]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic test_pause_meet();
+    int first;
+    int full_shape;
+    int channel;
+    int load_sets;
+    int load_clears;
+    int trials;
+    int fit_cycles;
+    longint next_load;
+    logic [31:0] value;
+    load_case("malformed");
+    set_budget(60);
+    program_empty_fits();
+    sink_mode = SINK_READY;
+    source_gap_percent = 0;
+    scratch_next = beat_count + 1;
+
+    // CALIBRATION
+    start_trace(0);
+    timed_write(PAUSE_BIT, 0, 0, 0);
+    trial_set_setup = ctrl_setup_time;
+    trial_set_done = ctrl_done_time;
+    timed_write(32'd0, 0, 0, 0);
+    clk_wait(8);
+    trace_on = 1'b0;
+    if (match_trace(trial_set_setup, trial_set_done, ctrl_setup_time, ctrl_done_time, "PAUSE on an idle input"))
+      write_to_execute = (trace_start_time + real'(matched_set) * clk_period_ns - trial_set_setup) / clk_period_ns
+                         + (PCLK_PERIOD_NS - PCLK_DRIVE_NS) / clk_period_ns;
+
+    // ENABLE AND PAUSE SET IN ONE WRITE
+    // A shape waits in the queue, so the write starts its residual load inside the half-rate beats.
+    first = copy_shape(0);
+    start_source(first, first + 32);
+    wait_source_done();
+    wait (shapes_in == 1);
+    first = copy_shape(1);
+    void'(copy_shape(2));
+    queued_before_trial = 1;
+    pause_trial(first, first + 64, lead_for_beat(8), 150, -1, PAUSE_BIT | ENABLE_BIT, ENABLE_BIT, 3,
+                "ENABLE and PAUSE set in one write");
+    queued_before_trial = 0;
+    if (load_starts.size() == 0) fail("no residual load followed the write that set ENABLE and PAUSE");
+    else if (load_starts[0] <= matched_set)
+      fail($sformatf("a residual load began in clk cycle %0d, before the write that set ENABLE in cycle %0d took effect",
+                     trace_start + load_starts[0], trace_start + matched_set));
+    wait_results(40000);
+
+    // ENABLE CLEARED AND PAUSE SET IN ONE WRITE
+    // The first shape gets its own threshold back and a four-path fit, so the write meets the fit.
+    full_shape = 3;
+    channel = shape_channel(full_shape);
+    chan_table[channel] = channels[channel][19:0];
+    apb_write(chan_address(channel), {12'd0, chan_table[channel]});
+    expect_shape(full_shape);
+    first = make_packet(full_shape, 32, channel);
+    void'(copy_shape(4));
+    start_source(first, first + 64);
+    wait_source_done();
+    wait (shapes_in == 5);
+    clk_wait(1000);
+    apb_write(CTRL, PAUSE_BIT);
+    check_status(1'b0, 1'b0, 1, 1'b1);
+    wait_status(32'h1, 32'h1, 20000, "IDLE");
+    clk_wait(200);
+    check_status(1'b1, 1'b0, 1, 1'b1);
+    if (words_pending != 1) fail($sformatf("%0d result words pending with ENABLE clear, expected the queued shape's one", words_pending));
+    apb_write(CTRL, ENABLE_BIT);
+    wait_results(40000);
+    chan_table[channel] = {chan_table[channel][19:16], 16'hFFFF};
+    apb_write(chan_address(channel), {12'd0, chan_table[channel]});
+
+    // SET AND CLEARED IN CONSECUTIVE WRITES
+    first = make_packet(5, 200, 99);
+    pause_trial(first, first + 200, lead_for_beat(10), -1, -1, PAUSE_BIT | ENABLE_BIT, ENABLE_BIT, 0,
+                "PAUSE set and cleared in consecutive writes during a packet");
+    $display("pause_meet: consecutive writes during a packet held PAUSE for %0d cycles", matched_clear - matched_set);
+    for (int lead = -60; lead <= -40; lead += 10) begin
+      first = make_packet(5, 32, 96);
+      pause_trial(first, first + 32, lead, -1, -1, PAUSE_BIT | ENABLE_BIT, ENABLE_BIT, 0,
+                  "PAUSE set and cleared in consecutive writes between packets");
+      $display("pause_meet: consecutive writes between packets held PAUSE for %0d cycles", matched_clear - matched_set);
+      if (matched_clear - matched_set != PAUSE_BETWEEN_WRITES)
+        fail($sformatf("consecutive writes held PAUSE for %0d cycles, the specification gives %0d",
+                       matched_clear - matched_set, PAUSE_BETWEEN_WRITES));
+    end
+    wait_results(40000);
+    check_drops("consecutive writes");
+
+    // RESIDUAL LOADS
+    // Fifteen copies of one shape are queued and start one after another under a long packet with
+    // gaps. Once three loads have given the spacing of the fits, each pair of writes is placed on the
+    // next two loads, setting PAUSE in the first and clearing it in the second.
+    apb_write(CTRL, 32'd0);
+    first = scratch_next;
+    for (int i = 0; i < QUEUE_SLOTS - 1; i++) void'(copy_shape(0));
+    start_source(first, scratch_next);
+    wait_source_done();
+    wait (shapes_in - shapes_out == QUEUE_SLOTS - 1);
+    first = make_packet(6, 3000, 98);
+    source_gap_percent = 90;
+    start_source(first, first + 3000);
+    clk_wait(10);
+    start_trace(QUEUE_SLOTS, QUEUE_SLOTS - 1);
+    apb_write(CTRL, ENABLE_BIT);
+    while (load_starts.size() < 3 && intake_trace.size() < 20000) begin
+      clk_wait(500);
+      void'(trace_mismatch(intake_trace.size(), intake_trace.size()));
+    end
+    trace_on = 1'b0;
+    if (load_starts.size() < 3) begin
+      fail("fewer than three residual loads under the long packet");
+      finish_run();
+    end
+    fit_cycles = load_starts[2] - load_starts[1];
+    next_load = trace_start + load_starts[2] + fit_cycles;
+    $display("pause_meet: residual loads of %0d cycles every %0d cycles", load_ends[1] - load_starts[1] + 1, fit_cycles);
+    load_sets = 0;
+    load_clears = 0;
+    trials = 0;
+    while (words_pending > 3 && trials < 5) begin
+      start_trace(QUEUE_SLOTS, QUEUE_SLOTS);
+      write_near(PAUSE_BIT | ENABLE_BIT, next_load + 4 + 2 * trials);
+      trial_set_setup = ctrl_setup_time;
+      trial_set_done = ctrl_done_time;
+      write_near(ENABLE_BIT, next_load + fit_cycles + 4 + 2 * trials);
+      clk_wait(40);
+      trace_on = 1'b0;
+      if (match_trace(trial_set_setup, trial_set_done, ctrl_setup_time, ctrl_done_time, "PAUSE on residual loads")) begin
+        if (in_load(matched_set)) load_sets++;
+        if (in_load(matched_clear)) load_clears++;
+        if (load_starts.size() != 0) next_load = trace_start + load_starts[load_starts.size() - 1] + fit_cycles;
+      end
+      while (next_load < clk_cycles + 100) next_load += fit_cycles;
+      trials++;
+    end
+    $display("pause_meet: %0d pairs of writes, %0d set PAUSE and %0d cleared it during a residual load", trials, load_sets, load_clears);
+    if (load_sets == 0) fail("no PAUSE write was executed during a residual load");
+    if (load_clears == 0) fail("no write clearing PAUSE was executed during a residual load");
+    source_gap_percent = 0;
+    wait_source_done();
+    wait_results(longint'(QUEUE_SLOTS) * 20000);
+    apb_write(CTRL, 32'd0);
+    final_checks(1'b0, drops_in);
+  endtask
+
+  // TEST: PAUSE AND RESETS
+  task automatic test_pause_reset();
+    int first;
+    int rise_index;
+    int stalled;
+    int executed;
+    int kept;
+    real rise_time;
+    logic [31:0] value;
+    bit error;
+    int waits;
+    bit abandoned;
+    load_case("malformed");
+    set_budget(30);
+    program_empty_fits();
+    sink_mode = SINK_READY;
+    source_gap_percent = 0;
+    scratch_next = beat_count + 1;
+
+    // CORE RESET WHILE PAUSED
+    // PAUSE is set inside a long packet, so the reset also cuts a packet in progress. A shape is
+    // offered once the reset has taken effect, and a CTRL write in the first pclk cycle after it
+    // is refused.
+    first = make_packet(0, 500, 98);
+    start_source(first, first + 500);
+    clk_wait(20);
+    apb_write(CTRL, PAUSE_BIT | ENABLE_BIT);
+    check_status(1'b0, 1'b1, 0, 1'b0);
+    clk_step();
+    rst_n = 1'b0;
+    source_abort = 1'b1;
+    wait_source_done();
+    expect_nothing();
+    clk_steps(4);
+    first = copy_shape(1);
+    start_source(first, first + 32);
+    start_trace(0);
+    clk_step();
+    rst_n = 1'b1;
+    rise_time = $realtime;
+    core_reset_end_time = rise_time;
+    apb_access(1'b1, CTRL, PAUSE_BIT, value, error, waits, abandoned);
+    if (!error) fail("a CTRL write in the first pclk cycle after a core reset was not refused");
+    wait_source_done();
+    clk_wait(8);
+    trace_on = 1'b0;
+    rise_index = trace_index(rise_time);
+    for (int i = 0; i < intake_trace.size(); i++) begin
+      if ((i <= rise_index + 2 && intake_trace[i].ready) || (i >= rise_index + 4 && !intake_trace[i].ready)) begin
+        fail($sformatf("s_axis_tready %0d in the %0d-th cycle after rst_n rose, expected low before the third edge and high from the fourth",
+                       intake_trace[i].ready, i - rise_index));
+        show_trace(rise_index - 4, rise_index + 40);
+        break;
+      end
+    end
+    wait_core_seen_running();
+    apb_check(CTRL, 32'd0, "CTRL after a core reset while paused");
+    check_status(1'b1, 1'b0, 1, 1'b0);
+    check_drops("a core reset that cut a packet");
+    apb_write(CTRL, ENABLE_BIT);
+    wait_results(40000);
+
+    // APB RESET WHILE PAUSED
+    apb_write(CTRL, PAUSE_BIT | ENABLE_BIT);
+    check_status(1'b0, 1'b1, 0, 1'b1);
+    first = copy_shape(2);
+    start_source(first, first + 32);
+    clk_wait(50);
+    stalled = beats_in;
+    presetn_pulse(3);
+    pclk_step();
+    apb_check(CTRL, PAUSE_BIT | ENABLE_BIT, "CTRL in the first pclk cycle after an APB reset while paused");
+    check_status(1'b0, 1'b1, 0, 1'b1);
+    start_trace(1);
+    presetn_pulse(3);
+    pclk_step();
+    apb_write(CTRL, ENABLE_BIT);
+    wait_source_done();
+    clk_wait(8);
+    trace_on = 1'b0;
+    void'(match_trace(-1.0, -1.0, ctrl_setup_time, ctrl_done_time, "PAUSE cleared in the first pclk cycle after an APB reset"));
+    if (beats_in != stalled + 32) fail("the shape offered while paused was not taken whole after PAUSE was cleared");
+    wait_results(40000);
+
+    // APB RESET DURING A CTRL WRITE
+    // The write may have been executed before the reset abandoned it, and CTRL tells which.
+    executed = 0;
+    kept = 0;
+    for (int offset = 0; offset <= 7; offset++) begin
+      apb_write(CTRL, PAUSE_BIT);
+      first = make_packet(3, 32, 96);
+      start_source(first, first + 32);
+      clk_wait(40);
+      stalled = beats_in;
+      fork
+        apb_access(1'b1, CTRL, 32'd0, value, error, waits, abandoned);
+        begin
+          repeat (offset) pclk_step();
+          presetn_pulse(1 + offset % 3);
+        end
+      join
+      pclk_step();
+      apb_read(CTRL, value);
+      if (value == 32'd0) begin
+        executed++;
+        wait_source_done();
+      end else if (value == PAUSE_BIT) begin
+        kept++;
+        check_status(1'b1, 1'b0, 0, 1'b1);
+        if (beats_in != stalled) fail("a beat was accepted after an abandoned write left PAUSE set");
+        apb_write(CTRL, 32'd0);
+        wait_source_done();
+      end else begin
+        fail($sformatf("CTRL reads %h after an APB reset abandoned a write of 0 over PAUSE", value));
+        source_abort = 1'b1;
+      end
+    end
+    $display("pause_reset: of 8 writes clearing PAUSE across an APB reset, %0d were executed and %0d were not", executed, kept);
+    check_drops("APB resets during CTRL writes");
+    final_checks(1'b0, drops_in);
+  endtask
+
   // MAIN
+  task automatic run_test(string name);
+    if (name == "workload") test_workload();
+    else if (name == "backpressure") test_backpressure();
+    else if (name == "malformed") test_malformed();
+    else if (name == "stops") test_stops(1'b0);
+    else if (name == "stops_random") test_stops(1'b1);
+    else if (name == "phases") test_phases();
+    else if (name == "edges") test_edges();
+    else if (name == "template_write") test_template_write();
+    else if (name == "core_reset") test_core_reset();
+    else if (name == "apb_reset") test_apb_reset();
+    else if (name == "buffer_fill") test_buffer_fill();
+    else if (name == "registers") test_registers();
+    else if (name == "pause_intake") test_pause_intake();
+    else if (name == "pause_meet") test_pause_meet();
+    else if (name == "pause_reset") test_pause_reset();
+    else fail($sformatf("unknown test %s", name));
+  endtask
+
+  // A run may name several tests separated by commas. Each one after the first starts from both
+  // resets, once the one before has checked all its results.
+  task automatic restart();
+    if (!result_count_ok) fail("a test ended before every expected result word was checked");
+    result_count_ok = 1'b0;
+    source_abort = 1'b1;
+    wait_source_done();
+    source_abort = 1'b0;
+    sink_mode = SINK_READY;
+    core_reset_pulse(5);
+    presetn_pulse(3);
+    wait_core_seen_running();
+    pclk_step();
+    expect_nothing();
+    beats_in = 0;
+    words_taken = 0;
+  endtask
+
   initial begin : main
+    int start;
+    int next;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("max_fails=%d", max_fails)) max_fails = 5;
+    verbose = $test$plusargs("verbose");
     seed_generators(seed);
     $display("test %s seed %0d clk period %0.4f ns", test_name, seed, clk_period_ns);
     initial_reset();
 
-    if (test_name == "workload") test_workload();
-    else if (test_name == "backpressure") test_backpressure();
-    else if (test_name == "malformed") test_malformed();
-    else if (test_name == "stops") test_stops(1'b0);
-    else if (test_name == "stops_random") test_stops(1'b1);
-    else if (test_name == "phases") test_phases();
-    else if (test_name == "edges") test_edges();
-    else if (test_name == "template_write") test_template_write();
-    else if (test_name == "core_reset") test_core_reset();
-    else if (test_name == "apb_reset") test_apb_reset();
-    else if (test_name == "buffer_fill") test_buffer_fill();
-    else if (test_name == "registers") test_registers();
-    else fail($sformatf("unknown test %s", test_name));
+    start = 0;
+    while (start < test_name.len()) begin
+      next = start;
+      while (next < test_name.len() && test_name[next] != ",") next++;
+      if (start > 0) restart();
+      run_test(test_name.substr(start, next - 1));
+      start = next + 1;
+    end
     finish_run();
   end
 
