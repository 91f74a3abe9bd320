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
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -136,7 +136,9 @@
         self.full_load = full_load
         self.fast = fast
         self.claim = claim
-        self.phase = phase
+        # None leaves WINDOW_PHASE unwritten, at the model's reset value
+        self.phase_written = phase is not None
+        self.phase = phase if self.phase_written else reset_phase()
 
     def references(self):
         # SLOT_REF and slot of each window
@@ -185,6 +187,8 @@
             ("CTRL", control),
             ("SLOT_REF", SLOT_REF & 0xFFFFFFFF),
         ]
+        if not self.phase_written:
+            before = [(name, value) for name, value in before if name != "WINDOW_PHASE"]
         after = [
             ("IRQ_STATUS", IRQ_ALL),
             ("CTRL", 0),
@@ -192,6 +196,12 @@
         return before, after
 
 
+def reset_phase():
+    import receiver
+
+    return receiver.RESET["WINDOW_PHASE"]
+
+
 def burst(channel, slot, delay, doppler, amplitude, phase, mmsi, latitude, longitude, speed, course, second, name):
     message = ais.position_report(mmsi, latitude, longitude, speed=speed, course=course,
                                   heading=int(course) % 360, second=second)
@@ -357,6 +367,14 @@
          stuffed_burst(4, 1, 0, 472.6, 0.0, 3000.0, 1.4, 366200000, 38.3, -9.4, 12.0, 85.0, 22, "b_beyond")],
         CENTRE, seed=17, phase=169, claim=claim_window_edge))
 
+    # The same messages from delays beyond 468.1 samples, with WINDOW_PHASE left at its reset value:
+    # both end more than 3.75 samples before the end of the window and decode.
+    cases.append(Case(
+        "window_edge_reset", "messages with four stuffed bits at delays of 471 and 470 samples, WINDOW_PHASE not written",
+        [stuffed_burst(4, 0, 0, 471.0, 0.0, 3000.0, 0.4, 366100000, 38.1, -9.2, 10.0, 80.0, 21, "a_471"),
+         stuffed_burst(4, 1, 0, 470.0, 0.0, 3000.0, 1.4, 366200000, 38.3, -9.4, 12.0, 85.0, 22, "b_470")],
+        CENTRE, seed=18, phase=None, claim=claim_window_edge_reset))
+
     # Strong bursts off the only timing phase, so the canceller's timing correction must move the
     # regeneration, each over a burst 15 dB weaker and 457 Hz away that decodes only after the
     # stronger one has been cancelled: 0.25 symbol late on channel A and 0.40 symbol early on
@@ -517,6 +535,12 @@
     return "the model decodes the message on channel A alone"
 
 
+def claim_window_edge_reset(expectations, watch):
+    if [name for name, _ in expectations["messages"]] != ["a_471", "b_470"]:
+        raise RuntimeError("window_edge_reset: both messages must decode at the reset phase")
+    return "the model decodes both messages at the reset phase {}".format(reset_phase())
+
+
 def rounds_of(expectations):
     return {name: round_index for (name, _), round_index in zip(expectations["messages"], expectations["rounds"])}
 
--- a/tb/aisrx_tb.sv
+++ b/tb/aisrx_tb.sv
@@ -204,6 +204,7 @@
     int      lanes;
     bit      verbose;
     bit      tck_on;
+    bit      window_reset;
 
     // register mirror and the irq checks that follow it
     logic [31:0] mirror [REGISTERS];
@@ -251,6 +252,7 @@
     logic [31:0] case_dopp_step;
     logic [31:0] case_threshold;
     logic [31:0] sample_memory [MAX_SAMPLES];
+    string       case_folder;
 
     // messages read from the FIFO
     int          received_count;
@@ -350,7 +352,7 @@
         case (index)
             0:       return ID_VALUE;
             2:       return 32'h0000_0008 | (32'(lanes) << 8);
