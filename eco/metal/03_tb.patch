LOCKCFG reset value of release 1.4: the top-level testbench, with the delay-step case at the reset values

--- a/tb/tru_tb.sv
+++ b/tb/tru_tb.sv
@@ -63,7 +63,7 @@
     localparam int C_LOSS0 = 13;
     localparam int C_LOSS1 = 14;
 
-    localparam int LOCKCFG_RESET = 16'h8040;
+    localparam int LOCKCFG_RESET = 16'hF110;
     localparam int THRESH_MAX = 4095;
 
     // Ports
@@ -370,6 +370,7 @@
         longint last;
         int     e;
         int     id;
+        int     block;
     } update_t;
 
     update_t pending [$];
@@ -494,6 +495,16 @@
     int lock_run_held = 0;
     int lock_mixed_read = 0;
 
+    // Evaluations at which LOCK first rose and, from a step's first block
+    // on, the first window above THRESH and the next rise
+    int lock_first_rise [2];
+    int lock_first_rise_block [2];
+    int step_block [2];
+    int step_fail_window [2];
+    int step_fail_block [2];
+    bit step_fail_fell [2];
+    int step_rise_window [2];
+
     function automatic void push_lock_history(int s, longint lo, longint hi, int id);
         lock_t h;
         h.s = s;
@@ -520,7 +531,7 @@
     endfunction
 
     // A window's error at the edge at which ERROR takes it, with THRESH and COUNT from before that edge
-    function automatic void lock_evaluate(int s, longint lo, longint hi, int e, int id);
+    function automatic void lock_evaluate(int s, longint lo, longint hi, int e, int id, int block);
         int cfg;
         int thresh;
         int count;
@@ -545,10 +556,21 @@
             if (count != 0 && run_count[s] >= count && !locked[s]) begin
                 locked[s] = 1'b1;
                 lock_rises[s]++;
+                if (lock_first_rise[s] < 0) begin
+                    lock_first_rise[s] = lock_evaluations[s];
+                    lock_first_rise_block[s] = block;
+                end
+                if (step_fail_window[s] >= 0 && step_rise_window[s] < 0)
+                    step_rise_window[s] = lock_evaluations[s];
             end
         end else begin
             if (thresh == THRESH_MAX)
                 lock_max_failed++;
+            if (step_block[s] >= 0 && block >= step_block[s] && step_fail_window[s] < 0) begin
+                step_fail_window[s] = lock_evaluations[s];
+                step_fail_block[s] = block;
+                step_fail_fell[s] = locked[s];
+            end
             run_count[s] = 0;
             if (locked[s]) begin
                 locked[s] = 1'b0;
@@ -559,8 +581,8 @@
                 loss_id[s] = id;
             end
         end
-        trace_note($sformatf("lane %0d error %0d against THRESH %0d COUNT %0d: run %0d, LOCK %0d",
-                             s, e, thresh, count, run_count[s], locked[s]));
+        trace_note($sformatf("lane %0d block %0d error %0d against THRESH %0d COUNT %0d: run %0d, LOCK %0d",
+                             s, block, e, thresh, count, run_count[s], locked[s]));
         push_lock_history(s, lo, hi, id);
     endfunction
 
@@ -1206,12 +1228,13 @@
         return vector_angle(cr, ci);
     endfunction
 
-    function automatic void schedule_update(int s, longint last, int e, int id);
+    function automatic void schedule_update(int s, longint last, int e, int id, int block);
         update_t u;
         u.lane = s;
         u.last = last;
         u.e = e;
         u.id = id;
+        u.block = block;
         if (lat_known) begin
             u.lo = last + lat - 1;
             u.hi = u.lo;
@@ -1232,7 +1255,7 @@
         loop_step(acc[s], integ[s], u.e, gain & 31, (gain >> 8) & 31, ((rw_value(A_CTRL, u.lo) >> (2 + s)) & 1) == 1);
         push_loop_history(s, u.lo, u.hi, u.id);
         trace_note($sformatf("lane %0d slope %0d integ %0d", s, slope_of(s), integ[s]));
-        lock_evaluate(s, u.lo, u.hi, u.e, u.id);
+        lock_evaluate(s, u.lo, u.hi, u.e, u.id, u.block);
         applied.push_back(u);
     endfunction
 
