--- a/tb/tru_tb_pkg.sv
+++ b/tb/tru_tb_pkg.sv
@@ -111,7 +111,9 @@
         pi = sat(rnd(xi * dr - xr * di, 8), 10);
     endfunction
 
-    // Both arrays are in bin order
+    // Both arrays are in bin order. Bin 32 holds both band edges, which a delay
+    // turns in opposite directions, so it is left out as a neighbour of bin 31
+    // (k = 31) and of bin 33 (k = 32).
     function automatic void xspec_c(logic [31:0] held [64], logic [21:0] dec [64], output longint cr, output longint ci);
         /* verilator no_inline_task */
         longint pr [64];
@@ -123,7 +125,7 @@
             xspec_p(held[k], dec[k], pr[k], pi[k]);
         /* verilator unroll_disable */
         for (int k = 0; k < 64; k++) begin
-            if (k != 31) begin
+            if (k != 31 && k != 32) begin
                 cr = cr + pr[(k + 1) % 64] * pr[k] + pi[(k + 1) % 64] * pi[k];
                 ci = ci + pi[(k + 1) % 64] * pr[k] - pr[(k + 1) % 64] * pi[k];
             end
--- a/tb/tru_tb.sv
+++ b/tb/tru_tb.sv
@@ -270,12 +270,32 @@
     bit      finished = 1'b0;
     int      accept_live = -1;
 
+    // A second run named by +then=NAME follows the first from its own reset
+    string   then_name = "";
+    bit      run_over = 1'b0;
+    bit      checks_off = 1'b0;
+    int      earlier_errors = 0;
+    longint  run_origin = 0;
+
+    // With a run to follow, the end of this one hands over instead of
+    // finishing, also at the error limit or the watchdog, so that the second
+    // run is judged even when the first fails. The checks stay off until the
+    // second run's reset falls.
+    function automatic void stop_run();
+        if (then_name == "")
+            $finish;
+        run_over = 1'b1;
+        checks_off = 1'b1;
+    endfunction
+
     function automatic void fail(string msg);
+        if (checks_off)
+            return;
         errors++;
         $display("BENCH FAIL cycle %0d: %s", cyc, msg);
         if (errors >= 25) begin
             $display("BENCH FAIL: stopped after %0d errors", errors);
-            $finish;
+            stop_run();
         end
     endfunction
 
@@ -709,6 +729,8 @@
     longint smp_resume [2];
     int     smp_phase [2];
     bit     smp_every_cycle [2];
+    bit     smp_burst [2];
+    longint burst_start [2];
     bit     smp_junk = 1'b0;
     bit     quiet [2];
 
@@ -720,8 +742,11 @@
     int     block0_slope [2];
     longint disable_edge [2];
 
+    // 3 samples in 8 cycles, or 48 cycles in 128 from burst_start on
     function automatic bit pattern_hit(int s, longint t);
         int slot;
+        if (smp_burst[s])
+            return t >= burst_start[s] && (t - burst_start[s]) % 128 < 48;
         slot = int'((t + smp_phase[s]) % 8);
         return slot == 0 || slot == 3 || slot == 5;
     endfunction
@@ -753,6 +778,8 @@
     bit     forbid_zero [2];
     longint beat_first [$];
 
+    bit     whole_lanes = 1'b0;
+
     bit     in_pair = 1'b0;
     int     beat = 0;
     longint cur_first = 0;
@@ -841,6 +868,8 @@
     logic [31:0] prev_sts_data = '0;
     int        commands_done = 0;
     int        tag_counter = 0;
+    logic [31:0] watch_word = '0;
+    int        watch_answers = 0;
 
     // Latency probes
     int     probe_lane = -1;
@@ -865,6 +894,7 @@
     } raw_t;
 
     bit   counters_judged = 1'b1;
+    bit   loop_judged = 1'b1;
     bit   spectra_judged = 1'b1;
     bit   raw_windows = 1'b0;
     raw_t raw_answers [$];
@@ -1116,6 +1146,8 @@
         expect_op = err ? OP_ERROR : op;
         value = int'(word[15:0]);
         trace_note($sformatf("status %08h for command %08h taken in cycle %0d", word, a.word, a.taken));
