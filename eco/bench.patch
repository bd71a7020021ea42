diff -ru a/tb/halyard_alf_tb.sv b/tb/halyard_alf_tb.sv
--- a/tb/halyard_alf_tb.sv
+++ b/tb/halyard_alf_tb.sv
@@ -92,14 +92,29 @@
   localparam int SCENARIO_BETWEEN = 4;
   localparam int SCENARIO_RESTART = 5;
   localparam int SCENARIO_DRAIN = 6;
+  localparam int SCENARIO_RUN_AHEAD = 7;
+  localparam int SCENARIO_STAND = 8;
   localparam int RESYNC_LINES = 64;
   localparam int RESYNC_FIXED = 21;
+  localparam int RESYNC_EXTENSION = 8;
   localparam logic [31:0] NONE = 32'hFFFF_FFFF;
   localparam int WAIT_CHECK_CYCLES = 300;
   localparam int STALL_SEEN_CYCLES = 200;
   localparam int DRAIN_HOLD_CYCLES = 1500;
   localparam int AHEAD_LIMIT = SEGMENT_BEATS + 2;
 
+  // Reset cases with lines after the tag comparisons: the first register access after the reset, and the
+  // sources that offer their beat as it falls. Such a case stops waiting, and fails, once no port has
+  // moved for three segments' work.
+  localparam int ACCESS_NONE = 0;
+  localparam int ACCESS_STATUS = 1;
+  localparam int ACCESS_ERRORS = 2;
+  localparam int ACCESS_DROPPED = 3;
+  localparam int ACCESS_WRITE = 4;
+  localparam logic [31:0] OFFER_BAND = 32'h1;
+  localparam logic [31:0] OFFER_CORE = 32'h2;
+  localparam longint GIVE_UP_CYCLES = 3 * SEGMENT_CYCLES;
+
   // Ports
   logic clk;
   logic rst_n;
@@ -298,6 +313,10 @@
   int step_core [0:15];
   bit seek_checks;
   bit seek_reported;
+  bit resync_extended;
+  int extension;
+  bit first_access_done;
+  int frame_mismatches;
 
   // Solver frames as the solver counts them, and the band's run-ahead
   int solver_open;
@@ -414,7 +433,7 @@
     $readmemh({"tests/cases/", case_name, "/resync.hex"}, resync);
     scenario = int'(resync[0]);
     resync_steps = int'(resync[20]);
-    if (scenario < SCENARIO_BAND_DONE || scenario > SCENARIO_DRAIN || resync_steps < 1 || resync_steps > 16) begin
+    if (scenario < SCENARIO_BAND_DONE || scenario > SCENARIO_STAND || resync_steps < 1 || resync_steps > 16) begin
       finish_run($sformatf("case %s has no readable resync.hex", case_name));
       return;
     end
@@ -422,6 +441,24 @@
       step_band[k] = int'(resync[RESYNC_FIXED + 2 * k]);
       step_core[k] = int'(resync[RESYNC_FIXED + 2 * k + 1]);
     end
+
+    // Lines after the tag comparisons: resets, first access, band stop and offers
+    extension = RESYNC_FIXED + 2 * resync_steps;
+    resync_extended = resync[extension] != NONE;
+    if (resync_extended && (extension + RESYNC_EXTENSION > RESYNC_LINES
+                            || resync[extension + RESYNC_EXTENSION - 1] == NONE)) begin
+      finish_run($sformatf("case %s has a short resync.hex", case_name));
+      return;
+    end
+    if (!resync_extended && scenario > SCENARIO_DRAIN) begin
+      finish_run($sformatf("case %s names procedure %0d without its lines", case_name, scenario));
+      return;
+    end
+    if (resync_extended) begin
+      $display("[%s] resets %0d (1 both), first access %0d raised in reset %0d, expected to read 0x%08h; band beats %0d to %0d taken at the reset, core beat %0d",
+               test_name, resync[extension], resync[extension + 1], resync[extension + 2], resync[extension + 3],
+               resync[extension + 4], resync[extension + 5], resync[extension + 6]);
+    end
     $display("[%s] reset in frame %0d with band beat %0d to %0d, core beat %0d to %0d and %0d to %0d solver words taken; the ports run from band beat %0d and core beat %0d (frame %0d), DROPPED %0d",
              test_name, resync[1], resync[2], resync[3], resync[4], resync[5], resync[6], resync[7], resync[10],
              resync[11], resync[12], resync[13]);