-            7:       return 32'd165;
+            7:       return 32'd218;
             8:       return 32'h0008_0120;
             9:       return 32'h0000_EE73;
             10:      return 32'd599;
@@ -815,9 +817,9 @@
             word_tolerance[word] = 0;
         end
 
-        handle = $fopen({"tests/cases/", name, "/case.txt"}, "r");
+        handle = $fopen({case_folder, "/", name, "/case.txt"}, "r");
         if (handle == 0) begin
-            fail({"case tests/cases/", name, "/case.txt is missing"});
+            fail({"case ", case_folder, "/", name, "/case.txt is missing"});
             return;
         end
         while ($fgets(line, handle) > 0) begin
@@ -901,7 +903,7 @@
 
         // the search that the case configures
         case_slot_ref = 0;
-        case_window_phase = 165;
+        case_window_phase = 218;
         case_search = 32'h0008_0220;
         case_dopp_start = 32'h0000_EF9C;
         case_dopp_step = 32'd1199;
@@ -921,7 +923,7 @@
             fail($sformatf("case %s has %0d samples, %0d windows, %0d segments", name, case_samples, case_windows, segment_count));
             return;
         end
-        $readmemh({"tests/cases/", name, "/samples.hex"}, sample_memory, 0, case_samples - 1);
+        $readmemh({case_folder, "/", name, "/samples.hex"}, sample_memory, 0, case_samples - 1);
         loaded = 1;
     endtask
 