@@ -1678,7 +1701,7 @@
                 pr_used[f.slot][s] = 1'b1;
                 win_lane_used[s]++;
                 count_event(C_WIN_OK0 + s, f.start, f.last + 120, 1'b0);
-                schedule_update(s, f.last, f.e[s], f.id[s]);
+                schedule_update(s, f.last, f.e[s], f.id[s], f.lane_block[s]);
             end else begin
                 count_event(C_WIN_LATE0 + s, f.start, f.last + 120, 1'b0);
             end
@@ -2384,13 +2407,21 @@
 
     // 2 delay_step
 
+    // Stream 1 steps from delay 0 to 0.4 samples in block 16 of the step case
+    localparam int STEP_BLOCK = 16;
+    localparam int STEP_RELOCK_WINDOWS = 45;
+
     task automatic run_delay_step();
         longint first;
+        longint last;
+        longint at_edge;
         int value;
+        int relock;
+        bit moved;
         begin_run("step", 6, 40000);
 
-        // The settled loops of this case show |e| up to about 120 at times, so THRESH is 128 here
-        write_reg(A_LOCKCFG, lockcfg(8, 128));
+        // LOCKCFG keeps its reset value
+        step_block[1] = STEP_BLOCK;
         forbid_zero[0] = 1'b1;
         forbid_zero[1] = 1'b1;
         auto_on = 1'b1;
@@ -2398,25 +2429,67 @@
         smp_stop[0] = 48 * 124;
         smp_stop[1] = 48 * 124;
         start_both(1);
+        moved = 1'b0;
         /* verilator unroll_disable */
         while (pairs_seen < 76) begin
             wait_more_pairs(1);
+            // While stream 1 counts its way back to LOCK after the step, a
+            // GAIN1 write of its own value in the first cycle of an update
+            // moves an evaluation one edge later, so that two evaluations lie
+            // an odd number of cycles apart. It comes at a run count of 6, so
+            // that a run count read wrong there would raise LOCK early.
+            if (pairs_seen > STEP_BLOCK + 2 && !moved && lat_known && !locked[1] && run_count[1] == 6) begin
+                next_flight(1, last);
+                at_edge = last + lat - 1;
+                write_at(A_GAIN1, 16'h0703, at_edge - 2);
+                wait_cycle(at_edge + 6);
+                wait_commands();
+                moved = 1'b1;
+            end
             if (pairs_seen < 76) begin
                 read_reg(A_LOCK);
                 read_reg(A_LOSS0);
                 read_reg(A_LOSS1);
             end
         end
+        if (!moved)
+            fail("the GAIN1 write that moves an evaluation of stream 1 was not made");
         expect_settled(0, 102, 100);
         expect_settled(1, 410, 100);
         if (!lat_known)
             fail("loop latency not measured");
 
+        // Stream 0 locks from reset and keeps it
+        note($sformatf("stream 0: LOCK rose at window %0d (block %0d), %0d rises, LOSS0 counted %0d",
+                       lock_first_rise[0], lock_first_rise_block[0], lock_rises[0], total_events(C_LOSS0)));
+        if (lock_first_rise[0] < 0 || !locked[0])
+            fail($sformatf("stream 0 did not lock from reset at the reset LOCKCFG (%0d rises, LOCK0 %0d)",
+                           lock_rises[0], locked[0]));
+        if (lock_falls[0] != 0)
+            note($sformatf("stream 0 lost lock %0d times at a constant delay", lock_falls[0]));
+
         // Stream 1 locks at delay 0, loses lock on the step and locks again
         note($sformatf("stream 1: LOCK rose %0d times, LOSS1 counted %0d", lock_rises[1], total_events(C_LOSS1)));
         if (lock_rises[1] < 2 || total_events(C_LOSS1) < 1 || !locked[1])
             fail($sformatf("bench: the step did not give lock, loss and lock again on stream 1 (%0d rises, %0d losses, LOCK1 %0d)",
                            lock_rises[1], total_events(C_LOSS1), locked[1]));
+        note($sformatf("stream 1: LOCK rose at window %0d (block %0d), the first window above THRESH from block %0d on is window %0d (block %0d)",
+                       lock_first_rise[1], lock_first_rise_block[1], STEP_BLOCK, step_fail_window[1], step_fail_block[1]));
+        if (lock_first_rise[1] < 0 || lock_first_rise_block[1] >= STEP_BLOCK)
+            fail($sformatf("stream 1 did not lock from reset before the step in block %0d", STEP_BLOCK));
+        if (step_fail_window[1] < 0 || !step_fail_fell[1] || step_fail_block[1] > STEP_BLOCK + 1) begin
+            fail($sformatf("stream 1 did not lose lock on the step (first window above THRESH in block %0d, LOCK1 %0d before it)",
+                           step_fail_block[1], step_fail_fell[1]));
+        end else if (step_rise_window[1] < 0) begin
+            fail("stream 1 did not lock again after the step");
+        end else begin
+            relock = step_rise_window[1] - step_fail_window[1];
+            note($sformatf("stream 1: LOCK rose again at window %0d, %0d windows after the first one above THRESH",
+                           step_rise_window[1], relock));
+            if (relock > STEP_RELOCK_WINDOWS)
+                fail($sformatf("stream 1 locked again %0d windows after the step's first window above THRESH, the limit is %0d",
+                               relock, STEP_RELOCK_WINDOWS));
+        end
 
         // Slope writes at sixteen points of the frame, so that some land inside a block
         /* verilator unroll_disable */
@@ -2666,6 +2739,10 @@
         longint count_edge;
         int delta;
         begin_run("base", 6, 60000);
+
+        // Release 1.2's LOCKCFG, so that both detectors also run at COUNT 8,
+        // where the run count passes 8 before LOCK rises
+        write_reg(A_LOCKCFG, 16'h8040);
         auto_on = 1'b1;
         auto_k = 40;
         smp_stop[0] = 48 * 150;
@@ -3578,6 +3655,13 @@
             lock_falls[s] = 0;
             lock_evaluations[s] = 0;
             lock_ignored[s] = 0;
+            lock_first_rise[s] = -1;
+            lock_first_rise_block[s] = -1;
+            step_block[s] = -1;
+            step_fail_window[s] = -1;
+            step_fail_block[s] = -1;
+            step_fail_fell[s] = 1'b0;
+            step_rise_window[s] = -1;
         end
         dw.start = 0;
         dw.blk = 0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -55,9 +55,29 @@
 in the cycle that the read returns. Before the loop latency is known, an
 evaluation has the same range of edges as its update, and the read may take
 any value within that range. The detector is live in every run, with the
-reset values (THRESH 64, COUNT 8) unless the run writes LOCKCFG, and every
+reset values (THRESH 272, COUNT 15) unless the run writes LOCKCFG, and every
 ``read_all`` includes LOCKCFG, LOCK, LOSS0 and LOSS1.
 
+Release 1.4 changes the reset value of LOCKCFG from 0x8040 (THRESH 64,
+COUNT 8) to 0xF110 (THRESH 272, COUNT 15), and the bench's ``LOCKCFG_RESET``
+follows it, so every read of LOCKCFG after a reset checks the new value. The
+delay_step run no longer writes LOCKCFG. With THRESH 64 its settled loops
+failed windows now and then, so it used to set THRESH 128, but at the reset
+value both streams lock with their fifteenth window (block 14) and stream 0
+never loses lock. Stream 1's first window above THRESH after the step is
+that of block 17, and LOCK1 rises again 19 windows later. The run fails if
+a stream does not lock from reset, if LOCK1 is not set at the step's first
+window above THRESH or that window comes after block 17, or if LOCK1 takes
+more than 45 windows from there to rise again. It prints the windows it
+measured.
+While stream 1 counts back to LOCK after the step, the run writes GAIN1
+with its own value in the first cycle of an update at a run count of 6,
+which moves that evaluation one edge later, so that the detector also sees
+two evaluations an odd number of cycles apart. The cfg_sts run writes release 1.2's LOCKCFG
+(0x8040) before it starts
+the streams, so that both detectors still run at COUNT 8, where the run
+count passes 8 before LOCK rises.
+
 To place a window exactly against THRESH, a run waits for the next window of
 a lane, takes the ``e`` that the bench computed for it at its first beat and
 writes LOCKCFG 40 edges before its evaluation, for example THRESH = ``|e|``
@@ -80,10 +100,10 @@
 delay_step   A 0.4-sample delay step on stream 1 (stream 0 at 0.1), pulled in by  R2
              the loop (mean of the last 32 slopes within 100 of 410 and 102),
              then 16 slope writes at 8-cycle steps through the frame so that some
-             land inside a block, and the loop pulling in again. LOCK1 rises at
-             delay 0, falls on the step with LOSS1 counting and rises again
-             (THRESH 128, COUNT 8). LOCK and LOSS are read after every pair and
-             after each slope write.
+             land inside a block, and the loop pulling in again. LOCKCFG stays
+             at its reset value. LOCK0 and LOCK1 rise from reset, LOCK1 falls on
+             the step with LOSS1 counting and rises again within 40 windows.
+             LOCK and LOSS are read after every pair and after each slope write.
 cfg_sts      Every register under random ``sts_ready``, writes and read-back,     -
              unused bits, errors (operations 0, 3, 7, 15, unknown addresses,
              writes to read-only registers), four words waiting with
@@ -171,7 +191,7 @@
 windows      Refused windows in the run count and with LOCK set (above).
 pause        Spoiled windows with LOCK1 set and THRESH 0 (below).
 resets       ``rst_n`` clears LOCK, LOSS and LOCKCFG.
-delay_step   Lock, loss and lock again on a delay step.
+delay_step   Lock from reset, loss and lock again on a delay step.
 ============ ====================================================================
 
 The pause run then breaks the bus rule on purpose. Stream 0 is disabled and
@@ -242,11 +262,6 @@
 * The LOCK values of the overrun segment are checked against the counters
   that the DUT reports, not against the bench's model.
 
-The delay_step run sets THRESH to 128. With the step case and the default
-gains the settled loops show ``|e|`` of up to about 120 from time to time,
-and with THRESH 64 LOCK1 does not rise again within the 60 windows after
-the step.
-
 
 Running
 =======
