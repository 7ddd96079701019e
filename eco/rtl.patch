--- a/rtl/acacia_mpr.sv
+++ b/rtl/acacia_mpr.sv
@@ -60,6 +60,8 @@
   logic [95:0] load_taps;
   logic [4:0]  queued_count;
   logic [15:0] drop_count;
+  logic        pause_next;
+  logic        packet_open;
 
   mpr_input_queue u_input_queue (
     .clk           (clk),
@@ -76,7 +78,9 @@
     .load_group    (load_group),
     .load_taps     (load_taps),
     .queued_count  (queued_count),
-    .drop_count    (drop_count)
+    .drop_count    (drop_count),
+    .pause_next    (pause_next),
+    .packet_open   (packet_open)
   );
 
   // REGISTERS
@@ -111,6 +115,8 @@
     .engine_busy    (engine_busy),
     .queued_count   (queued_count),
     .drop_count     (drop_count),
+    .pause_next     (pause_next),
+    .packet_open    (packet_open),
     .tpl_write      (tpl_write),
     .tpl_type       (tpl_type),
     .tpl_word       (tpl_word),
--- a/rtl/mpr_apb_regs.sv
+++ b/rtl/mpr_apb_regs.sv
@@ -20,6 +20,8 @@
   input  logic         engine_busy,
   input  logic [4:0]   queued_count,
   input  logic [15:0]  drop_count,
+  output logic         pause_next,   // CTRL.PAUSE as it stands from the next cycle
+  input  logic         packet_open,  // the input queue is inside a packet from the next cycle
   output logic         tpl_write,
   output logic [3:0]   tpl_type,
   output logic [4:0]   tpl_word,
@@ -299,6 +301,8 @@
 
   // Execution
   logic        idle;
+  logic        pause;
+  logic        paused;
   logic        ctrl_write;
   logic [19:0] read_value;
   logic [19:0] chan_table [96];
@@ -307,9 +311,11 @@
 
   assign idle       = !enable && !engine_busy;
   assign ctrl_write = exec && cmd_write && cmd_ctrl;
+  assign pause_next = ctrl_write ? cmd_wdata[1] : pause;
+  assign paused     = pause && !packet_open;
 
-  assign read_value = ({20{cmd_ctrl}}   & {19'd0, enable})
-                    | ({20{cmd_status}} & {11'd0, queued_count, 2'd0, enable, idle})
+  assign read_value = ({20{cmd_ctrl}}   & {18'd0, pause, enable})
+                    | ({20{cmd_status}} & {11'd0, queued_count, 1'b0, paused, enable, idle})
                     | ({20{cmd_drops}}  & {4'd0, drop_count})
                     | ({20{cmd_chan}}   & read_entry);
 
@@ -327,10 +333,13 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable    <= 1'b0;
+      pause     <= 1'b0;
       tpl_write <= 1'b0;
     end else begin
-      if (ctrl_write)
+      if (ctrl_write) begin
         enable <= cmd_wdata[0];
+        pause  <= cmd_wdata[1];
+      end
       tpl_write <= exec && cmd_write && cmd_commit && idle;
     end
   end
--- a/rtl/mpr_input_queue.sv
+++ b/rtl/mpr_input_queue.sv
@@ -14,7 +14,9 @@
   output logic [3:0]  load_group,
   output logic [95:0] load_taps,
   output logic [4:0]  queued_count,
-  output logic [15:0] drop_count
+  output logic [15:0] drop_count,
+  input  logic        pause_next,   // CTRL.PAUSE as it stands from the next cycle
+  output logic        packet_open   // a packet's first beat is taken and its last is not, as of the next cycle
 );
 
   localparam logic [6:0] CHANNELS = 7'd96;
@@ -49,6 +51,8 @@
   logic       packet_good;
   logic       packet_drop;
 
+  assign packet_open = in_packet_next;
+
   assign packet_good = beat_valid && beat_last && beat_index == 5'd31 && !doomed;
   assign packet_drop = beat_valid && beat_last && !packet_good;
 
@@ -168,11 +172,15 @@
   assign last_slot_risk = ready && in_packet_next && beat_index_next == 5'd31 && !doomed_next
                           && taken_next == SLOTS - 5'd1;
 
+  // While PAUSE is set no packet starts, and a packet in progress takes at
+  // most one beat every second cycle: tready learns of a beat only a cycle
+  // after taking it, and the beat may be the packet's last.
   always_ff @(posedge clk) begin
     if (!rst_n)
       ready <= 1'b0;
     else
-      ready <= !block_next && (in_packet_next ? !last_slot_risk : taken_next != SLOTS);
+      ready <= !block_next && (in_packet_next ? !last_slot_risk && !(pause_next && ready)
+                                              : taken_next != SLOTS && !pause_next);
   end
 
   // QUEUE SRAMS
