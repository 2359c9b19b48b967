diff -ruN a/rtl/narwhal_hst.sv b/rtl/narwhal_hst.sv
--- a/rtl/narwhal_hst.sv
+++ b/rtl/narwhal_hst.sv
@@ -99,6 +99,7 @@
   logic [3:0]              bank_ready;
   logic [3:0]              bank_idle;
   logic [3:0]              landed;
+  logic [3:0][3:0]         lost;
 
   logic [15:0]             mask_en;
   logic [15:0][7:0]        mask_low;
@@ -301,6 +302,7 @@
     .cand_count        (cand_count[0]),
     .slot_base         (slot_base[0]),
     .landed            (landed[0]),
+    .lost              (lost[0]),
     .idle              (bank_idle[0])
   );
 
@@ -332,6 +334,7 @@
     .cand_count        (cand_count[1]),
     .slot_base         (slot_base[1]),
     .landed            (landed[1]),
+    .lost              (lost[1]),
     .idle              (bank_idle[1])
   );
 
@@ -363,6 +366,7 @@
     .cand_count        (cand_count[2]),
     .slot_base         (slot_base[2]),
     .landed            (landed[2]),
+    .lost              (lost[2]),
     .idle              (bank_idle[2])
   );
 
@@ -394,6 +398,7 @@
     .cand_count        (cand_count[3]),
     .slot_base         (slot_base[3]),
     .landed            (landed[3]),
+    .lost              (lost[3]),
     .idle              (bank_idle[3])
   );
 
@@ -489,6 +494,7 @@
     .ev_frame_lost (ev_frame_lost),
     .ev_seq_error  (ev_seq_error),
     .landed        (landed),
+    .lost          (lost),
     .drop_idle     (drop_idle),
     .drop_range    (drop_range),
     .drop_full_inc (drop_full_inc),
diff -ruN a/rtl/nw_bank.sv b/rtl/nw_bank.sv
--- a/rtl/nw_bank.sv
+++ b/rtl/nw_bank.sv
@@ -38,6 +38,7 @@
   output logic [3:0][NCAND-1:0][15:0] cand_count,
   output logic [3:0][1:0][7:0]        slot_base,
   output logic                        landed,
+  output logic [3:0]                  lost,              // one-hot zone of a lost coarse count
   output logic                        idle
 );
 
@@ -54,6 +55,7 @@
   logic c4_token;
   logic c5_token;
   logic c5_valid;
+  logic c5_lost;
 
   assign pipe_enable = in_valid || c2_valid || c3_token || c4_token || c5_token || coarse_active || fine_active || coarse_clear || state_clear || rb_req || fine_rd_en;
   assign track_enable = c5_valid || c5_token || state_clear;
@@ -166,6 +168,7 @@
     .rb_done     (rb_done),
     .rb_data     (rb_data),
     .c5_valid    (c5_valid),
+    .c5_lost     (c5_lost),
     .c5_addr     (c5_addr),
     .c5_half     (c5_half),
     .c5_count    (c5_count),
@@ -300,6 +303,7 @@
 
   // STATUS
   assign landed = c5_valid;