+        if (a.word == watch_word)
+            watch_answers++;
         if (int'(word[31:28]) != expect_op || int'(word[27:24]) != tag || int'(word[23:16]) != addr)
             fail($sformatf("status %08h for command %08h: expected operation %0d, tag %0d, address %02h",
                            word, a.word, expect_op, tag, addr));
@@ -1130,7 +1162,8 @@
             capture_cycle.push_back(a.taken);
             capture_value.push_back(value);
         end
-        if (!counters_judged && ((addr >= A_MISS0 && addr <= A_LAST_COUNTER) || addr == A_LOCK)) begin
+        if ((!counters_judged && ((addr >= A_MISS0 && addr <= A_LAST_COUNTER) || addr == A_LOCK)) ||
+            (!loop_judged && loop_register(addr))) begin
             raw_t r;
             r.addr = addr;
             r.value = value;
@@ -1523,6 +1556,7 @@
         int i;
         bit matched;
         bit steady;
+        int last_try;
         slot = pairs_seen % RING;
         if (!spectra_judged) begin
             raw_pair();
@@ -1564,8 +1598,13 @@
             matched = 1'b0;
             ep = ep_old[s];
             while (!matched) begin
+                // A run that a disable ended loses the blocks whose pairs
+                // complete while the stream is disabled, so a later block of
+                // that run may come next
                 b = ep_next[s][ep];
-                if (b < BLOCKS && done_at[s][ep][b] < cur_first) begin
+                last_try = (ep == ep_cur[s]) ? b : BLOCKS - 1;
+                /* verilator unroll_disable */
+                while (!matched && b <= last_try && b < BLOCKS && done_at[s][ep][b] < cur_first) begin
                     i = match_slope(s, b, done_at[s][ep][b], cur_first);
                     if (i >= 0) begin
                         matched = 1'b1;
@@ -1578,6 +1617,7 @@
                         pr_carried[slot][s] = 1'b1;
                         pr_block[slot][s] = b;
                     end
+                    b++;
                 end
                 if (ep == ep_cur[s])
                     break;
@@ -1595,6 +1635,8 @@
             end
         end
 
+        if (whole_lanes)
+            check_whole_lanes(slot);
         pairs_seen++;
         if (auto_on)
             answer_pair(slot);
@@ -1935,10 +1977,10 @@
         prev_sts_ready = sts_ready;
         prev_sts_data = sts_data;
         deferred_edge();
-        if (cyc > watchdog_cycles && !finished) begin
+        if (cyc > watchdog_cycles && !finished && !checks_off) begin
             fail("watchdog: the run did not end");
             $display("BENCH FAIL: watchdog after %0d cycles", cyc);
-            $finish;
+            stop_run();
         end
     end
 
@@ -1995,6 +2037,7 @@
 
     always @(negedge rst_n) begin
         reset_seen = 1'b1;
+        checks_off = 1'b0;
         settle_before_reset();
         reset_models();
     end
@@ -2148,10 +2191,19 @@
     endtask
 
     task automatic verdict();
-        if (errors == 0)
+        if (then_name != "") begin
+            note($sformatf("%s ends with %0d errors, %s follows", test_name, errors, then_name));
+            stop_run();
+            return;
+        end
+        if (checks_off) begin
+            checks_off = 1'b0;
+            fail("bench: the second run did not reset the design, so its checks never resumed");
+        end
+        if (errors + earlier_errors == 0)
             $display("BENCH PASS");
         else
-            $display("BENCH FAIL: %0d errors", errors);
+            $display("BENCH FAIL: %0d errors", errors + earlier_errors);
         $finish;
     endtask
 
@@ -4025,6 +4077,424 @@
         finish_run();
     endtask
 
+    // Runs at the ports' limits. None of their windows goes through the loop
+    // model, so they leave out the cross-check of the bench's arithmetic.
+    // Their cycles count from their own reset, which falls in cycle
+    // run_origin + 1, so that they can follow another run.
+
+    task automatic begin_mend(string cases, longint limit);
+        run_origin = cyc;
+        finished = 1'b0;
+        watchdog_cycles = run_origin + limit;
+        load_cases(cases);
+        smp_junk = 1'b1;
+        reset_in_cycle(run_origin + 1, 4);
+        access_after_reset(1'b0);
+        smp_junk = 1'b0;
+    endtask
+
+    // Block of stream s that a held lane carries at slope 0: -1 for a zero
+    // lane, -2 for none of the case's blocks
+    function automatic int held_block(int slot, int s);
+        bit zero;
+        bit same;
+        zero = 1'b1;
+        /* verilator unroll_disable */
+        for (int t = 0; t < 64; t++)
+            if (pr_held[slot][s][t] != 0)
+                zero = 1'b0;
+        if (zero)
+            return -1;
+        /* verilator unroll_disable */
+        for (int b = 0; b < (case_samples - 16) / 48; b++) begin
+            same = 1'b1;
+            /* verilator unroll_disable */
+            for (int t = 0; t < 64 && same; t++)
+                if (rotate_beat(case_spectrum(s, b, t), t, 0) != pr_held[slot][s][t])
+                    same = 1'b0;
+            if (same)
+                return b;
+        end
+        return -2;
+    endfunction
+
+    function automatic string lane_name(int b);
+        if (b == -1)
+            return "zero";
+        if (b == -2)
+            return "none of the case's blocks";
+        return $sformatf("block %0d", b);
+    endfunction
+
+    // 12 mend_rate
+
+    // One burst of 48 samples in every 128 cycles on each bus, stream 1's from
+    // cycle r0 + 14 on (r0 is the first cycle with rst_n high) and stream 0's
+    // the lead later, so that stream 1 keeps its phase against the FFT slots
+    localparam int RATE_BLOCKS = 10;
+    localparam int RATE_LEADS = 8;
+
+    task automatic run_mend_rate();
+        int leads [RATE_LEADS];
+        longint r0;
+        int got [2];
+        leads = '{0, 1, 9, 24, 31, 40, 56, 63};
+        begin_mend("base", 40000);
+        forbid_zero[0] = 1'b1;
+        forbid_zero[1] = 1'b1;
+        capture_addr = A_MISS1;
+        /* verilator unroll_disable */
+        for (int i = 0; i < RATE_LEADS; i++) begin
+            if (i > 0) begin
+                reset_in_cycle(cyc + 3, 4);
+                access_after_reset(1'b0);
+            end
+            r0 = cyc - live + 1;
+            burst_start[0] = r0 + 14 + leads[i];
+            burst_start[1] = r0 + 14;
+            /* verilator unroll_disable */
+            for (int s = 0; s < 2; s++) begin
+                smp_burst[s] = 1'b1;
+                smp_stop[s] = 48 * RATE_BLOCKS;
+                smp_on[s] = 1'b1;
+            end
+
+            // Pair j carries block j of both streams
+            /* verilator unroll_disable */
+            for (int p = 0; p < RATE_BLOCKS; p++) begin
+                wait_pairs_total(p + 1);
+                got[0] = held_block(p % RING, 0);
+                got[1] = held_block(p % RING, 1);
+                /* verilator unroll_disable */
+                for (int s = 1; s >= 0; s--)
+                    if (got[s] != p)
+                        fail($sformatf("mend_rate, stream 1 ahead by %0d cycles: pair %0d lane %0d is %s, expected block %0d",
+                                       leads[i], p, s, lane_name(got[s]), p));
+            end
+
+            wait_edges(400);
+            if (pairs_seen != RATE_BLOCKS)
+                fail($sformatf("mend_rate, stream 1 ahead by %0d cycles: %0d pairs from %0d blocks a stream",
+                               leads[i], pairs_seen, RATE_BLOCKS));
+            expect_delivered(0);
+            expect_delivered(1);
+            capture_value.delete();
+            read_reg(A_MISS1);
+            wait_commands();
+            if (capture_value.size() != 1 || capture_value[0] != 0)
+                fail($sformatf("mend_rate, stream 1 ahead by %0d cycles: MISS1 reads %0d, expected 0",
+                               leads[i], (capture_value.size() == 0) ? -1 : capture_value[0]));
+            smp_on[0] = 1'b0;
+            smp_on[1] = 1'b0;
+        end
+        capture_addr = -1;
+        finish_run();
+    endtask
+
+    // 13 mend_restart
+
+    // Stream 1's block 18 completes in cycle 2440 and waits behind stream 0's
+    // block for the FFT. Stream 1 is disabled by a command taken in cycle 2570
+    // and enabled by one taken in cycle 2572, while that block is read out,
+    // and its samples go on.
+    localparam longint RESTART_BLOCK_DONE = 2440;
+    localparam longint RESTART_DISABLE = 2570;
+    localparam int RESTART_SWEEP = 24;
+
+    int     restart_stream = -1;
+    int     restart_delay = 0;
+    longint restart_disable = 0;
+
+    function automatic void check_whole_lanes(int slot);
+        int b;
+        /* verilator unroll_disable */
+        for (int s = 0; s < 2; s++) begin
+            b = held_block(slot, s);
+            trace_note($sformatf("pair %0d lane %0d: %s", pairs_seen, s, lane_name(b)));
+            if (b == -2)
+                fail($sformatf("%s: pair %0d lane %0d is neither zero nor a whole block (stream %0d disabled in cycle %0d, enabled in cycle %0d)",
+                               test_name, pairs_seen, s, restart_stream, restart_disable - run_origin,
+                               restart_disable - run_origin + restart_delay));
+        end
+    endfunction
+
+    task automatic restart_at(int s, longint at, int delay);
+        restart_stream = s;
+        restart_delay = delay;
+        restart_disable = at;
+        write_at(A_CTRL, 16'h0003 & ~(1 << s), at);
+        write_at(A_CTRL, 16'h0003, at + delay);
+        wait_cycle(at + delay + 2);
+    endtask
+
+    // The restarted run's first three blocks must leave, each whole
+    task automatic expect_new_run(int s, longint limit);
+        while (!(ep_old[s] == ep_cur[s] && ep_next[s][ep_cur[s]] >= 3) && cyc < limit)
+            step_edge();
+        if (ep_old[s] != ep_cur[s] || ep_next[s][ep_cur[s]] < 3)
+            fail($sformatf("mend_restart: stream %0d delivered %0d blocks of its restarted run by cycle %0d, expected 3",
+                           s, (ep_old[s] == ep_cur[s]) ? ep_next[s][ep_cur[s]] : 0, limit - run_origin));
+    endtask
+
+    task automatic run_mend_restart();
+        int j;
+        longint at;
+        begin_mend("base", 90000);
+        whole_lanes = 1'b1;
+        start_both(1);
+        wait_block_done(1, 48 * 19);
+        if (cyc - run_origin != RESTART_BLOCK_DONE)
+            fail($sformatf("bench: stream 1 block 18 completed in cycle %0d, not %0d", cyc - run_origin, RESTART_BLOCK_DONE));
+        restart_at(1, run_origin + RESTART_DISABLE, 2);
+        expect_new_run(1, run_origin + RESTART_DISABLE + 1500);
+        note($sformatf("pair 18 started in cycle %0d", first_beat(18) - run_origin));
+
+        // Then on each stream in turn, restarts 1 to 3 cycles after a disable
+        // that comes 4 to 188 cycles after a block completes, whose samples
+        // wrap around the ring (its first sample in ring word 40, 48 or 56)
+        /* verilator unroll_disable */
+        for (int i = 0; i < RESTART_SWEEP; i++) begin
+            /* verilator unroll_disable */
+            for (int s = 0; s < 2; s++) begin
+                j = blocks_done(s);
+                while (j % 8 != 0 && j % 8 != 2 && j % 8 != 5)
+                    j++;
+                wait_block_done(s, 48 * (j + 1));
+                at = cyc + 4 + 8 * i;
+                restart_at(s, at, 1 + i % 3);
+                expect_new_run(s, at + 1500);
+            end
+        end
+
+        stop_both();
+        wait_edges(600);
+        /* verilator unroll_disable */
+        for (int s = 0; s < 2; s++)
+            if (ep_old[s] != ep_cur[s] || ep_next[s][ep_cur[s]] != blocks_done(s))
+                fail($sformatf("mend_restart: stream %0d completed %0d blocks in its last run, %0d delivered",
+                               s, blocks_done(s), (ep_old[s] == ep_cur[s]) ? ep_next[s][ep_cur[s]] : 0));
+        whole_lanes = 1'b0;
+        finish_run();
+    endtask
+
+    // 14 mend_band_edge
+
+    // 64 training symbols repeated, band-limited with the band-edge bin split
+    // between +32 and -32, delayed by 0.3 sample on stream 0 and -0.8 on stream
+    // 1. Windows carry the symbols at twice their level. The slope must settle
+    // within 0.1 sample (102) of 1024 tau, as the mean of windows 161 to 220.
+    localparam int EDGE_WINDOWS = 220;
+    localparam int EDGE_FIRST = 161;
+    localparam int EDGE_TOLERANCE = 102;
+    localparam real EDGE_PI = 3.14159265358979323846;
+
+    localparam int EDGE_I [64] = '{
+        -1, -3, 1, -3, -1, -1, -1, 1, -1, 3, -3, 3, -3, 3, 3, 1,
+        -3, 3, 3, 1, 1, -1, -1, 3, 1, -3, -3, -3, -3, 3, -3, -1,
+        -3, -3, -3, 3, -3, 3, 1, 3, 3, -3, -3, 3, 3, -3, 1, 3,
+        -3, -3, -1, 1, -1, -3, 1, 1, -3, 1, -1, -3, -3, 3, -1, 3};
+    localparam int EDGE_Q [64] = '{
+        3, -1, -3, -1, -3, 3, 1, -3, 3, -1, 1, -3, 1, 1, 3, 3,
+        1, -3, 3, -3, 1, 1, 3, -3, -3, 1, 1, 1, -1, -1, 1, 3,
+        1, 3, -1, -1, 1, -3, 3, -3, -3, 1, -3, -1, 1, 3, 1, -3,
+        3, 1, -1, -1, 1, -3, 1, -1, 3, -3, -1, -3, 1, 1, 1, -1};
+
+    // Periodic sinc of 64 samples, half of the band-edge bin at each end
+    function automatic real edge_kernel(real t);
+        real sum;
+        sum = $cos(EDGE_PI * t);
+        /* verilator unroll_disable */
+        for (int f = -31; f <= 31; f++)
+            sum = sum + $cos(2.0 * EDGE_PI * f * t / 64.0);
+        return sum / 64.0;
+    endfunction
+
+    function automatic logic [9:0] edge_round(real v);
+        int r;
+        r = (v >= 0.0) ? $rtoi(v + 0.5) : -$rtoi(0.5 - v);
+        return 10'(sat(longint'(r), 10));
+    endfunction
+
+    task automatic load_edge_case(real tau0, real tau1);
+        real kernel [64];
+        real tau;
+        real xi;
+        real xq;
+        logic [19:0] period [64];
+        int m;
+        /* verilator unroll_disable */
+        for (int s = 0; s < 2; s++) begin
+            tau = (s == 0) ? tau0 : tau1;
+            /* verilator unroll_disable */
+            for (int d = 0; d < 64; d++)
+                kernel[d] = edge_kernel(real'(d) - tau);
+            /* verilator unroll_disable */
+            for (int n = 0; n < 64; n++) begin
+                xi = 0.0;
+                xq = 0.0;
+                /* verilator unroll_disable */
+                for (int k = 0; k < 64; k++) begin
+                    xi = xi + EDGE_I[k] * kernel[(n - k + 64) % 64];
+                    xq = xq + EDGE_Q[k] * kernel[(n - k + 64) % 64];
+                end
+                period[n] = {edge_round(xi * 100.0 / 3.0), edge_round(xq * 100.0 / 3.0)};
+            end
+            /* verilator unroll_disable */
+            for (int n = 0; n < SAMPLES; n++)
+                if (s == 0)
+                    smp_mem0[n] = period[n % 64];
+                else
+                    smp_mem1[n] = period[n % 64];
+        end
+
+        // Window t of block j holds the symbol of sample 48j - 16 + t
+        /* verilator unroll_disable */
+        for (int j = 0; j < BLOCKS; j++) begin
+            /* verilator unroll_disable */
+            for (int t = 0; t < 64; t++) begin
+                m = (48 * j - 16 + t + 64) % 64;
+                dec_mem0[64 * j + t] = {4'(2 * EDGE_I[m]), 4'(2 * EDGE_Q[m])};
+                dec_mem1[64 * j + t] = dec_mem0[64 * j + t];
+            end
+        end
+        case_samples = SAMPLES;
+    endtask
+
+    task automatic run_mend_band_edge();
+        window_t w;
+        int slope [2][EDGE_WINDOWS];
+        int count [2];
+        int value;
+        int lane;
+        longint sum;
+        int mean;
+        int target;
+        begin_mend("base", 45000);
+        load_edge_case(0.3, -0.8);
+
+        // Only the pair framing and the answers are checked as they come
+        spectra_judged = 1'b0;
+        counters_judged = 1'b0;
+        loop_judged = 1'b0;
+        raw_answers.delete();
+        smp_stop[0] = 48 * (EDGE_WINDOWS + 1);
+        smp_stop[1] = 48 * (EDGE_WINDOWS + 1);
+        start_both(1);
+
+        // Window j starts 1 to 40 cycles after pair j's last beat, and SLOPE is
+        // read once its update has landed
+        /* verilator unroll_disable */
+        for (int j = 0; j < EDGE_WINDOWS; j++) begin
+            wait_more_pairs(1);
+            w.start = cyc + ((j < 40) ? j + 1 : 40);
+            w.blk = j % 8;
+            w.pair = j;
+            w.lane_block[0] = j;
+            w.lane_block[1] = j;
+            w.gap_at = -1;
+            w.beats = 64;
+            w.first_only = 1'b0;
+            w.spaced = 1'b1;
+            w.blank = 0;
+            push_window(w);
+            read_at(A_SLOPE0, w.start + 63 + 112);
+            read_at(A_SLOPE1, w.start + 63 + 113);
+        end
+        wait_commands();
+
+        count[0] = 0;
+        count[1] = 0;
+        /* verilator unroll_disable */
+        for (int i = 0; i < raw_answers.size(); i++) begin
+            lane = raw_answers[i].addr - A_SLOPE0;
+            value = int'(wrap(longint'(raw_answers[i].value), 16));
+            if ((lane == 0 || lane == 1) && count[lane] < EDGE_WINDOWS) begin
+                slope[lane][count[lane]] = value;
+                count[lane]++;
+            end
+        end
+        /* verilator unroll_disable */
+        for (int s = 0; s < 2; s++) begin
+            target = (s == 0) ? 307 : -819;
+            if (count[s] != EDGE_WINDOWS) begin
+                fail($sformatf("bench: %0d reads of SLOPE%0d, expected %0d", count[s], s, EDGE_WINDOWS));
+                continue;
+            end
+            sum = 0;
+            /* verilator unroll_disable */
+            for (int i = EDGE_FIRST - 1; i < EDGE_WINDOWS; i++)
+                sum = sum + slope[s][i];
+            mean = int'(sum / (EDGE_WINDOWS - EDGE_FIRST + 1));
+            note($sformatf("stream %0d slope settles at %0d, target %0d", s, mean, target));
+            if (mean < target - EDGE_TOLERANCE || mean > target + EDGE_TOLERANCE)
+                fail($sformatf("mend_band_edge: stream %0d slope settles at %0d (mean of windows %0d to %0d), %0d from %0d, more than %0d",
+                               s, mean, EDGE_FIRST, EDGE_WINDOWS, mean - target, target, EDGE_TOLERANCE));
+        end
+        close_run();
+        verdict();
+    endtask
+
+    // 15 mend_reset_cfg
+
+    // A CTRL write offered with cfg_ready high in cycle c, while rst_n falls in
+    // that cycle: early, ahead of the falling clock edge, and just ahead of the
+    // edge that ends the cycle. A word that the port took there would be lost,
+    // so the processor offers it again only if it was not taken.
+    localparam logic [31:0] RESET_CFG_WORD = 32'h10010000;
+
+    task automatic run_mend_reset_cfg();
+        int fall_ps [3];
+        longint c;
+        begin_mend("base", 20000);
+        sts_mode = 0;
+        fall_ps[0] = 30;
+        fall_ps[1] = high_ps - 40;
+        fall_ps[2] = high_ps + low_ps - 40;
+        watch_word = RESET_CFG_WORD;
+        /* verilator unroll_disable */
+        for (int i = 0; i < 3; i++) begin
+            wait_commands();
+            wait_edges(20);
+            c = cyc + 1;
+            watch_answers = 0;
+            if (!cfg_ready)
+                fail("bench: cfg_ready is low ahead of the reset");
+            push_command(RESET_CFG_WORD, c, 1'b0, -1);
+            cfg_valid = 1'b1;
+            cfg_data = RESET_CFG_WORD;
+            #((fall_ps[i] - 1) * 1ps);
+            rst_n = 1'b0;
+            #20ps;
+            if (cfg_ready)
+                fail($sformatf("mend_reset_cfg: cfg_ready is high 20 ps after rst_n fell %0d ps into cycle %0d",
+                               fall_ps[i], c));
+            #((high_ps + low_ps - fall_ps[i] - 25) * 1ps);
+            if (cfg_valid && cfg_ready) begin
+                fail($sformatf("mend_reset_cfg: the CTRL write was taken at the edge that ends cycle %0d, with rst_n low", c));
+                void'(cmd_q.pop_front());
+            end
+            repeat (4) @(posedge clk);
+            #((high_ps / 2) * 1ps);
+            rst_n = 1'b1;
+            access_after_reset(1'b0);
+            wait_commands();
+            wait_edges(20);
+            if (watch_answers != 1)
+                fail($sformatf("mend_reset_cfg: %0d status words answer the CTRL write offered in cycle %0d, expected 1",
+                               watch_answers, c));
+            capture_addr = A_CTRL;
+            capture_value.delete();
+            read_reg(A_CTRL);
+            wait_commands();
+            capture_addr = -1;
+            if (capture_value.size() != 1 || capture_value[0] != 0)
+                fail($sformatf("mend_reset_cfg: CTRL reads %04h after the reset, the write of 0000 did not land",
+                               (capture_value.size() == 0) ? 16'hffff : capture_value[0]));
+            write_reg(A_CTRL, 16'h0003);
+        end
+        finish_run();
+    endtask
+
     task automatic run_test(string name);
         if (name == "workload")
             run_workload();
@@ -4048,13 +4518,27 @@
             run_corner($test$plusargs("short"));
         else if (name == "loop_latency")
             run_loop_latency();
+        else if (name == "mend_rate")
+            run_mend_rate();
+        else if (name == "mend_restart")
+            run_mend_restart();
+        else if (name == "mend_band_edge")
+            run_mend_band_edge();
+        else if (name == "mend_reset_cfg")
+            run_mend_reset_cfg();
         else begin
             fail({"unknown run ", name});
             $finish;
         end
     endtask
 
-    initial begin
+    // Only these runs count their cycles from their own reset
+    function automatic bit can_follow(string name);
+        return name == "mend_rate" || name == "mend_restart" || name == "mend_band_edge" || name == "mend_reset_cfg";
+    endfunction
+
+    // Bench settings as at the start. The run's reset clears the models.
+    function automatic void clear_run();
         /* verilator unroll_disable */
         for (int s = 0; s < 2; s++) begin
             smp_on[s] = 1'b0;
@@ -4063,25 +4547,16 @@
             smp_resume[s] = 0;
             smp_phase[s] = 0;
             smp_every_cycle[s] = 1'b0;
+            smp_burst[s] = 1'b0;
+            burst_start[s] = 0;
             quiet[s] = 1'b0;
             ep_cur[s] = 0;
             ep_old[s] = 0;
             zero_lanes[s] = 0;
             forbid_zero[s] = 1'b0;
             win_lane_used[s] = 0;
-            lock_rises[s] = 0;
-            lock_falls[s] = 0;
-            lock_evaluations[s] = 0;
-            lock_ignored[s] = 0;
-            lock_run_high[s] = 0;
-            lock_first_rise_block[s] = -1;
-            step_block[s] = -1;
-            step_seen_block[s] = -1;
-            step_fell[s] = 1'b0;
-            step_relock_block[s] = -1;
-            step_falls_after[s] = 0;
-            falls_before_step[s] = 0;
         end
+        lock_marks_reset();
         dw.start = 0;
         dw.blk = 0;
         dw.pair = -1;
@@ -4093,12 +4568,105 @@
         dw.spaced = 1'b1;
         dw.blank = 0;
         dw_first = dw;
+        dw_first_cycle = -1;
+        dw_active = 1'b0;
+        dw_beat = 0;
+        dw_gap_done = 1'b0;
+
+        errors = 0;
+        finished = 1'b0;
+        smp_junk = 1'b0;
+        whole_lanes = 1'b0;
+        lat_known = 1'b0;
+        lat = 0;
+        update_count = 0;
+        early_delta = -1;
+        flight_seen = -1;
+        arithmetic_mismatches = 0;
+
+        lock_fall_cleared = 0;
+        lock_judge_cleared = 0;
+        lock_at_thresh = 0;
+        lock_above_kept = 0;
+        lock_at_double = 0;
+        lock_limited = 0;
+        lock_zero_passed = 0;
+        lock_max_failed = 0;
+        lock_run_held = 0;
+        lock_mixed_read = 0;
+
+        auto_on = 1'b0;
+        auto_k = 40;
+        auto_step = 0;
+        auto_skip = 0;
+        auto_limit = 96;
+        auto_blank = 0;
+
+        cmd_q.delete();
+        deferred.delete();
+        sts_mode = 0;
+        sts_percent = 50;
+        commands_done = 0;
+        tag_counter = 0;
+        watch_word = '0;
+        watch_answers = 0;
+
+        probe_lane = -1;
+        probe_id = -1;
+        probe_last = 0;
+        probe_old = 0;
+        probe_found = 1'b0;
+        probe_pending = 0;
+        probe_always = 1'b0;
+        probe_last_lane = -1;
+        probe_results.delete();
+        capture_addr = -1;
+        capture_cycle.delete();
+        capture_value.delete();
+
+        counters_judged = 1'b1;
+        loop_judged = 1'b1;
+        spectra_judged = 1'b1;
+        raw_windows = 1'b0;
+        raw_answers.delete();
+
+        restart_stream = -1;
+        restart_delay = 0;
+        restart_disable = 0;
+    endfunction
+
+    initial begin
+        clear_run();
         void'($value$plusargs("test=%s", test_name));
+        void'($value$plusargs("then=%s", then_name));
         void'($value$plusargs("seed=%d", seed));
         trace = $test$plusargs("trace");
         void'($urandom(seed));
         reset_models();
-        run_test(test_name);
+        if (then_name != "" && !can_follow(then_name)) begin
+            fail({"run ", then_name, " cannot follow another run"});
+            $finish;
+        end else begin
+            // A run finishes the simulation, or hands over to the run that
+            // follows, which starts from the settings at the start. A single
+            // call of run_test keeps the simulator from inlining every run
+            // twice.
+            forever begin
+                fork
+                    run_test(test_name);
+                join_none
+                wait (run_over);
+                disable fork;
+                run_over = 1'b0;
+                earlier_errors = errors;
+                test_name = then_name;
+                then_name = "";
+                clear_run();
+                rst_n = 1'b1;
+                wait_edges(2);
+                note({"run ", test_name});
+            end
+        end
     end
 
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,7 +15,10 @@
 slope, bit for bit. The slope must be one that the stream had at some point
 (the slope after reset, a slope written by configuration, or one that the
 loop produced), taken in order, and never one that was replaced before the
-block was complete or that arrived after the block left.
+block was complete or that arrived after the block left. The blocks whose
+pairs complete while their stream is disabled are dropped, so after a
+restart the next block of the run that the disable ended may be a later
+one.
 
 The bench computes the loop itself. For every window that the window rules
 say a lane uses, it forms P, C, the CORDIC angle and the PI step from the
@@ -280,6 +283,98 @@
 Measured on the RTL: ``pairs_per_kcycle`` 500, ``loop_latency_cycles`` 101.
 The fourteen runs of ``make bench`` take about 4 seconds together.
 
+Runs at the ports' limits
+-------------------------
+
+Four more runs hold the design to rules that the runs above do not reach:
+the sample buses at their full rate in bursts, a restart while a block is
+read out, the band-edge bin in the loop's error, and a command offered as
+``rst_n`` falls. Sign-off allows twelve entries in design.json, so each of
+them follows a related run in that run's entry, named by ``+then=NAME``
+(``+test=restart +then=mend_restart``, for example). No window of theirs
+goes through the bench's loop model, so they leave out the cross-check of
+the bench's arithmetic against the model. Each failure names its run.
+
+The first run ends at its verdict, at 25 errors or at its watchdog, and
+the second one is then started in any case, so that it is judged even when
+the first fails. The bench returns its settings to their start values,
+stops checking until the second run's reset falls, and counts that run's
+cycles from its reset, so the cycle numbers below hold in either place. The
+log ends with one verdict for both runs, and a ``[cycle] run NAME`` line
+marks the start of the second. Each of the four also runs alone as
+``+test=NAME``.
+
+============== ============== ==============================================
+Run            Follows        What it checks
+============== ============== ==============================================
+mend_rate      missing        After a 4-edge reset, with r0 the first cycle
+                              with ``rst_n`` high, stream 1 sends bursts of
+                              48 samples in cycles r0 + 14 to r0 + 61 and
+                              every 128 cycles after, which is the bus
+                              rule's full rate, and stream 0 the same 0, 1,
+                              9, 24, 31, 40, 56 or 63 cycles later, with a
+                              reset before each lead. Each lane is compared
+                              with every block of the case at slope 0. Pair
+                              j must carry block j of both streams for 10
+                              pairs, no lane may be zero, and MISS1 must
+                              read 0.
+mend_restart   restart        The 3-in-8 pattern from a 4-edge reset, which
+                              completes stream 1's block 18 in cycle 2440.
+                              Stream 1 is disabled by a command taken in
+                              cycle 2570 and enabled again by one taken in
+                              cycle 2572, while that block, which waited
+                              behind stream 0's, is read out. Then 24
+                              restarts on each stream, 1 to 3 cycles after a
+                              disable that comes 4 to 188 cycles after a
+                              block whose samples wrap around the ring
+                              (first sample in ring word 40, 48 or 56).
+                              Samples go on through every disable. Every
+                              lane must be zero or one whole block of the
+                              case, and each restarted run must deliver its
+                              blocks 0 to 2.
+mend_band_edge corner         Both streams at 3 samples in 8 cycles carry 64
+                              symbols (I and Q from -3, -1, 1, 3) repeated,
+                              band-limited with the band-edge bin split
+                              between +32 and -32 as a band-limited signal
+                              has it, delayed by 0.3 sample on stream 0 and
+                              -0.8 on stream 1. Each pair is answered 1 to
+                              40 cycles after its last beat (one cycle later
+                              for each pair up to 40) by a window with the
+                              symbols at twice their level, at the reset
+                              gains. SLOPE0 and SLOPE1 are read 112 cycles
+                              after each window's last decision, and their
+                              means over windows 161 to 220 must lie within
+                              102 (0.1 sample) of 1024 tau, 307 and -819.
+mend_reset_cfg resets, seed 7 With ``cfg_ready`` high, a CTRL write of 0x0000
+                              is offered from the start of a cycle in which
+                              ``rst_n`` falls, 30 ps into the cycle, 40 ps
+                              before its falling clock edge and 40 ps before
+                              its end, with a 4-edge reset each time.
+                              ``cfg_ready`` must be low 20 ps after the fall
+                              and 5 ps before the edge that ends the cycle.
+                              As a processor would, the bench offers the
+                              word again after the reset only if it was not
+                              taken. It must then be taken at the fourth
+                              edge after ``rst_n`` rises and get exactly one
+                              status word, and CTRL must read 0x0000.
+============== ============== ==============================================
+
+The training signal is x[n] = (100/3) sum over m of s[m] D(n - m - tau),
+rounded to 10 bits, with D(t) = (sum over f = -31 to 31 of cos(2 pi f t /
+64), plus cos(pi t)) / 64, and the bench computes it at the start of the
+run. Window t of block j carries the symbol of sample 48j - 16 + t. With
+bin 32 in the cross-spectrum the error's zero lies about 0.4 sample from
+the delay for these symbols, so a tolerance of 0.1 sample tells the two
+apart. The run checks only the pair framing on the way, and reads the loop
+registers and counters without the model.
+
+Measured on the RTL: in mend_band_edge the slopes settle at 262 and -857.
+In mend_restart, stream 1's block 18 leaves whole in pair 18, and its block
+17, whose pair completes while the stream is disabled, is dropped. Each of
+the four gives the same cycles after the run that it follows as alone. They
+add about 3 seconds to their entries, and the twelve entries of a copy take
+4 to 9 seconds together.
+
 What the lock cases do not cover
 --------------------------------
 
@@ -362,10 +457,12 @@
 the bench's own arithmetic. A missing case file fails the run.
 
 A run reads the files from ``tests/cases/`` below the folder that it starts
-in, or from the folder that ``+cases=DIR`` names. The live set exists only
-in the change's copy, while sign-off starts every run in the project's
-root, so the copy's design.json gives the delay_step run
-``+cases=build/live/src/tests/cases``.
+in, or from the folder that ``+cases=DIR`` names. The copies' case files
+differ from the frozen tree's (the live set exists only in the copies, and
+``check_vector.hex`` follows the model), while sign-off starts every run in
+the project's root. So every entry takes ``+cases=tests/cases``, and the
+copy script points it at the copy's own folder
+(``build/mend_fast/src/tests/cases``, for example).
 
 Mutants that survive
 ====================
--- a/design.json
+++ b/design.json
@@ -63,18 +63,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=delay_step +cases=build/live/src/tests/cases",
-      "+test=cfg_sts",
-      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
-      "+test=resets +seed=3 +verilator+rand+reset+0",
-      "+test=restart",
-      "+test=windows",
-      "+test=pause",
-      "+test=missing",
-      "+test=idle",
-      "+test=corner",
-      "+test=loop_latency"
+      "+test=workload +cases=tests/cases",
+      "+test=delay_step +cases=tests/cases",
+      "+test=cfg_sts +cases=tests/cases",
+      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +cases=tests/cases +then=mend_reset_cfg",
+      "+test=resets +seed=3 +verilator+rand+reset+0 +cases=tests/cases",
+      "+test=restart +cases=tests/cases +then=mend_restart",
+      "+test=windows +cases=tests/cases",
+      "+test=pause +cases=tests/cases",
+      "+test=missing +cases=tests/cases +then=mend_rate",
+      "+test=idle +cases=tests/cases",
+      "+test=corner +cases=tests/cases +then=mend_band_edge",
+      "+test=loop_latency +cases=tests/cases"
     ]
   },
   "spec": "doc/plan.rst",