@@ -1919,7 +1921,7 @@
         axi_write(IRQ_STATUS, 32'hFFFF_FFFF);
         expect_read(IRQ_STATUS, 32'h0);
         repeat (8) begin
-            axi_write(WINDOW_PHASE, 32'd165);
+            axi_write(WINDOW_PHASE, 32'd218);
             axi_read(WINDOW_PHASE, data);
         end
 
@@ -1948,9 +1950,9 @@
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
@@ -1977,7 +1979,7 @@
         axi_write(SEARCH_CFG, 32'h0001_0204);
         axi_read(SAMPLE_COUNT, count);
         axi_write(SLOT_REF, count - SLOT_SAMPLES);
-        feed_pattern(4 * (WINDOW_SAMPLES + 165 - SLOT_SAMPLES + 2), FAST_SPACING);
+        feed_pattern(4 * (WINDOW_SAMPLES + 218 - SLOT_SAMPLES + 2), FAST_SPACING);
         start = cycle;
         do begin
             wait_cycles(POLL_CYCLES);
@@ -2375,6 +2377,75 @@
         check_reset_state("resets end");
     endtask
 
+    // A core reset alone while samples arrive and WINDOW_PHASE holds a written value, with a read
+    // of it waiting for the core. The first access after the reset reads the reset value, and a
+    // window at that phase then holds messages from beyond a delay of 468.1 samples.
+    task automatic test_window_reset();
+        logic [31:0] data;
+        logic [31:0] count;
+        logic [31:0] previous;
+        int waited;
+        bit ok;
+
+        // samples and register traffic
+        axi_write(WINDOW_PHASE, 32'd200);
+        axi_write(CTRL, ENABLE);
+        feed_stop = 0;
+        feed_done = 0;
+        fork
+            begin
+                while (!feed_stop) begin
+                    feed_pattern(4, FAST_SPACING);
+                end
+                feed_done = 1;
+            end
+        join_none
+        axi_read(SAMPLE_COUNT, previous);
+        for (int index = 0; index < 8; index++) begin
+            wait_cycles(40 * FAST_SPACING);
+            axi_write(DOPP_STEP, 32'(index + 1));
+            expect_read(WINDOW_PHASE, 32'd200);
+            axi_read(SAMPLE_COUNT, count);
+            if (count == previous) begin
+                fail($sformatf("SAMPLE_COUNT stays at %0d while samples arrive", count));
+            end
+            previous = count;
+        end
+
+        // core reset with a read waiting for the core
+        axi_acquire();
+        axi_sync();
+        s_axi_araddr = WINDOW_PHASE;
+        s_axi_arvalid = 1'b1;
+        waited = 0;
+        do begin
+            aclk_step();
+            waited++;
+        end while (!seen_arready && waited < AXI_TIMEOUT);
+        s_axi_arvalid = 1'b0;
+        #(1.0);
+        rst_n = 1'b0;
+        irq_checks_on = 0;
+        mirror_reset();
+        axi_read_response(0, data, ok);
+        axi_release();
+        expect_equal("WINDOW_PHASE read waiting for the core when the core reset began", data, 32'h0);
+
+        // first access after the reset
+        wait_cycles(40);
+        #(2.2);
+        core_reset_release_with_access(0, WINDOW_PHASE, 32'h0, data);
+        irq_checks_on = 1;
+        expect_equal("WINDOW_PHASE in the first access after the core reset", data, reset_value(7));
+        $display("FIGURE window_phase_reset %0d", data);
+        feed_stop = 1;
+        wait (feed_done);
+        check_reset_state("after the core reset in mid-traffic");
+
+        // no write moves the window from the reset phase
+        test_case("window_edge_reset", 1, HOOK_NONE);
+    endtask
+
     // Update-DR loads START at the falling edge, after the core reset has begun
     task automatic mbist_start_then_core_reset();
         logic tdo;
@@ -2651,6 +2722,7 @@
             "delays":        return 2500000;
             "fifo_overflow": return 6000000;
             "workload":      return 4000000;
+            "window_reset":  return 1000000;
             "off_grid":      return 3000000;
             "collision":     return 2500000;
             "single":        return 2000000;
@@ -2704,6 +2776,11 @@
         if (!$value$plusargs("test=%s", test)) begin
             test = "regs";
         end
+        if (!$value$plusargs("cases=%s", case_folder)) begin
+            case_folder = "tests/cases";
+        end
+        // +window_reset adds the run of that name after another
+        window_reset = $test$plusargs("window_reset");
         tck_on = test == "resets" || test == "mbist" || test == "tap_noclk";
         half_ns = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
         cycle_ns = 2.0 * half_ns;
@@ -2713,8 +2790,10 @@
             run_core_clocks();
             run_test_clock();
             begin
-                #(real'(cycle_limit(test)) * cycle_ns);
-                $display("ERROR: watchdog, run %s still going after %0d cycles", test, cycle_limit(test));
+                longint limit;
+                limit = cycle_limit(test) + (window_reset ? cycle_limit("window_reset") : 0);
+                #(real'(limit) * cycle_ns);
+                $display("ERROR: watchdog, run %s still going after %0d cycles", test, limit);
                 $display("BENCH FAIL");
                 $finish;
             end
@@ -2730,6 +2809,11 @@
         jtag_trst_n = 1'b1;
         repeat (10) @(posedge clk);
         armed = 1;
+        if (window_reset || test == "window_reset") begin
+            logic [31:0] phase;
+            axi_read(WINDOW_PHASE, phase);
+            expect_equal("WINDOW_PHASE in the first access after the reset", phase, reset_value(7));
+        end
         begin
             logic [31:0] status;
             axi_read(STATUS, status);
@@ -2774,6 +2858,8 @@
             "mbist":         test_mbist();
             "tap_noclk":     test_tap_noclk();
             "workload":      test_workload();
+            "window_reset":  test_window_reset();
+            "window_edge_reset": test_case("window_edge_reset", 1, HOOK_NONE);
             "record_store":  begin
                 test_record_store();
                 test_scheduled_case("late_record");
@@ -2781,6 +2867,9 @@
             end
             default:         fail({"unknown test ", test});
         endcase
+        if (window_reset) begin
+            test_window_reset();
+        end
 
         repeat (20) @(posedge clk);
         errors += assertion_errors;