+  assign lost = {3'b000, c5_lost} << c5_zsel;
   assign idle = !c2_valid && !token_in_flight && !coarse_updating;
 
   // ASSERTIONS
diff -ruN a/rtl/nw_cfg_regs.sv b/rtl/nw_cfg_regs.sv
--- a/rtl/nw_cfg_regs.sv
+++ b/rtl/nw_cfg_regs.sv
@@ -36,6 +36,7 @@
   input  logic                  ev_frame_lost,
   input  logic                  ev_seq_error,
   input  logic [3:0]            landed,
+  input  logic [3:0][3:0]       lost,         // per bank, one-hot zone select
   input  logic [3:0]            drop_idle,
   input  logic [3:0]            drop_range,
   input  logic [3:0]            drop_full_inc,
@@ -65,6 +66,7 @@
   localparam logic [9:0] WORD_DROP_RANGE    = 10'h025;
   localparam logic [9:0] WORD_DROP_FULL     = 10'h026;
   localparam logic [9:0] WORD_SHOTS         = 10'h02A;
+  localparam logic [9:0] WORD_SATURATED     = 10'h02B;
   localparam logic [9:0] WORD_READBACK_ADDR = 10'h040;
   localparam logic [9:0] WORD_READBACK_DATA = 10'h041;
 
@@ -90,10 +92,10 @@
   logic [15:0]      mask_en_reg;
   logic [15:0][7:0] mask_low_reg;
   logic [15:0][7:0] mask_high_reg;
-  logic [4:0]       irq_status;
-  logic [4:0]       irq_enable;
-  logic [4:0]       irq_set;
-  logic [4:0]       irq_clear;
+  logic [5:0]       irq_status;
+  logic [5:0]       irq_enable;
+  logic [5:0]       irq_set;
+  logic [5:0]       irq_clear;
   logic             clear_toggle;
   logic             rb_toggle;
   logic [11:0]      rb_addr_reg;
@@ -135,6 +137,8 @@
   logic [31:0]      count_drop_range;
   logic [3:0][31:0] count_drop_full;
   logic [31:0]      count_shots;
+  logic [15:0]      zone_saturated;
+  logic [15:0]      saturated;
 
   // Flops that the other domain reads, and flops that read the other domain, are reset
   // synchronously so that a reset changes them only on their own clock edge.
@@ -293,11 +297,11 @@
 
   always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
     if (!rst_cfg_n) begin
-      irq_enable <= 5'd0;
+      irq_enable <= 6'd0;
       cfg_irq <= 1'b0;
     end else begin
       if (write_fire && aw_word == WORD_IRQ_ENABLE && w_strb[0]) begin
-        irq_enable <= w_data[4:0];
+        irq_enable <= w_data[5:0];
       end
       cfg_irq <= |(irq_status & irq_enable);
     end
@@ -352,12 +356,14 @@
   end
 
   // INTERRUPT STATUS
-  assign irq_set = {rb_fail, event_hold[EVENT_OVERFLOW:EVENT_FRAME_DONE]};
-  assign irq_clear = write_fire && aw_word == WORD_IRQ_STATUS && w_strb[0] ? w_data[4:0] : 5'd0;
+  // SATURATED is written on the first of the two cycles of the held FRAME_DONE event, so the cfg
+  // edge that samples the event already reads the new copy.
+  assign irq_set = {event_hold[EVENT_FRAME_DONE] && |saturated, rb_fail, event_hold[EVENT_OVERFLOW:EVENT_FRAME_DONE]};
+  assign irq_clear = write_fire && aw_word == WORD_IRQ_STATUS && w_strb[0] ? w_data[5:0] : 6'd0;
 
   always_ff @(posedge clk_cfg) begin
     if (!rst_cfg_n) begin
-      irq_status <= 5'd0;
+      irq_status <= 6'd0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
     end
@@ -381,10 +387,10 @@
       read_value = count_drop_full[drop_full_lane];
     end
     case (ar_word)
-      WORD_ID:            read_value = {16'h4E48, 8'(NCAND), 8'h01};
+      WORD_ID:            read_value = {16'h4E48, 8'(NCAND), 8'h02};
       WORD_STATUS:        read_value = {26'd0, rb_busy, core_in_reset, status_held, status_state};
-      WORD_IRQ_STATUS:    read_value = {27'd0, irq_status};
-      WORD_IRQ_ENABLE:    read_value = {27'd0, irq_enable};
+      WORD_IRQ_STATUS:    read_value = {26'd0, irq_status};
+      WORD_IRQ_ENABLE:    read_value = {26'd0, irq_enable};
       WORD_FRAMES:        read_value = count_frames;
       WORD_FRAMES_LOST:   read_value = count_frames_lost;
       WORD_SEQ_ERRORS:    read_value = count_seq_errors;
@@ -392,6 +398,7 @@
       WORD_DROP_IDLE:     read_value = count_drop_idle;
       WORD_DROP_RANGE:    read_value = count_drop_range;
       WORD_SHOTS:         read_value = count_shots;
+      WORD_SATURATED:     read_value = {16'd0, saturated};
       WORD_READBACK_ADDR: read_value = {20'd0, rb_addr_reg};
       WORD_READBACK_DATA: read_value = {14'd0, rb_error, rb_busy, rb_data_reg};
       default: ;
@@ -550,4 +557,25 @@
     end
   end
 
+  // SATURATION REPORT
+  // Zone z = 4 * select + bank. The flags and the copy are reset synchronously, since the cfg read
+  // mux and the interrupt read the copy across the timed crossing.
+  for (genvar z = 0; z < 16; z++) begin : g_saturated
+    always_ff @(posedge clk_core) begin
+      if (!rst_core_n || open_pulse) begin
+        zone_saturated[z] <= 1'b0;
+      end else if (lost[z % 4][z / 4]) begin
+        zone_saturated[z] <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      saturated <= 16'd0;
+    end else if (frame_done) begin
+      saturated <= zone_saturated;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/nw_coarse_update.sv b/rtl/nw_coarse_update.sv
--- a/rtl/nw_coarse_update.sv
+++ b/rtl/nw_coarse_update.sv
@@ -18,6 +18,7 @@
   output logic [8:0]  c5_addr,
   output logic        c5_half,
   output logic [15:0] c5_count,
+  output logic        c5_lost,         // the C5 update found its bin at 65535
   output logic        updating,        // an update in C3 to C5, or a clear
   output logic        active           // any pipeline register still to advance
 );
@@ -141,6 +142,7 @@
   logic [8:0]  c6_addr;
   logic [31:0] c6_data;
   logic [31:0] c7_data;         // its match is taken from C6
+  logic        c5_full;         // the old count was 65535
 
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
@@ -214,6 +216,23 @@
     end
   end
 
+  // LOST COUNT
+  // An update loses its count when the old count is already 65535. The saturating increment above
+  // compares the old count with 65535 anyway, and c5_full registers that compare beside the new count,
+  // so the read mux gains one load and no logic. c5_full runs on the free-running clock, because the
+  // gated pipeline tree has no leaf with room for another flop in release 1.2's layout. It is read
+  // only together with c5_valid, which the same edge loads.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      c5_full <= 1'b0;
+    end
+    else begin
+      c5_full <= old_count == 16'hFFFF;
+    end
+  end
+
+  assign c5_lost = c5_valid && c5_full;
+
   // STATUS
   assign rb_done = c4_rb;
   assign rb_data = rd_capture;
diff -ruN a/tb/narwhal_hst_tb.sv b/tb/narwhal_hst_tb.sv
--- a/tb/narwhal_hst_tb.sv
+++ b/tb/narwhal_hst_tb.sv
@@ -127,6 +127,7 @@
   logic [127:0] beats [BEAT_DEPTH];
 
   string test;
+  string cases;
   real core_period;
   bit setup_done;
   bit finished;
@@ -160,7 +161,10 @@
     $display("narwhal_hst_tb: run %s, clk_core %0.3f ns, clk_cfg %0.3f ns, clk_tdc 10.000 ns", test, core_period,
              2.0 * core_period);
     events[0] = '0;
-    folder = {"tests/cases/", test, "/"};
+    // The ECO's patched copy keeps its cases beside its own RTL.
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/";
+    folder = {cases, test, "/"};
     if (test != "") begin
       $readmemh({folder, "stim.hex"}, stim);
       $readmemh({folder, "events.hex"}, events);
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -337,6 +337,26 @@
             b.word(cycle, lane, b.rng.choice(list(zones)), b.rng.randrange(8192))
 
 
+def saturation_frame(b, start, lanes):
+    # Lane n carries bank n at one timestamp a cycle, which every bank takes indefinitely, so a bin reaches
+    # 65535 in about 655 us. Returns the first cycle after the FIFOs have emptied.
+    b.start(start)
+    first = start + 3
+    for lane, items in enumerate(lanes):
+        for step, (zone, time) in enumerate(items):
+            if zone & 3 != lane:
+                raise GenError("%s: zone %d is not on bank %d" % (b.sc.name, zone, lane))
+            b.word(first + step, lane, zone, time)
+    steady_end = first + max(len(items) for items in lanes)
+    for mark in range(start + 20, steady_end - 100, 2000):
+        b.marker(mark)
+    return steady_end + 20
+
+
+def repeat(zone, coarse, fine, count):
+    return [(zone, tm(coarse, fine))] * count
+
+
 # COVERAGE CHECKS
 
 WINDOW_ITEMS = ("first kept in slot 0", "first kept in slot 1", "first placed in slot 0", "first placed in slot 1",
@@ -427,6 +447,56 @@
     return check
 
 
+def check_saturation(frame, lost, full=()):
+    # The zones of a saturating frame that lose a count, and bins that reach 65535 without a loss.
+    def check(model):
+        seen = set()
+        for entry in model.journal:
+            if entry["kind"] != "close" or entry["frame"] != frame:
+                continue
+            zone = entry["zone"]
+            seen.add(zone)
+            if entry["lost"] != (zone in lost):
+                raise GenError("saturation: frame %d zone %d %s a count" % (
+                    frame, zone, "loses" if entry["lost"] else "does not lose"))
+        if len(seen) != nw.ZONES:
+            raise GenError("saturation: frame %d does not close" % frame)
+        for zone, coarse in full:
+            counts = [entry["counts"] for entry in model.journal
+                      if entry["kind"] == "close" and entry["frame"] == frame and entry["zone"] == zone][0]
+            if counts[coarse] != nw.SAT:
+                raise GenError("saturation: frame %d zone %d bin %d ends at %d" % (frame, zone, coarse,
+                                                                                   counts[coarse]))
+    return check
+
+
+def saturation_tail(b, t, zones):
+    # A last frame in which bank n loses counts in zones[n]. A bank takes about one count a cycle, so the frame
+    # takes about 65,900 cycles, half of a stimulus, and three runs end with one. With masks, reset_core and
+    # forwarding they set every zone's flag in some run.
+    t = b.write(t, nw.IRQ_ENABLE, 0x20)
+    lanes = []
+    for lane, zone in enumerate(zones):
+        coarse = (37 * zone + 11) % 256
+        lanes.append(repeat(zone, coarse, (5 * zone + 3) % 32, 65536 + lane)
+                     + repeat(zone, (coarse + 1) % 256, (3 * zone) % 32, 6 + lane))
+    tail = saturation_frame(b, t + 40, lanes)
+    end = tail + nw.GUARD_END
+    b.end(end)
+
+    def check(model):
+        last = max(entry["frame"] for entry in model.journal if entry["kind"] == "close")
+        check_saturation(last, set(zones))(model)
+    b.checks.append(check)
+    t = b.ev(end + READOUT_GAP, "wait_frames")
+    t = b.reads(t, [nw.SATURATED, nw.IRQ_STATUS])
+    t = b.irq(t)
+    t = b.write(t, nw.IRQ_STATUS, 0x20)
+    t = b.irq(t + 4)
+    b.reads(t, [nw.SATURATED, nw.IRQ_STATUS, nw.FRAMES])
+    return b
+
+
 # RUN: workload
 
 def run_workload():
@@ -561,7 +631,9 @@
         t = b.reads(t, [nw.SHOTS, nw.FRAMES, nw.LANDED])
     t = b.counters(t)
     b.checks.append(check_window_coverage(set(range(4, 4 + len(scripts)))))
-    return b
+
+    # a last frame that loses counts in zones 4, 1, 2 and 3
+    return saturation_tail(b, t, (4, 1, 2, 3))
 
 
 def zone_hits(zone, coarse, fines):
@@ -806,7 +878,10 @@
     end = marks[3] + 80
     b.end(end)
     t = b.ev(end + READOUT_GAP, "wait_frames")
-    b.counters(t)
+    t = b.counters(t)
+
+    # frame A lost counts in zone 0, frame B none
+    b.reads(t, [nw.SATURATED, nw.IRQ_STATUS])
     return b
 
 
@@ -834,7 +909,7 @@
     t = b.read(max(t, 300), nw.STATUS)
 
     # unlisted addresses
-    unlisted = [0x014, 0x018, 0x01C, 0x030, 0x03C, 0x0AC, 0x0FC, 0x108, 0x200, 0x7FC, 0xFFC]
+    unlisted = [0x014, 0x018, 0x01C, 0x030, 0x03C, 0x0B0, 0x0FC, 0x108, 0x200, 0x7FC, 0xFFC]
     for addr in unlisted:
         t = b.write(t, addr, 0xFFFFFFFF)
     t = b.reads(t, unlisted + [nw.IRQ_ENABLE, nw.MASK + 60, nw.READBACK_ADDR, nw.IRQ_STATUS])
@@ -878,7 +953,8 @@
             t = b.read(t, addr)
 
     # read-only registers ignore writes
-    read_only = [nw.ID, nw.STATUS, nw.FRAMES, nw.LANDED, nw.SHOTS, nw.DROP_FULL + 8, nw.READBACK_DATA, nw.IRQ_STATUS]
+    read_only = [nw.ID, nw.STATUS, nw.FRAMES, nw.LANDED, nw.SHOTS, nw.DROP_FULL + 8, nw.READBACK_DATA, nw.IRQ_STATUS,
+                 nw.SATURATED]
     for addr in read_only:
         t = b.write(t, addr, 0xFFFFFFFF)
     t = b.reads(t, read_only)
@@ -980,6 +1056,29 @@
     t = b.write(t, nw.COMMAND, 0x1, 0x1)
     t = b.counters(t + 10)
     t = b.reads(t, [nw.IRQ_STATUS, nw.STATUS])
+    t = b.irq(t)
+
+    # frame 4: bins at 65535, nothing lost
+    # interrupt on SATURATED only
+    t = b.write(t, nw.IRQ_STATUS, 0x3F)
+    t = b.write(t, nw.IRQ_ENABLE, 0x20)
+
+    # Banks 0 and 2 take their last count from a forwarded word and update the word neighbour in the next cycle,
+    # banks 1 and 3 read it from the SRAM after a gap and update the neighbour four cycles later.
+    lanes = [repeat(4, 50, 9, 65535) + repeat(4, 51, 20, 24),
+             repeat(9, 171, 3, 65534) + repeat(9, 90, 0, 3) + repeat(9, 171, 3, 1) + repeat(9, 90, 0, 3)
+             + repeat(9, 170, 12, 24),
+             repeat(14, 233, 27, 65535) + repeat(14, 232, 6, 24),
+             repeat(3, 18, 15, 65534) + repeat(3, 140, 8, 3) + repeat(3, 18, 15, 1) + repeat(3, 140, 8, 3)
+             + repeat(3, 19, 30, 24)]
+    tail = saturation_frame(b, t + 40, lanes)
+    end = tail + nw.GUARD_END
+    b.end(end)
+    b.checks.append(check_saturation(4, set(), [(4, 50), (9, 171), (14, 233), (3, 18)]))
+
+    # SATURATED and bit 5 clear
+    t = b.ev(end + READOUT_GAP, "wait_frames")
+    t = b.reads(t, [nw.SATURATED, nw.IRQ_STATUS])
     b.irq(t)
     return b
 
@@ -1104,8 +1203,10 @@
     t = b.counters(t)
     t = b.conserve(t)
     t = b.reads(t, [nw.IRQ_STATUS])
-    b.irq(t)
-    return b
+    t = b.irq(t)
+
+    # a last frame that loses counts in zones 0, 5, 14 and 7
+    return saturation_tail(b, t, (0, 5, 14, 7))
 
 
 # RUN: masks
@@ -1217,6 +1318,75 @@
     t = b.read(t, nw.IRQ_STATUS)
     t = b.irq(t)
     t = b.write(t, nw.IRQ_STATUS, 0x08)
+    t = b.irq(t + 4)
+
+    # frame 7: a bin of every bank driven to 65535, lost counts in a masked bin, in an odd bin while its word
+    # neighbour counts, and in one update that lands during the drain
+    t = b.write(t, nw.MASK + 4 * 6, 0)
+    t = b.write(t, nw.MASK + 4 * 8, mask_field(100, 110, 1))
+    lanes = [repeat(8, 104, 9, 65600) + repeat(8, 20, 3, 30) + repeat(8, 230, 17, 12) + repeat(8, 99, 31, 5)
+             + repeat(8, 111, 0, 4),
+             repeat(13, 201, 22, 65535) + [(13, tm(200, 5)), (13, tm(201, 22))] * 40 + repeat(13, 20, 11, 40),
+             repeat(6, 130, 14, 65535) + repeat(6, 131, 2, 10) + repeat(6, 7, 25, 20),
+             repeat(11, 60, 6, 65535) + repeat(11, 61, 8, 50) + repeat(11, 62, 30, 30) + repeat(11, 200, 1, 10)]
+    tail = saturation_frame(b, t + 40, lanes)
+
+    # Lanes 0 to 2 overflow bank 2 and lane 3 joins for 16 cycles, so four full FIFOs wait on the bank at the
+    # last timestamp. The marker puts lane 3's last word, the one lost count of zone 6, behind every other update
+    # of the bank, so it lands after seq_frame_end.
+    last = tail + 150
+    b.sc.group("drain", 100)
+    for lane in range(3):
+        for step, cycle in enumerate(range(tail, last)):
+            tag = ("full", "drain", "all") if step >= 16 else None
+            b.word(cycle, lane, 2, tm(90 + (step & 3), (cycle + lane) % 32), tag)
+    for cycle in range(last - 15, last):
+        b.word(cycle, 3, 2, tm(95, cycle % 32))
+    b.marker(last)
+    b.word(last, 3, 6, tm(130, 14))
+    end = last + nw.GUARD_END + 1
+    b.end(end)
+    b.checks.append(check_saturation(7, {6, 8, 13}, [(11, 60)]))
+    t = b.ev(end + READOUT_GAP, "wait_frames")
+    t = b.counters(t)
+    t = b.conserve(t)
+    t = b.drop_sum(t)
+    t = b.reads(t, [nw.SATURATED, nw.IRQ_STATUS])
+    t = b.irq(t)
+    t = b.write(t, nw.IRQ_ENABLE, 0x20)
+    t = b.irq(t + 4)
+    t = b.write(t, nw.IRQ_STATUS, 0x1F)
+    t = b.read(t, nw.IRQ_STATUS)
+    t = b.irq(t)
+    t = b.write(t, nw.IRQ_STATUS, 0x20)
+    t = b.reads(t, [nw.IRQ_STATUS, nw.SATURATED])
+    t = b.irq(t + 4)
+    t = b.write(t, nw.COMMAND, 1)
+    t = b.reads(t + 10, [nw.LANDED, nw.SATURATED])
+
+    # SATURATED kept through a cfg reset
+    reset = t + 20
+    b.ev(reset, "cfg_assert", strict=True)
+    b.ev(reset + 4, "axi_idle")
+    release = reset + 40
+    b.ev(release, "cfg_release", strict=True)
+    t = b.reads(release + 30, [nw.SATURATED, nw.IRQ_STATUS, nw.IRQ_ENABLE, nw.MASK + 4 * 8])
+    t = b.write(t, nw.IRQ_ENABLE, 0x20)
+
+    # frame 8: the same bins without a lost count, SATURATED unchanged until its copy
+    start = t + 40
+    b.start(start)
+    b.marker(start + 60)
+    b.spread(range(start + 3, start + 60), repeat(8, 104, 9, 20) + repeat(13, 201, 22, 20) + repeat(6, 130, 14, 20)
+             + repeat(11, 60, 6, 20))
+    b.spread(range(start + 60, start + 120), repeat(13, 200, 5, 10) + repeat(11, 61, 8, 10))
+    b.read(start + 100, nw.SATURATED)
+    end = start + 200
+    b.end(end)
+    t = b.ev(end + READOUT_GAP, "wait_frames")
+    t = b.reads(t, [nw.SATURATED, nw.IRQ_STATUS, nw.FRAMES])
+    t = b.irq(t)
+    t = b.write(t, nw.IRQ_ENABLE, 0x21)
     b.irq(t + 4)
     return b
 
@@ -1328,7 +1498,25 @@
     t = b.ev(start + 240 + READOUT_GAP, "wait_frames")
     t = b.counters(t)
 
-    # frame 2 is cut in its readout with a read-back pending and a clear in flight
+    # frame 2 loses counts in bins 0 and 255 and in a burst, and an odd bin reaches 65535 while its neighbour counts
+    lanes = [repeat(12, 0, 0, 65565) + repeat(4, 3, 7, 10),
+             repeat(5, 77, 19, 65535) + repeat(5, 76, 19, 40) + repeat(5, 150, 2, 25),
+             repeat(10, 140, 4, 65503) + repeat(10, 141, 9, 10),
+             repeat(15, 255, 31, 65535) + [(15, tm(254, 31)), (15, tm(255, 31))] * 10]
+    tail = saturation_frame(b, t + 40, lanes)
+
+    # a burst of all four lanes on bank 2 from empty FIFOs, so that none drops and bin 140 crosses 65535 in
+    # consecutive cycles
+    b.place(range(tail, tail + 16), [(10, tm(140, step % 32)) for step in range(64)])
+    end = tail + 15 + nw.GUARD_END + 1
+    b.end(end)
+    b.checks.append(check_saturation(2, {10, 12, 15}, [(5, 77)]))
+    t = b.ev(end + READOUT_GAP, "wait_frames")
+    t = b.reads(t, [nw.SATURATED, nw.IRQ_STATUS])
+    t = b.write(t, nw.IRQ_STATUS, 0x20)
+    t = b.read(t, nw.IRQ_STATUS)
+
+    # frame 3 is cut in its readout with a read-back pending and a clear in flight
     start = t + 40
     b.ready(start - 10, "credit", 100)
     scripted_frame(b, start, [start + 50, start + 130], [other(), other(), other()], start + 240)
@@ -1348,11 +1536,12 @@
     release = t + 20
     b.ev(release, "core_release", strict=True, start=True, phase=0)
     b.read(None, nw.READBACK_DATA)
+    b.read(None, nw.SATURATED)
     for cycle in range(release + 1, release + 40):
         for lane in range(4):
             b.word(cycle, lane, (cycle + lane) % 16, tm(cycle % 256, lane))
 
-    # frame 3 opens when the clear ends
+    # frame 4 opens when the clear ends
     first = release + 280
     t = b.reads(first - 10, [nw.STATUS, nw.READBACK_DATA])
     marks = [first, first + 100]
@@ -1370,7 +1559,7 @@
     t = b.counters(t + 100)
     t = b.reads(t, [nw.IRQ_STATUS, nw.LANE_OFFSET])
 
-    # frame 4 is open when the core is reset, then a command in the first cycle after
+    # frame 5 is open when the core is reset, then a command in the first cycle after
     start = t + 40
     b.start(start)
     b.marker(start + 20)
@@ -1386,7 +1575,7 @@
     t = b.counters(release + 100)
     t = b.reads(t + 200, [nw.STATUS, nw.DROP_IDLE])
 
-    # frame 5 overflows bank 1, then its stream waits at the last beat when the core is reset
+    # frame 6 overflows bank 1, then its stream waits at the last beat when the core is reset
     start = t + 40
     b.marker(start - 30)
     b.sc.group("cut", 100)
@@ -1411,7 +1600,7 @@
     t = b.counters(t)
     t = b.ready(t, "high")
 
-    # frame 6 after the third reset, with range drops on lane 0
+    # frame 7 after the third reset, with range drops on lane 0
     start = t + 60
     b.marker(start - 30)
     extra = [(zone, tm(250, zone)) for zone in range(16)] + [(zone, tm(1, zone)) for zone in range(16)]
@@ -1507,8 +1696,10 @@
     b.end(end)
     t = b.ev(end + READOUT_GAP, "wait_frames")
     t = b.counters(t)
-    b.reads(t, [nw.IRQ_STATUS, nw.STATUS])
-    return b
+    t = b.reads(t, [nw.IRQ_STATUS, nw.STATUS])
+
+    # a last frame that loses counts in zones 8, 9, 6 and 11
+    return saturation_tail(b, t, (8, 9, 6, 11))
 
 
 # RUN: ties
diff -ruN a/model/nw_model.py b/model/nw_model.py
--- a/model/nw_model.py
+++ b/model/nw_model.py
@@ -6,7 +6,7 @@
 BINS = 256
 FINE = 32
 MAGIC = 0x4E48
-VERSION = 0x01
+VERSION = 0x02
 SAT = 0xFFFF
 MASK32 = 0xFFFFFFFF
 
@@ -29,6 +29,7 @@
 DROP_RANGE = 0x094
 DROP_FULL = 0x098
 SHOTS = 0x0A8
+SATURATED = 0x0AC
 READBACK_ADDR = 0x100
 READBACK_DATA = 0x104
 
@@ -42,6 +43,8 @@
 IRQ_SEQ_ERROR = 4
 IRQ_OVERFLOW = 8
 IRQ_READBACK_ERROR = 16
+IRQ_SATURATED = 32
+IRQ_FIELD = 0x3F
 
 STATE_CLEARING = 0
 STATE_IDLE = 1
@@ -236,6 +239,10 @@
         self.counts = [[0] * BINS for _ in range(ZONES)]
         self.bases = [[None, None] for _ in range(ZONES)]
         self.fine = [[{}, {}] for _ in range(ZONES)]
+        self.lost = [False] * ZONES
+
+    def saturated(self):
+        return sum(1 << zone for zone in range(ZONES) if self.lost[zone])
 
     def candidates(self, zone, mask):
         return candidate_list(self.counts[zone], mask, self.ncand)
@@ -261,6 +268,8 @@
     def update(self, zone, corrected):
         coarse = corrected >> 5
         fine = corrected & 31
+        if self.counts[zone][coarse] == SAT:
+            self.lost[zone] = True
         self.counts[zone][coarse] = saturate(self.counts[zone][coarse] + 1)
         for slot in range(2):
             base = self.bases[zone][slot]
@@ -377,6 +386,7 @@
         self.counters = Counters()
         self.regs = self._reg_reset()
         self.irq_status = 0
+        self.saturated = 0
         self.in_reset = {"cfg": True, "tdc": True, "core": True}
         self.state = "reset"
         self.held = False
@@ -497,15 +507,16 @@
         self.word_forbidden.append((time - GUARD_END, time + EDGE_MARGIN - 1, "end guard"))
         self.marker_forbidden.append((time - MARKER_GUARD, time + EDGE_MARGIN, "end"))
         record = self.hist.record(self.frame_number, self.counters.value["shots"], self.active_masks)
+        saturated = self.hist.saturated()
         for zone in range(ZONES):
             self.hist.snapshot("close", zone, self.active_masks, counts=list(self.hist.counts[zone]),
-                               mask=self.active_masks[zone])
+                               mask=self.active_masks[zone], lost=self.hist.lost[zone])
         self.hist.clear()
         taint = self.frame_taint
         self.frame_taint = None
         self.state = "busy"
         mode = self.ready
-        self.readout = {"end": time, "record": record, "taint": taint, "high": None,
+        self.readout = {"end": time, "record": record, "saturated": saturated, "taint": taint, "high": None,
                         "drained": time + core_to_tdc(DRAIN_CYCLES) + 6,
                         "low": time + core_to_tdc(self.beats) - 2,
                         "all_high": mode[0] == "high", "taken": 0, "end_event": None}
@@ -537,6 +548,9 @@
         self.completed += 1
         self.counters.add("frames")
         self._irq(IRQ_FRAME_DONE)
+        self.saturated = readout["saturated"]
+        if self.saturated:
+            self._irq(IRQ_SATURATED)
         if readout["end_event"] is not None:
             readout["end_event"]["measure"] = readout["all_high"]
         if self.ready[0] == "credit":
@@ -682,6 +696,11 @@
             elif name == "shots":
                 self._need_certain(time, "SHOTS read", drain_ok=True, kind="opening")
             return self.counters.value[name], MASK32, "counter:" + name
+        if addr == SATURATED:
+            if self.in_reset["core"]:
+                self._fail("SATURATED read during a core reset")
+            self._need_certain(time, "SATURATED read", drain_ok=True, kind="readout")
+            return self.saturated, MASK32, "reg"
         if addr == READBACK_DATA:
             rb = self.readback
             if rb["pending"]:
@@ -709,7 +728,7 @@
                 self.counters.clear()
             return
         if addr == IRQ_STATUS:
-            self.irq_status &= ~(data & bytemask & 0x1F)
+            self.irq_status &= ~(data & bytemask & IRQ_FIELD)
             return
         if addr == READBACK_ADDR:
             self._readback_write(time, data, bytemask)
@@ -717,7 +736,7 @@
         if addr not in self.regs:
             return
         if addr == IRQ_ENABLE:
-            field = 0x1F
+            field = IRQ_FIELD
         elif LANE_OFFSET <= addr < LANE_OFFSET + 16:
             field = 0x3FFF
         else:
@@ -778,6 +797,7 @@
         self.frame_number = 0
         self.counters.clear()
         self.hist.clear()
+        self.saturated = 0
         self.waiting = True
         if self.readback["busy"]:
             self.readback.update(busy=False, error=True, pending=False)
@@ -1040,9 +1060,94 @@
     _expect("mask fine", mask[23 + 160], 0)
     _expect("mask fine other bank", mask[23], 0xFFFFFFFFFFFFFFFF)
     _expect("sext", (sext14(0x3FFF), sext14(0x2000), sext14(0x1FFF)), (-1, -8192, 8191))
+
+    # lost counts
+    hist = Histogram()
+    hist.counts[3][40] = SAT - 1
+    hist.update(3, 40 * 32 + 1)
+    _expect("65534 to 65535 loses nothing", (hist.counts[3][40], hist.saturated()), (SAT, 0))
+    hist.update(3, 40 * 32 + 2)
+    _expect("count lost at 65535", (hist.counts[3][40], hist.saturated()), (SAT, 1 << 3))
+    hist.counts[6][40] = SAT
+    hist.update(6, 41 * 32)
+    _expect("word neighbour at 65535", hist.saturated(), 1 << 3)
+    hist.counts[6][41] = SAT
+    hist.update(6, 41 * 32 + 31)
+    _expect("odd bin lost", hist.saturated(), (1 << 3) | (1 << 6))
+    hist.clear()
+    _expect("flags clear with the histogram", hist.saturated(), 0)
+    saturation_self_test()
     print("nw_model self-test passed")
 
 
+def saturation_self_test():
+    scenario = Scenario("self-test", 20000)
+    scenario.marker(400)
+    model = Model()
+    model._init(scenario, "L")
+
+    def event(time, kind, **args):
+        result = {}
+        model._event(Event(time, kind, **args), result)
+        return result
+
+    def read(time, addr):
+        return event(time, "read", addr=addr)["value"]
+
+    def frame(start, end, hits):
+        event(start, "start")
+        for zone, coarse, preset in hits:
+            model.hist.counts[zone][coarse] = preset
+            model._word(start + 10, 0, zone, coarse * 32)
+        event(end, "end")
+
+    event(2, "cfg_release")
+    event(12, "tdc_release")
+    event(22, "core_release")
+    model._marker(400)
+    _expect("ID", read(410, ID), 0x4E480302)
+    event(420, "write", addr=IRQ_ENABLE, data=MASK32)
+    _expect("IRQ_ENABLE width", read(430, IRQ_ENABLE), 0x3F)
+    event(440, "write", addr=IRQ_ENABLE, data=IRQ_SATURATED)
+    event(450, "write", addr=MASK + 4 * 2, data=40 | (40 << 8) | (1 << 16))
+
+    # frame 1: a masked bin and an odd bin lose a count, a bin reaches 65535 exactly
+    frame(500, 700, [(2, 40, SAT), (13, 201, SAT), (7, 90, SAT - 1)])
+    _expect("SATURATED during the stream", read(710, SATURATED), 0)
+    try:
+        read(1150, SATURATED)
+    except ModelError:
+        pass
+    else:
+        raise AssertionError("SATURATED read while the copy may be made must be refused")
+    _expect("SATURATED after frame 1", read(2000, SATURATED), (1 << 2) | (1 << 13))
+    _expect("IRQ_STATUS after frame 1", read(2010, IRQ_STATUS), IRQ_FRAME_DONE | IRQ_SATURATED)
+    _expect("cfg_irq from bit 5", event(2020, "irq")["value"], 1)
+    event(2030, "write", addr=IRQ_STATUS, data=IRQ_SATURATED)
+    _expect("bit 5 cleared by one", read(2040, IRQ_STATUS), IRQ_FRAME_DONE)
+    _expect("cfg_irq after clear", event(2050, "irq")["value"], 0)
+
+    # cfg reset and CLEAR_COUNTERS keep SATURATED
+    event(2100, "cfg_assert")
+    event(2140, "cfg_release")
+    event(2150, "write", addr=COMMAND, data=1)
+    _expect("SATURATED kept", read(2160, SATURATED), (1 << 2) | (1 << 13))
+    _expect("IRQ after cfg reset", (read(2170, IRQ_STATUS), read(2180, IRQ_ENABLE)), (0, 0))
+
+    # frame 2: flags cleared at frame open
+    frame(2300, 2500, [(2, 50, 10)])
+    _expect("SATURATED after frame 2", read(3800, SATURATED), 0)
+    _expect("no bit 5 after frame 2", read(3810, IRQ_STATUS), IRQ_FRAME_DONE)
+
+    # frame 3 saturates, then a core reset clears SATURATED but not IRQ_STATUS
+    frame(3900, 4100, [(15, 255, SAT)])
+    _expect("SATURATED after frame 3", read(5400, SATURATED), 1 << 15)
+    event(5500, "core_assert")
+    event(5530, "core_release")
+    _expect("SATURATED after core reset", read(5540, SATURATED), 0)
+    _expect("IRQ_STATUS after core reset", read(5550, IRQ_STATUS), IRQ_FRAME_DONE | IRQ_SATURATED)
+
+
 if __name__ == "__main__":
     if len(sys.argv) > 1 and sys.argv[1] not in ("--self-test",):
         print("usage: nw_model.py [--self-test]")