@@ -960,12 +997,21 @@
           fail($sformatf("solver word %0d beyond the %0d expected: %h", sol_index, words_known, sol_data));
         end else begin
           if (sol_data !== expect_words[sol_index]) begin
-            fail($sformatf("solver word %0d (frame %0d, class %0d, word %0d): got %h, expected %h", sol_index,
-                           sol_index / FRAME_WORDS, (sol_index % FRAME_WORDS) / 19, sol_index % 19, sol_data,
-                           expect_words[sol_index]));
+            if (!resync_extended || frame_mismatches == 0) begin
+              fail($sformatf("solver word %0d (frame %0d, class %0d, word %0d): got %h, expected %h", sol_index,
+                             sol_index / FRAME_WORDS, (sol_index % FRAME_WORDS) / 19, sol_index % 19, sol_data,
+                             expect_words[sol_index]));
+            end
+            frame_mismatches++;
           end
           sol_index++;
           if (sol_index % FRAME_WORDS == 0) begin
+            // Cases with extra lines name a wrong frame once, so that the case still runs to its end
+            if (resync_extended && frame_mismatches > 1) begin
+              fail($sformatf("frame %0d: %0d of %0d solver words differ", sol_index / FRAME_WORDS - 1,
+                             frame_mismatches, FRAME_WORDS));
+            end
+            frame_mismatches = 0;
             frame_done_cycle[sol_index / FRAME_WORDS - 1] = cycle;
             if (sol_index / FRAME_WORDS < frames) begin
               ahead_at_drain_end[sol_index / FRAME_WORDS - 1] = band_next - band_frame_start[sol_index / FRAME_WORDS];
@@ -1753,6 +1799,10 @@
     step_count = 0;
     seek_checks = 0;
     seek_reported = 0;
+    resync_extended = 0;
+    extension = 0;
+    first_access_done = 0;
+    frame_mismatches = 0;
     solver_open = 0;
     solver_voided = 0;
     expect_dropped = -1;
@@ -1800,17 +1850,39 @@
     end
   endtask
 
