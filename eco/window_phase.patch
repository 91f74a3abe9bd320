--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -170,7 +170,7 @@
       cfg_force_rounds   <= 1'b0;
       cfg_slot_ref       <= '0;
       cfg_slot_ref_write <= 1'b0;
-      cfg_window_phase   <= 11'd165;
+      cfg_window_phase   <= 11'd218;
       cfg_hyp_count      <= 7'd32;
       cfg_phase_log2     <= 3'd1;
       cfg_rounds         <= 4'd8;
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -38,7 +38,7 @@
     "IRQ_STATUS": 0,
     "IRQ_ENABLE": 0,
     "SLOT_REF": 0,
-    "WINDOW_PHASE": 165,
+    "WINDOW_PHASE": 218,
     "SEARCH_CFG": 0x00080120,
     "DOPP_START": 0xEE73,
     "DOPP_STEP": 599,
@@ -312,7 +312,7 @@
     # software moves SLOT_REF after each window: one run per grid up to the
     # close of the next window, messages merged into a FIFO that is never read
     writes = dict(case["before"])
-    phase = writes.get(0x01C, 165)
+    phase = writes.get(0x01C, 218)
     references = [writes[0x018]] + [reference for _, reference in sorted(case["moves"])]
     merged = None
     for index, reference in enumerate(references):
--- a/tb/aisrx_tb.sv
+++ b/tb/aisrx_tb.sv
@@ -350,7 +350,7 @@
         case (index)
             0:       return ID_VALUE;
             2:       return 32'h0000_0008 | (32'(lanes) << 8);
-            7:       return 32'd165;
+            7:       return 32'd218;
             8:       return 32'h0008_0120;
             9:       return 32'h0000_EE73;
             10:      return 32'd599;
@@ -901,7 +901,7 @@
 
         // the search that the case configures
         case_slot_ref = 0;
-        case_window_phase = 165;
+        case_window_phase = 218;
         case_search = 32'h0008_0220;
         case_dopp_start = 32'h0000_EF9C;
         case_dopp_step = 32'd1199;
@@ -1919,7 +1919,7 @@
         axi_write(IRQ_STATUS, 32'hFFFF_FFFF);
         expect_read(IRQ_STATUS, 32'h0);
         repeat (8) begin
-            axi_write(WINDOW_PHASE, 32'd165);
+            axi_write(WINDOW_PHASE, 32'd218);
             axi_read(WINDOW_PHASE, data);
         end
 
@@ -1948,9 +1948,9 @@
         axi_read(SAMPLE_COUNT, count);
         axi_write(SLOT_REF, count - SLOT_SAMPLES);
         expect_read(STATUS, SLOT_VALID, SLOT_VALID | SEARCHING);
-        feed_pattern(4 * (WINDOW_SAMPLES + 165 - SLOT_SAMPLES + 2), FAST_SPACING);
+        feed_pattern(4 * (WINDOW_SAMPLES + 218 - SLOT_SAMPLES + 2), FAST_SPACING);
         wait_cycles(CHANNELIZER_LATENCY + 100);
-        expect_read(SAMPLE_COUNT, count + WINDOW_SAMPLES + 165 - SLOT_SAMPLES + 2);
+        expect_read(SAMPLE_COUNT, count + WINDOW_SAMPLES + 218 - SLOT_SAMPLES + 2);
         expect_read(IRQ_STATUS, WINDOW_DONE);
         if (!irq) begin
             fail("irq low with WINDOW_DONE enabled and set");
@@ -1977,7 +1977,7 @@
         axi_write(SEARCH_CFG, 32'h0001_0204);
         axi_read(SAMPLE_COUNT, count);
         axi_write(SLOT_REF, count - SLOT_SAMPLES);
-        feed_pattern(4 * (WINDOW_SAMPLES + 165 - SLOT_SAMPLES + 2), FAST_SPACING);
+        feed_pattern(4 * (WINDOW_SAMPLES + 218 - SLOT_SAMPLES + 2), FAST_SPACING);
         start = cycle;
         do begin
             wait_cycles(POLL_CYCLES);
