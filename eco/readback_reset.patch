diff -ruN a/rtl/narwhal_hst.sv b/rtl/narwhal_hst.sv
--- a/rtl/narwhal_hst.sv
+++ b/rtl/narwhal_hst.sv
@@ -140,6 +140,7 @@
   logic                    clear_done;
 
   logic                    rb_start;
+  logic                    cfg_in_reset;
   logic [3:0]              rb_zone;
   logic [7:0]              rb_bin;
   logic                    rb_ack;
@@ -445,6 +446,7 @@
     .fine_rd_en        (fine_rd_en),
     .fine_rd_pair      (fine_rd_pair),
     .rb_start          (rb_start),
+    .cfg_in_reset      (cfg_in_reset),
     .rb_zone           (rb_zone),
     .rb_bin            (rb_bin),
     .rb_req            (rb_req),
@@ -501,6 +503,7 @@
     .rb_ack        (rb_ack),
     .rb_count      (rb_count),
     .rb_start      (rb_start),
+    .cfg_in_reset  (cfg_in_reset),
     .rb_zone       (rb_zone),
     .rb_bin        (rb_bin),
     .lane_offset   (lane_offset),
diff -ruN a/rtl/nw_cfg_regs.sv b/rtl/nw_cfg_regs.sv
--- a/rtl/nw_cfg_regs.sv
+++ b/rtl/nw_cfg_regs.sv
@@ -43,6 +43,7 @@
   input  logic                  rb_ack,
   input  logic [15:0]           rb_count,
   output logic                  rb_start,
+  output logic                  cfg_in_reset,
   output logic [3:0]            rb_zone,
   output logic [7:0]            rb_bin,
   output logic [3:0][13:0]      lane_offset,
@@ -424,6 +425,8 @@
   end
 
   // COMMANDS INTO THE CORE
+  assign cfg_in_reset = !cfg_run;
+
   // The core copy of a toggle has no other reset value than the toggle itself, so it follows the
   // toggle while either domain is in reset and no reset makes a command edge.
   always_ff @(posedge clk_core) begin
diff -ruN a/rtl/nw_readout.sv b/rtl/nw_readout.sv
--- a/rtl/nw_readout.sv
+++ b/rtl/nw_readout.sv
@@ -21,6 +21,7 @@
   output logic [6:0]                       fine_rd_pair,
 
   input  logic                             rb_start,
+  input  logic                             cfg_in_reset,   // the cfg domain in reset, as the core reads it
   input  logic [3:0]                       rb_zone,
   input  logic [7:0]                       rb_bin,
   output logic [3:0]                       rb_req,
@@ -94,6 +95,8 @@
   logic [1:0]  rb_bank;
   logic        rb_half;
   logic        rb_allowed;
+  logic        rb_issue;
+  logic        rb_complete;
   logic [31:0] rb_word;
 
   // RECORD STRINGS
@@ -301,6 +304,8 @@
   assign rb_allowed = frame_state != FRAME_CLEARING && frame_state != FRAME_READOUT && !readout_start && !start_pending;
 
   assign rb_word = rb_data[rb_bank];
+  assign rb_issue = !rb_start && rb_pending && !rb_outstanding && rb_allowed;
+  assign rb_complete = rb_outstanding && rb_done[rb_bank];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -320,7 +325,7 @@
       if (rb_start) begin
         rb_pending <= 1'b1;
         rb_stale <= rb_outstanding;
-      end else if (rb_pending && !rb_outstanding && rb_allowed) begin
+      end else if (rb_issue) begin
         rb_pending <= 1'b0;
         rb_outstanding <= 1'b1;
         rb_req[rb_zone[1:0]] <= 1'b1;
@@ -329,12 +334,20 @@
         rb_half <= rb_bin[0];
       end
 
-      if (rb_outstanding && rb_done[rb_bank]) begin
+      if (rb_complete) begin
         rb_outstanding <= 1'b0;
         rb_stale <= 1'b0;
         rb_ack <= !rb_stale && !rb_start;
         rb_count <= rb_half ? rb_word[31:16] : rb_word[15:0];
       end
+
+      // Requests written before a cfg reset must not answer one written after it, and the cfg side
+      // forgets them, so a waiting read-back is dropped and one issued to its bank is made stale.
+      if (cfg_in_reset) begin
+        rb_pending <= 1'b0;
+        rb_stale <= rb_issue || (rb_outstanding && !rb_complete);
+        rb_ack <= 1'b0;
+      end
     end
   end
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1698,6 +1698,32 @@
     t = b.counters(t)
     t = b.reads(t, [nw.IRQ_STATUS, nw.STATUS])
 
+    # read-back cut short by a cfg reset, then one of another bin around its end
+    start = t + 40
+    b.start(start)
+    b.place(range(start + 5, start + 20), repeat(1, 50, 3, 9), lanes=(1,))
+
+    # Each step writes read-back A (zone 0 bin 100) 6 cycles into a 16-cycle burst of all four lanes on bank 0,
+    # so A waits until bank 0 has drained the 64 words, about 57 cycles after the burst starts. The cfg reset
+    # follows at once, and read-back B (zone 1 bin 50) is written 40 to 80 cycles after the burst starts, one
+    # cycle later at each step. 40 is the earliest that the event durations allow, and B still waits behind A
+    # there. The steps are 200 cycles (120 clk_cfg periods) apart, so every step starts at the same clock phase
+    # and B reaches every clk_cfg edge from about 9 before A's completion to about 12 after it.
+    first = start + 100
+    for step, delay in enumerate(range(40, 81)):
+        burst = first + 200 * step
+        for cycle in range(burst, burst + 16):
+            for lane, zone in enumerate((0, 4, 8, 12)):
+                b.word(cycle, lane, zone, tm(100, (cycle + 7 * lane) % 32))
+        b.ev(burst + 6, "write", strict=True, addr=nw.READBACK_ADDR, data=0x064, strb=0xF)
+        b.ev(None, "cfg_assert")
+        b.ev(None, "cfg_release")
+        t = b.ev(burst + delay, "readback", strict=True, zone=1, bin=50)
+    end = t + 100
+    b.end(end)
+    t = b.ev(end + READOUT_GAP, "wait_frames")
+    t = b.counters(t)
+
     # a last frame that loses counts in zones 8, 9, 6 and 11
     return saturation_tail(b, t, (8, 9, 6, 11))
 