+  // First register access after the reset, checked against the value of resync.hex. A write of 1 to
+  // ERRORS.RESET is the host's first step, so the start sequence need not find RESET set after it.
+  task automatic reset_first_access(int kind, logic [31:0] expected);
+    real raised_ns;
+    raised_ns = $realtime;
+    case (kind)
+      ACCESS_STATUS: expect_status(expected, STATUS_ALL, "read first after the reset");
+      ACCESS_ERRORS: csr_expect(REG_ERRORS, expected, '1, "ERRORS read first after the reset");
+      ACCESS_DROPPED: csr_expect(REG_DROPPED, expected, '1, "DROPPED read first after the reset");
+      default: begin
+        csr_set(REG_ERRORS, ERRORS_RESET);
+        resets_at_start = clk_resets;
+        csr_expect(REG_ERRORS, expected, '1, "ERRORS after a write of 1 to ERRORS.RESET first after the reset");
+      end
+    endcase
+    $display("[%s] first register access %0d after the reset done %0.1f ns after it was asked for, cycle %0d",
+             test_name, kind, $realtime - raised_ns, cycle);
+    first_access_done = 1;
+  endtask
+
   // A waiting port stands at its beat with ready low, and takes it only once the other port waits
   task automatic check_waiting(bit band, int index);
     if (band) begin
-      wait (band_next > index || (band_next == index && band_offering));
+      wait (band_next > index || (band_next == index && band_offering)
+            || (resync_extended && cycle - progress_cycle > GIVE_UP_CYCLES));
       wait_cycles(WAIT_CHECK_CYCLES);
       if (band_next != index || band_ready !== 1'b0) begin
         fail($sformatf("band port at beat %0d with band_ready %b, where it waits at beat %0d", band_next,
                        band_ready, index));
       end
     end else begin
-      wait (core_next > index || (core_next == index && core_offering));
+      wait (core_next > index || (core_next == index && core_offering)
+            || (resync_extended && cycle - progress_cycle > GIVE_UP_CYCLES));
       wait_cycles(WAIT_CHECK_CYCLES);
       if (core_next != index || core_ready !== 1'b0) begin
         fail($sformatf("core port at beat %0d with core_ready %b, where it waits at beat %0d", core_next,
@@ -1824,6 +1896,12 @@
   task automatic reset_into_resync();
     int lock;
     bit hold_band;
+    bit both;
+    int access;
+    bit access_in_reset;
+    both = resync_extended && resync[extension] != 0;
+    access = resync_extended ? int'(resync[extension + 1]) : ACCESS_NONE;
+    access_in_reset = access != ACCESS_NONE && resync[extension + 2] != 0;
     if (band_next < int'(resync[2]) || band_next > int'(resync[3]) || core_next < int'(resync[4])
         || core_next > int'(resync[5]) || sol_index < int'(resync[6]) || sol_index > int'(resync[7])) begin
       fail($sformatf("reset point missed: band beat %0d (%0d to %0d), core beat %0d (%0d to %0d), solver word %0d (%0d to %0d)",
@@ -1832,7 +1910,10 @@
     end
     $display("[%s] rst_n at band beat %0d, core beat %0d, solver word %0d, cycle %0d", test_name, band_next,
              core_next, sol_index, cycle);
-    assert_reset(1'b1, 1'b0);
+    if (both) begin
+      $display("[%s] cfg_rst_n with it", test_name);
+    end
+    assert_reset(1'b1, both);
 
     // Sources go on in order, or start again at a frame's first beat
     if (resync[8] != NONE) begin
@@ -1850,6 +1931,7 @@
     // Expect the frames from the one that the ports agree on
     lock = int'(resync[12]);
     sol_index = lock * FRAME_WORDS;
+    frame_mismatches = 0;
     drain_seen = lock;
     replay_base = lock;
     band_frame_begun = lock;
@@ -1860,9 +1942,24 @@
     step_count = resync_steps;
     seek_checks = 1;
     expect_errors = resync[15];
+    first_access_done = access == ACCESS_NONE;
+    if (access_in_reset) begin
+      fork
+        reset_first_access(access, resync[extension + 3]);
+      join_none
+    end
     #(RESET_MIN_NS);
-    release_reset(1'b1, 1'b0);
+    release_reset(1'b1, both);
+    if (access != ACCESS_NONE && !access_in_reset) begin
+      reset_first_access(access, resync[extension + 3]);
+    end
     wait_cleared();
+    wait (first_access_done);
+
+    // Put back the idle shares that an offer at the reset set to 0
+    if (resync_extended) begin
+      set_traffic(case_name);
+    end
     start_ports(lock, 1'b0);
     expect_dropped = int'(resync[13]);
     expect_voided = int'(resync[17]);
@@ -1878,7 +1975,15 @@
              hold_band ? "core" : "band", hold_band ? resync[19] : resync[18], cycle);
     band_limit = band_count;
     core_limit = core_count;
-    wait_words(expect_count);
+    if (resync_extended) begin
+      wait (sol_index >= expect_count || cycle - progress_cycle > GIVE_UP_CYCLES);
+      if (sol_index < expect_count) begin
+        fail($sformatf("no transfer for %0d cycles with %0d of %0d solver words taken (band beat %0d, core beat %0d)",
+                       GIVE_UP_CYCLES, sol_index, expect_count, band_next, core_next));
+      end
+    end else begin
+      wait_words(expect_count);
+    end
     close_run();
     $display("[%s] case %s: %0d frames drained after the reset, %0d voided by the solver, %0d failures so far",
              test_name, case_name, frames - lock, solver_voided, failures);
@@ -1925,6 +2030,23 @@
         wait_words((frame + 1) * FRAME_WORDS);
         wait_cycles(50 + random_below(STALL_SEEN_CYCLES));
       end
+      SCENARIO_RUN_AHEAD: begin
+        // Cores part-way through the frame, band let run until its port stops. The stall counts only from
+        // the fewest beats that the port may take, so that a pause on the way is not taken for the stop.
+        band_limit = band_count;
+        core_limit = int'(resync[extension + 6]);
+        wait ((band_next >= int'(resync[extension + 4]) && core_next >= core_limit)
+              || cycle - progress_cycle > GIVE_UP_CYCLES);
+        wait_band_stall(int'(resync[extension + 5]));
+        wait_cycles(random_below(2000));
+      end
+      SCENARIO_STAND: begin
+        // Both sources stopped at given beats
+        band_limit = int'(resync[extension + 4]);
+        core_limit = int'(resync[extension + 6]);
+        wait ((band_next >= band_limit && core_next >= core_limit) || cycle - progress_cycle > GIVE_UP_CYCLES);
+        wait_cycles(STALL_SEEN_CYCLES + random_below(STALL_SEEN_CYCLES));
+      end
       default: begin
         // During the drain
         band_limit = band_count;
@@ -1934,7 +2056,30 @@
       end
     endcase
     pause_entry_writer();
+
+    // The band port stops where the interface says, and the named sources offer their beat at the edge
+    // before the reset falls, so that the reset refuses it. The limits change off the edge, so that the
+    // datapath sees them at the next one.
+    if (resync_extended) begin
+      @(negedge clk);
+      if (band_next < int'(resync[extension + 4]) || band_next > int'(resync[extension + 5])) begin
+        fail($sformatf("band port stopped with %0d band beats taken, expected %0d to %0d", band_next,
+                       resync[extension + 4], resync[extension + 5]));
+      end
+      if ((resync[extension + 7] & OFFER_BAND) != 0) begin
+        band_idle_percent = 0;
+        band_limit = band_next + 1;
+      end
+      if ((resync[extension + 7] & OFFER_CORE) != 0) begin
+        core_idle_percent = 0;
+        core_limit = core_next + 1;
+      end
+    end
     at_random_point();
+    if (resync_extended && resync[extension + 7] != 0) begin
+      $display("[%s] band source offering %0d, core source offering %0d as the reset falls", test_name,
+               band_offering, core_offering);
+    end
     reset_into_resync();
   endtask
 
@@ -2032,6 +2177,25 @@
     end
   endtask
 
+  // resync_short: the reset cases of short next frames, of the reset at a segment's first, middle and last
+  // beat and in a drain, and of both resets together, each with a register access first after the reset
+  task automatic run_resync_short();
+    string names [8];
+    names = '{"resync_next_one", "resync_next_two", "resync_next_three", "resync_first_beat", "resync_mid_segment",
+              "resync_last_beat", "resync_drain_short", "resync_both_short"};
+    for (int i = 0; i < 8 && !finished; i++) begin
+      run_resync_case(names[i]);
+    end
+  endtask
+
+  // resync_all: the resync run and then the resync_short run in one simulation, for a list of twelve runs
+  task automatic run_resync_all();
+    run_resync();
+    if (!finished) begin
+      run_resync_short();
+    end
+  endtask
+
   // Reset runs
   `include "runs_reset.svh"
 
@@ -2055,7 +2219,9 @@
         sol_ready_percent = 90;
       end
       "registers", "reset_clk", "reset_cfg", "reset_both", "start_caught", "resync_band_done", "resync_core_done",
-        "resync_mid", "resync_between", "resync_restart", "resync_drain", "resync_wrap": begin
+        "resync_mid", "resync_between", "resync_restart", "resync_drain", "resync_wrap", "resync_next_one",
+        "resync_next_two", "resync_next_three", "resync_first_beat", "resync_mid_segment", "resync_last_beat",
+        "resync_drain_short", "resync_both_short": begin
         band_idle_percent = 10;
         core_idle_percent = 10;
         sol_ready_percent = 80;
@@ -2242,6 +2408,10 @@
         "resync": run_resync();
         "resync_band_done", "resync_core_done", "resync_mid", "resync_between", "resync_restart", "resync_drain",
           "resync_wrap": run_resync_case(test_name);
+        "resync_short": run_resync_short();
+        "resync_all": run_resync_all();
+        "resync_next_one", "resync_next_two", "resync_next_three", "resync_first_beat", "resync_mid_segment",
+          "resync_last_beat", "resync_drain_short", "resync_both_short": run_resync_case(test_name);
         "start_caught": run_start_caught();
         "band_ahead": run_band_ahead();
         default: begin
