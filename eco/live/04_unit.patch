Averaged lock detector of release 1.5: the lock detector's unit bench

--- a/tests/unit/Makefile
+++ b/tests/unit/Makefile
@@ -49,5 +49,5 @@
 
 tru_lock:
 	mkdir -p $(BUILD)/$@
-	$(call build_bench,$@,$(RTL)/tru_event_counter.v $(RTL)/tru_lock_detect.v $(RTL)/tru_lock_regs.v)
+	$(call build_bench,$@,$(RTL)/tru_event_counter.v $(RTL)/tru_lock_average.v $(RTL)/tru_lock_state.v $(RTL)/tru_lock_detect.v $(RTL)/tru_lock_regs.v)
 	cd $(ROOT) && $(BUILD)/$@/obj/V$@_tb
--- a/tests/unit/tru_lock_tb.sv
+++ b/tests/unit/tru_lock_tb.sv
@@ -90,9 +90,12 @@
     wire [1:0] ev_loss = {ev_loss1, ev_loss0};
     wire [1:0] clear = {clear1, clear0};
 
-    // Reference model, state after the last edge
+    // Reference model, state after the last edge. The sum is 16 times the
+    // average, and a window waits one edge for its judgement.
     logic [15:0] model_config;
     logic [1:0]  model_enable;
+    longint      model_sum [2];
+    logic [1:0]  model_judge;
     logic [3:0]  model_run [2];
     logic [1:0]  model_lock;
     logic [1:0]  model_pending;
@@ -111,8 +114,12 @@
     // coverage of the collisions named by the interface
     int hits_rise;
     int hits_loss;
+    int hits_kept;
+    int hits_limited;
     int hits_clear_wins;
+    int hits_clear_averaging;
     int hits_config_at_evaluation;
+    int hits_config_at_averaging;
     int hits_count_zero_locked;
     int hits_clear_at_count;
     int hits_read_at_count;
@@ -139,6 +146,22 @@
         return (wide < 0) ? -wide : wide;
     endfunction
 
+    // Error limited to 3 THRESH
+    function automatic int limited(logic [15:0] value, logic [11:0] threshold_value);
+        int wide = int'($signed(value));
+        int bound = 3 * int'(threshold_value);
+        return (wide > bound) ? bound : (wide < -bound) ? -bound : wide;
+    endfunction
+
+    function automatic int average_of(int s);
+        return int'(model_sum[s] >>> 4);
+    endfunction
+
+    function automatic int average_size(int s);
+        int a = average_of(s);
+        return (a < 0) ? -a : a;
+    endfunction
+
     // One clock cycle: compare the outputs with the model just ahead of the
     // edge, then move the model across it. Inputs are set on the falling edge.
     task automatic tick();
@@ -146,7 +169,9 @@
         logic        read;
         logic [1:0]  clear_expected;
         logic [1:0]  below;
+        logic [1:0]  outside;
         logic [1:0]  held;
+        logic [3:0]  run_step;
         logic [1:0]  loss_expected;
         logic        hit_expected;
         logic [3:0]  op_expected;
@@ -162,9 +187,10 @@
         for (int s = 0; s < 2; s++) begin
             clear_expected[s] = write && (command_address == ADDR_SLOPE0 + 8'(s) ||
                                           (command_address == ADDR_CTRL && !command_data[s]));
-            below[s] = magnitude(error[s]) <= int'(model_config[11:0]);
+            below[s] = average_size(s) <= int'(model_config[11:0]);
+            outside[s] = average_size(s) > 2 * int'(model_config[11:0]);
             held[s] = rst || clear_expected[s] || !model_enable[s];
-            loss_expected[s] = !held[s] && evaluate[s] && !below[s] && model_lock[s];
+            loss_expected[s] = !held[s] && model_judge[s] && outside[s] && model_lock[s];
         end
         hit_expected = command_address inside {ADDR_LOCKCFG, ADDR_LOCK, ADDR_LOSS0, ADDR_LOSS1};
 
@@ -200,6 +226,11 @@
             default: ;
         endcase
 
+        // the sums against the model, so that the limit and the average are
+        // checked to the unit whether or not a judgement shows them
+        if (longint'(u_detect0.u_average.sum) != model_sum[0] || longint'(u_detect1.u_average.sum) != model_sum[1])
+            fail($sformatf("sums %0d and %0d, expected %0d and %0d", u_detect0.u_average.sum, u_detect1.u_average.sum,
+                           model_sum[0], model_sum[1]));
         check("THRESH", 16'(threshold), 16'(model_config[11:0]));
         check("COUNT", 16'(count), 16'(model_config[15:12]));
         check("LOCK1:0", 16'(lock), 16'(model_lock));
@@ -219,43 +250,57 @@
         for (int s = 0; s < 2; s++) begin
             if (loss_expected[s])
                 hits_loss++;
-            if (clear_expected[s] && evaluate[s] && !below[s] && model_lock[s] && !rst && model_enable[s])
+            if (!held[s] && model_judge[s] && !below[s] && !outside[s] && model_lock[s])
+                hits_kept++;
+            if (!held[s] && evaluate[s] && limited(error[s], model_config[11:0]) != int'($signed(error[s])))
+                hits_limited++;
+            if (clear_expected[s] && model_judge[s] && outside[s] && model_lock[s] && !rst && model_enable[s])
                 hits_clear_wins++;
+            if (clear_expected[s] && evaluate[s] && !rst && model_enable[s])
+                hits_clear_averaging++;
             if (evaluate[s] && !model_enable[s] && !rst)
                 hits_ignored++;
-            if (!held[s] && evaluate[s] && below[s] && model_run[s] == 4'd15)
+            if (!held[s] && model_judge[s] && below[s] && model_run[s] == 4'd15)
                 hits_run_full++;
             if (read && command_address == ADDR_LOSS0 + 8'(s) && model_pending[s])
                 hits_read_at_count++;
             if (write && command_address == ADDR_LOSS0 + 8'(s) && model_pending[s])
                 hits_clear_at_count++;
         end
-        if (write && command_address == ADDR_LOCKCFG && evaluate != 2'b00)
+        if (write && command_address == ADDR_LOCKCFG && model_judge != 2'b00)
             hits_config_at_evaluation++;
+        if (write && command_address == ADDR_LOCKCFG && evaluate != 2'b00)
+            hits_config_at_averaging++;
         if (write && command_address == ADDR_LOCKCFG && command_data[15:12] == 4'd0 && model_lock != 2'b00)
             hits_count_zero_locked++;
 
         // model across the edge
         config_next = model_config;
         if (rst)
-            config_next = 16'hF110;
+            config_next = 16'hE020;
         else if (write && command_address == ADDR_LOCKCFG)
             config_next = command_data;
 
         lock_before = model_lock;
         for (int s = 0; s < 2; s++) begin
+            run_step = !below[s] ? 4'd0 : (model_run[s] == 4'd15) ? 4'd15 : model_run[s] + 4'd1;
             if (held[s]) begin
                 model_run[s] = 4'd0;
                 model_lock[s] = 1'b0;
-            end else if (evaluate[s] && below[s]) begin
-                if (model_run[s] != 4'd15)
-                    model_run[s] = model_run[s] + 4'd1;
-                if (model_config[15:12] != 4'd0 && model_run[s] >= model_config[15:12])
+            end else if (model_judge[s]) begin
+                model_run[s] = run_step;
+                if (outside[s])
+                    model_lock[s] = 1'b0;
+                else if (model_config[15:12] != 4'd0 && run_step >= model_config[15:12])
                     model_lock[s] = 1'b1;
-            end else if (evaluate[s]) begin
-                model_run[s] = 4'd0;
-                model_lock[s] = 1'b0;
             end
+
+            // the average of a landing window, judged at the next edge
+            if (held[s])
+                model_sum[s] = 0;
+            else if (evaluate[s])
+                model_sum[s] = model_sum[s] - (model_sum[s] >>> 4) + longint'(limited(error[s], model_config[11:0]));
+            model_judge[s] = !held[s] && evaluate[s];
             if (config_next[15:12] == 4'd0)
                 model_lock[s] = 1'b0;
 
@@ -340,13 +385,50 @@
         step();
     endtask
 
-    // windows at or below THRESH, one every gap cycles
+    // Windows within THRESH, one every gap cycles, and the edge that judges the
+    // last one. After a clear their average stays within THRESH too.
     task automatic good_windows(int stream, int number, int gap = 1);
         repeat (number) begin
-            int value = $urandom_range(64);
+            int value = $urandom_range(int'(model_config[11:0]));
             land(stream, ($urandom_range(1) == 1) ? 16'(-value) : 16'(value));
             step(gap);
         end
+        step();
+    endtask
+
+    // The same error in a row of windows, each judged
+    task automatic drive(int stream, logic [15:0] value, int number);
+        repeat (number) begin
+            land(stream, value);
+            step();
+        end
+        step();
+    endtask
+
+    // The sum of the detector's average
+    task automatic expect_sum(int stream, longint value);
+        longint sum;
+        sum = (stream == 0) ? longint'(u_detect0.u_average.sum) : longint'(u_detect1.u_average.sum);
+        if (sum != value || model_sum[stream] != value)
+            fail($sformatf("sum of stream %0d %0d, model %0d, expected %0d", stream, sum, model_sum[stream], value));
+    endtask
+
+    // LOCK set with an average of exactly 5 at THRESH 5 and COUNT 1
+    task automatic steady_five(int stream);
+        configure(4'd1, 12'd5);
+        clear_stream(stream);
+        drive(stream, 16'd5, 60);
+        expect_sum(stream, 80);
+        expect_lock(stream, 1'b1);
+    endtask
+
+    // A window of 5 judged against THRESH 2: LOCK falls one edge after it lands,
+    // and the loss counts at the edge after that
+    task automatic fall_window(int stream);
+        configure(4'd1, 12'd2);
+        land(stream, 16'd5);
+        step(2);
+        expect_lock(stream, 1'b0);
     endtask
 
     task automatic reset_block();
@@ -363,13 +445,15 @@
     // Random traffic
 
     logic [1:0] settled;
+    logic [1:0] drift_negative;
 
-    function automatic logic [15:0] random_error(bit calm);
+    // Errors of a stream that is off lean to one side, so that its average leaves THRESH
+    function automatic logic [15:0] random_error(bit calm, bit negative);
         int limit = int'(model_config[11:0]);
         int pick = $urandom_range(99);
         int value;
-        if (pick < 5) begin
-            case ($urandom_range(7))
+        if (pick < 10) begin
+            case ($urandom_range(11))
                 0: value = -32768;
                 1: value = 32767;
                 2: value = -32767;
@@ -377,13 +461,15 @@
                 4: value = limit;
                 5: value = -limit;
                 6: value = limit + 1;
-                default: value = -limit - 1;
+                7: value = -limit - 1;
+                8, 9: value = 3 * limit + $urandom_range(4) - 2;
+                default: value = -3 * limit + $urandom_range(4) - 2;
             endcase
         end else if (pick < (calm ? 97 : 55)) begin
             value = $urandom_range(2 * limit) - limit;
         end else begin
             value = limit + 1 + (($urandom_range(3) == 0) ? $urandom_range(20000) : $urandom_range(3));
-            if ($urandom_range(1) == 1)
+            if ((calm || $urandom_range(4) == 0) ? ($urandom_range(1) == 1) : negative)
                 value = -value;
         end
         return 16'(value);
@@ -412,10 +498,12 @@
         end
 
         for (int s = 0; s < 2; s++) begin
-            if ($urandom_range(299) == 0)
+            if ($urandom_range(299) == 0) begin
                 settled[s] = !settled[s];
+                drift_negative[s] = 1'($urandom);
+            end
             if ($urandom_range(2) == 0)
-                land(s, random_error(settled[s]));
+                land(s, random_error(settled[s], drift_negative[s]));
         end
 
         pick = $urandom_range(999);
@@ -450,14 +538,18 @@
     initial begin
         logic [15:0] previous;
         logic [1:0]  lock_held;
+        int          kept;
+        int          windows;
 
         errors = 0;
         cycle = 0;
-        model_config = 16'hF110;
+        model_config = 16'hE020;
         model_enable = 2'b11;
         model_lock = 2'b00;
         model_pending = 2'b00;
+        model_judge = 2'b00;
         for (int s = 0; s < 2; s++) begin
+            model_sum[s] = 0;
             model_run[s] = 4'd0;
             model_loss[s] = 16'd0;
         end
@@ -468,25 +560,97 @@
         reset_block();
 
         // reset values
-        expect_read(ADDR_LOCKCFG, 16'hF110);
+        expect_read(ADDR_LOCKCFG, 16'hE020);
         expect_read(ADDR_LOCK, 16'h0000);
         loss_count(0, 16'd0);
         loss_count(1, 16'd0);
 
-        // THRESH 272 and COUNT 15 from reset
+        // THRESH 32 and COUNT 14 from reset. Errors of +-32 keep the average
+        // small, and LOCK rises one edge after the fourteenth window.
         phase = "lock at the reset LOCKCFG";
-        for (int window = 1; window <= 15; window++) begin
-            land(0, (window % 2 == 1) ? 16'd272 : -16'sd272);
-            step(3);
-            expect_lock(0, window == 15);
+        for (int window = 1; window <= 14; window++) begin
+            land(0, (window % 2 == 1) ? 16'd32 : -16'sd32);
+            step();
+            expect_lock(0, 1'b0);
+            step(2);
+            expect_lock(0, window == 14);
             expect_lock(1, 1'b0);
         end
-        land(0, 16'd273);
+
+        // Errors far above THRESH count as 96. The average passes 32, where LOCK
+        // stays, and LOCK falls at the first judgement above 64.
+        phase = "hysteresis at the reset LOCKCFG";
+        previous = model_loss[0];
+        kept = hits_kept;
+        windows = 0;
+        while (lock[0] && windows < 40) begin
+            land(0, 16'd20000);
+            step(2);
+            windows++;
+            expect_lock(0, average_size(0) <= 64);
+        end
+        if (lock[0] || hits_kept - kept < 2)
+            fail($sformatf("LOCK0 did not hold above THRESH and fall above 2 THRESH (%0d windows)", windows));
+        step();
+        loss_count(0, previous + 16'd1);
+
+        // The judgement comes one edge after the window lands
+        phase = "judging edge";
+        configure(4'd1, 12'd64);
+        for (int s = 0; s < 2; s++) begin
+            clear_stream(s);
+            land(s, 16'd64);
+            step();
+            expect_lock(s, 1'b0);
+            step();
+            expect_lock(s, 1'b1);
+        end
+
+        // Errors limited to 3 THRESH: 1000 and 30 give the same sum at THRESH 10
+        phase = "limit at 3 THRESH";
+        configure(4'd1, 12'd10);
+        clear_stream(0);
+        clear_stream(1);
+        repeat (80) begin
+            land(0, 16'd1000);
+            land(1, 16'd30);
+            step();
+        end
         step();
+        expect_sum(0, 480);
+        expect_sum(1, 480);
+        repeat (80) begin
+            land(0, -16'sd1000);
+            land(1, -16'sd30);
+            step();
+        end
+        step();
+        expect_sum(0, model_sum[1]);
+        if (average_of(0) != -30)
+            fail($sformatf("average %0d after a long run of -1000 at THRESH 10", average_of(0)));
+
+        // The longest run at THRESH 4095, with the largest errors: the sums
+        // settle with averages of -12285 and 12285, and 19 bits hold them
+        configure(4'd1, 12'd4095);
+        clear_stream(0);
+        clear_stream(1);
+        repeat (200) begin
+            land(0, 16'h8000);
+            land(1, 16'h7FFF);
+            step();
+        end
+        step();
+        expect_sum(0, -196545);
+        expect_sum(1, 196560);
+        if (average_of(0) != -12285 || average_of(1) != 12285)
+            fail($sformatf("averages %0d and %0d after the longest runs", average_of(0), average_of(1)));
         expect_lock(0, 1'b0);
-        loss_count(0, 16'd0);
-        loss_count(0, 16'd1);
-        expect_read(ADDR_LOCK, 16'h0000);
+        expect_lock(1, 1'b0);
+        land(0, 16'h8000);
+        land(1, 16'h7FFF);
+        step(2);
+        expect_sum(0, -196545);
+        expect_sum(1, 196560);
 
         // every COUNT from 1 to 15, alternating streams
         phase = "COUNT 1 to 15";
@@ -503,8 +667,7 @@
             good_windows(s, 20 - count_value);
             expect_lock(s, 1'b1);
             previous = model_loss[s];
-            land(s, -16'sd65);
-            step();
+            drive(s, -16'sd5000, 40);
             expect_lock(s, 1'b0);
             step();
             loss_count(s, previous + 16'd1);
@@ -531,6 +694,44 @@
         good_windows(1, 5);
         expect_lock(1, 1'b1);
 
+        // Above THRESH the run count ends and LOCK stays, at or below 2 THRESH.
+        // A constant error brings the average to exactly that error.
+        phase = "above THRESH";
+        for (int s = 0; s < 2; s++) begin
+            configure(4'd1, 12'd20);
+            clear_stream(s);
+            drive(s, 16'd21, 80);
+            expect_lock(s, 1'b1);
+            expect_sum(s, 336);
+            if (model_run[s] != 4'd0)
+                fail("run count not 0 at an average of THRESH + 1");
+            configure(4'd2, 12'd20);
+            drive(s, 16'd40, 80);
+            expect_lock(s, 1'b1);
+            expect_sum(s, 640);
+            previous = model_loss[s];
+            land(s, 16'd41);
+            step(2);
+            expect_lock(s, 1'b1);
+            drive(s, 16'd41, 30);
+            expect_lock(s, 1'b0);
+            expect_sum(s, 656);
+            step();
+            loss_count(s, previous + 16'd1);
+
+            // from the other side, where the sum stops within 15 of 16 times the error
+            clear_stream(s);
+            drive(s, -16'sd20, 80);
+            expect_lock(s, 1'b1);
+            expect_sum(s, -305);
+            drive(s, -16'sd40, 80);
+            expect_lock(s, 1'b1);
+            expect_sum(s, -625);
+            drive(s, -16'sd41, 80);
+            expect_lock(s, 1'b0);
+            expect_sum(s, -641);
+        end
+
         // COUNT 0 clears LOCK without a loss and holds it low
         phase = "COUNT 0";
         for (int s = 0; s < 2; s++) begin
@@ -545,10 +746,10 @@
             loss_count(s, previous);
             good_windows(s, 5);
             expect_lock(s, 1'b0);
-            land(s, 16'd500);
-            step(2);
+            drive(s, 16'd500, 30);
             expect_lock(s, 1'b0);
             loss_count(s, previous);
+            clear_stream(s);
             good_windows(s, 6);
             configure(4'd3, 12'd64);
             expect_lock(s, 1'b0);
@@ -559,8 +760,8 @@
 
             // run count goes on from 0 under COUNT 0
             configure(4'd0, 12'd64);
-            land(s, -16'sd100);
-            step();
+            drive(s, -16'sd300, 20);
+            clear_stream(s);
             configure(4'd3, 12'd64);
             good_windows(s, 2);
             expect_lock(s, 1'b0);
@@ -568,181 +769,110 @@
             expect_lock(s, 1'b1);
         end
 
-        // LOCKCFG written at the edge of an evaluation uses the old value
-        phase = "LOCKCFG at an evaluation";
+        // THRESH 0 limits every error to 0, so after a clear the average stays 0
+        phase = "THRESH 0";
         for (int s = 0; s < 2; s++) begin
-            // COUNT lowered below the run count
-            configure(4'd8, 12'd64);
+            configure(4'd3, 12'd0);
             clear_stream(s);
-            good_windows(s, 5);
-            configure(4'd3, 12'd64);
+            land(s, 16'h8000);
+            step(2);
+            land(s, 16'h7FFF);
+            step(2);
             expect_lock(s, 1'b0);
-            good_windows(s, 1);
+            land(s, 16'd1);
+            step(2);
             expect_lock(s, 1'b1);
-
-            // the same, written with a window
-            configure(4'd8, 12'd64);
-            clear_stream(s);
-            good_windows(s, 5);
-            send(OP_WRITE, ADDR_LOCKCFG, 16'h3040);
-            land(s, 16'd10);
-            step();
-            expect_lock(s, 1'b0);
-            good_windows(s, 1);
+            expect_sum(s, 0);
+            good_windows(s, 10);
+            drive(s, -16'sd1, 10);
             expect_lock(s, 1'b1);
+        end
 
-            // COUNT raised above the run count while locked
-            configure(4'd4, 12'd64);
+        // LOCKCFG at the averaging edge limits with the old THRESH, and at the
+        // judging edge the judgement uses the old THRESH and COUNT
+        phase = "LOCKCFG at an averaging or judging edge";
+        for (int s = 0; s < 2; s++) begin
+            // THRESH 10 written at the averaging edge: 1000 enters whole, and the
+            // average of 62 then fails against 10
+            configure(4'd1, 12'd4095);
             clear_stream(s);
-            good_windows(s, 6);
-            expect_lock(s, 1'b1);
-            configure(4'd12, 12'd64);
-            expect_lock(s, 1'b1);
-            good_windows(s, 2);
-            expect_lock(s, 1'b1);
-            previous = model_loss[s];
-            land(s, 16'd65);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h100A);
+            land(s, 16'd1000);
             step(2);
+            expect_sum(s, 1000);
             expect_lock(s, 1'b0);
-            loss_count(s, previous + 16'd1);
 
-            // raised at the window that reaches the old COUNT
-            configure(4'd8, 12'd64);
+            // the same written at the judging edge: 62 passes against 4095
+            configure(4'd1, 12'd4095);
             clear_stream(s);
-            good_windows(s, 7);
-            send(OP_WRITE, ADDR_LOCKCFG, 16'hC040);
-            land(s, 16'd0);
+            land(s, 16'd1000);
+            step();
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h100A);
             step();
             expect_lock(s, 1'b1);
 
-            // lowered at a window above THRESH
+            // COUNT lowered below the run count
             configure(4'd8, 12'd64);
             clear_stream(s);
-            good_windows(s, 7);
-            send(OP_WRITE, ADDR_LOCKCFG, 16'h3040);
-            land(s, 16'd1000);
-            step();
-            expect_lock(s, 1'b0);
-            good_windows(s, 2);
+            good_windows(s, 5);
+            configure(4'd3, 12'd64);
             expect_lock(s, 1'b0);
             good_windows(s, 1);
             expect_lock(s, 1'b1);
 
-            // COUNT 0 at the window that reaches COUNT
+            // the same, written at the judging edge of the sixth window
             configure(4'd8, 12'd64);
             clear_stream(s);
-            good_windows(s, 7);
-            send(OP_WRITE, ADDR_LOCKCFG, 16'h0040);
-            land(s, 16'd0);
-            step();
-            expect_lock(s, 1'b0);
-            good_windows(s, 3);
-            expect_lock(s, 1'b0);
-
-            // COUNT 0 at a window above THRESH while locked: LOCK falls
-            // because of the window too, so the loss counts
-            configure(4'd4, 12'd64);
-            clear_stream(s);
-            good_windows(s, 4);
-            expect_lock(s, 1'b1);
-            previous = model_loss[s];
-            send(OP_WRITE, ADDR_LOCKCFG, 16'h0040);
-            land(s, -16'sd65);
-            step();
-            expect_lock(s, 1'b0);
+            good_windows(s, 5);
+            land(s, 16'd10);
             step();
-            loss_count(s, previous + 16'd1);
-
-            // THRESH raised and lowered at a window
-            configure(4'd1, 12'd64);
-            clear_stream(s);
-            send(OP_WRITE, ADDR_LOCKCFG, 16'h10C8);
-            land(s, 16'd100);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h3040);
             step();
             expect_lock(s, 1'b0);
-            land(s, 16'd100);
-            step();
-            expect_lock(s, 1'b1);
-            send(OP_WRITE, ADDR_LOCKCFG, 16'h1040);
-            land(s, -16'sd100);
-            step();
+            good_windows(s, 1);
             expect_lock(s, 1'b1);
-            land(s, -16'sd100);
-            step();
-            expect_lock(s, 1'b0);
-        end
 
-        // THRESH corners, with COUNT 1 so that LOCK shows every verdict
-        phase = "THRESH corners";
-        for (int s = 0; s < 2; s++) begin
-            configure(4'd1, 12'd0);
+            // raised at the judgement that reaches the old COUNT
+            configure(4'd8, 12'd64);
             clear_stream(s);
+            good_windows(s, 7);
             land(s, 16'd0);
             step();
-            expect_lock(s, 1'b1);
-            land(s, 16'd1);
-            step();
-            expect_lock(s, 1'b0);
-            land(s, 16'd0);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'hC040);
             step();
             expect_lock(s, 1'b1);
-            land(s, -16'sd1);
-            step();
-            expect_lock(s, 1'b0);
-            land(s, 16'd0);
-            step();
-            land(s, 16'h8000);
-            step();
-            expect_lock(s, 1'b0);
 
-            configure(4'd1, 12'd4095);
-            land(s, 16'd4095);
-            step();
-            expect_lock(s, 1'b1);
-            land(s, -16'sd4095);
-            step();
-            expect_lock(s, 1'b1);
-            land(s, 16'd4096);
-            step();
-            expect_lock(s, 1'b0);
-            land(s, 16'd0);
-            step();
-            expect_lock(s, 1'b1);
-            land(s, -16'sd4096);
-            step();
-            expect_lock(s, 1'b0);
-            land(s, 16'd0);
-            step();
-            land(s, 16'h8000);
-            step();
-            expect_lock(s, 1'b0);
+            // COUNT 0 at the judgement that reaches COUNT
+            configure(4'd8, 12'd64);
+            clear_stream(s);
+            good_windows(s, 7);
             land(s, 16'd0);
             step();
-            land(s, 16'h7FFF);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h0040);
             step();
             expect_lock(s, 1'b0);
-            land(s, 16'd0);
-            step();
-            land(s, 16'h8001);
-            step();
+            good_windows(s, 3);
             expect_lock(s, 1'b0);
 
-            configure(4'd1, 12'd64);
-            land(s, 16'd64);
-            step();
-            expect_lock(s, 1'b1);
-            land(s, -16'sd64);
+            // COUNT 0 at a judgement above 2 THRESH while locked: the loss counts
+            steady_five(s);
+            previous = model_loss[s];
+            configure(4'd1, 12'd2);
+            land(s, 16'd5);
             step();
-            expect_lock(s, 1'b1);
-            land(s, -16'sd65);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h0002);
             step();
             expect_lock(s, 1'b0);
+            step();
+            loss_count(s, previous + 16'd1);
         end
 
-        // detector clears
+        // clears of the average, the run count and LOCK
         phase = "clears";
         configure(4'd2, 12'd64);
         for (int s = 0; s < 2; s++) begin
+            clear_stream(0);
+            clear_stream(1);
             good_windows(0, 2);
             good_windows(1, 2);
             expect_lock(0, 1'b1);
@@ -780,9 +910,9 @@
             expect_lock(1 - s, 1'b1);
             previous = model_loss[s];
             good_windows(s, 5);
-            land(s, 16'd2000);
-            step();
+            drive(s, 16'd2000, 30);
             expect_lock(s, 1'b0);
+            expect_sum(s, 0);
             loss_count(s, previous);
             send(OP_WRITE, ADDR_CTRL, 16'h0003);
             step();
@@ -790,51 +920,90 @@
             expect_lock(s, 1'b0);
             good_windows(s, 1);
             expect_lock(s, 1'b1);
+        end
 
-            // SLOPE write at a window above THRESH: the clear wins
-            previous = model_loss[s];
+        // A clear in the middle of an average: one window of 0 then passes at
+        // THRESH 20, where the average left by the error of 60 would not
+        for (int s = 0; s < 2; s++) begin
+            for (int kind = 0; kind < 4; kind++) begin
+                configure(4'd1, 12'd20);
+                clear_stream(s);
+                drive(s, 16'd60, 30);
+                expect_lock(s, 1'b0);
+                case (kind)
+                    0: clear_stream(s);
+                    1: begin
+                        send(OP_WRITE, ADDR_CTRL, (s == 0) ? 16'h0002 : 16'h0001);
+                        step();
+                        send(OP_WRITE, ADDR_CTRL, 16'h0003);
+                        step();
+                    end
+                    2: begin
+                        send(OP_WRITE, ADDR_CTRL, (s == 0) ? 16'h0002 : 16'h0001);
+                        land(s, 16'd60);
+                        step();
+                        land(s, 16'd60);
+                        step();
+                        send(OP_WRITE, ADDR_CTRL, 16'h0003);
+                        step();
+                    end
+                    default: begin
+                        reset_block();
+                        configure(4'd1, 12'd20);
+                    end
+                endcase
+                expect_sum(s, 0);
+                land(s, 16'd0);
+                step(2);
+                expect_lock(s, 1'b1);
+            end
+
+            // a clear at the averaging edge: the window is not averaged or judged
+            configure(4'd1, 12'd20);
+            clear_stream(s);
+            drive(s, 16'd60, 30);
             send(OP_WRITE, ADDR_SLOPE0 + 8'(s), 16'h1234);
-            land(s, 16'd3000);
-            step();
-            expect_lock(s, 1'b0);
-            loss_count(s, previous);
-            loss_count(s, previous);
-            good_windows(s, 1);
+            land(s, 16'd60);
+            step(2);
+            expect_sum(s, 0);
             expect_lock(s, 1'b0);
-            good_windows(s, 1);
+            land(s, 16'd0);
+            step(2);
             expect_lock(s, 1'b1);
 
-            // SLOPE write at a good window: the run starts again
+            // a clear at the judging edge of an average above 2 THRESH with
+            // LOCK set: the clear wins and no loss counts
+            steady_five(s);
+            previous = model_loss[s];
+            configure(4'd1, 12'd2);
+            land(s, 16'd5);
+            step();
             send(OP_WRITE, ADDR_SLOPE0 + 8'(s), 16'h0000);
-            land(s, 16'd3);
             step();
             expect_lock(s, 1'b0);
-            good_windows(s, 1);
-            expect_lock(s, 1'b0);
-            good_windows(s, 1);
-            expect_lock(s, 1'b1);
+            expect_sum(s, 0);
+            loss_count(s, previous);
+            loss_count(s, previous);
 
-            // disable at a window above THRESH, restart at a good window
-            previous = model_loss[s];
+            // and a disable there
+            steady_five(s);
+            configure(4'd1, 12'd2);
+            land(s, 16'd5);
+            step();
             send(OP_WRITE, ADDR_CTRL, (s == 0) ? 16'h000E : 16'h000D);
-            land(s, -16'sd3000);
             step();
             expect_lock(s, 1'b0);
-            expect_lock(1 - s, 1'b1);
             loss_count(s, previous);
             loss_count(s, previous);
             send(OP_WRITE, ADDR_CTRL, 16'h0003);
-            land(s, 16'd1);
             step();
-            good_windows(s, 1);
-            expect_lock(s, 1'b0);
-            good_windows(s, 1);
-            expect_lock(s, 1'b1);
 
-            // CTRL write leaving EN at 1 at a window above THRESH: the loss counts
-            previous = model_loss[s];
+            // a CTRL write leaving EN at 1 there: the loss counts
+            steady_five(s);
+            configure(4'd1, 12'd2);
+            land(s, 16'd5);
+            step();
             send(OP_WRITE, ADDR_CTRL, 16'h0003);
-            land(s, -16'sd3000);
             step();
             expect_lock(s, 1'b0);
             step();
@@ -843,32 +1012,32 @@
 
         // LOSS clear around the fall of LOCK
         phase = "LOSS clear timing";
-        configure(4'd1, 12'd64);
         for (int s = 0; s < 2; s++) begin
             logic [7:0] address;
             address = ADDR_LOSS0 + 8'(s);
 
             repeat (3) begin
-                good_windows(s, 1);
-                land(s, 16'd500);
+                steady_five(s);
+                fall_window(s);
                 step();
             end
             step();
 
             // at the edge of the fall
-            good_windows(s, 1);
+            steady_five(s);
+            configure(4'd1, 12'd2);
+            land(s, 16'd5);
+            step();
             send(OP_WRITE, address, 16'hFFFF);
             expect_answer(OP_WRITE, 16'd0);
-            land(s, 16'd500);
             step();
             expect_lock(s, 1'b0);
             loss_count(s, 16'd0);
             loss_count(s, 16'd1);
 
             // at the edge of the count
-            good_windows(s, 1);
-            land(s, 16'd500);
-            step();
+            steady_five(s);
+            fall_window(s);
             send(OP_WRITE, address, 16'd0);
             expect_answer(OP_WRITE, 16'd1);
             step();
@@ -876,45 +1045,50 @@
             loss_count(s, 16'd1);
 
             // one edge earlier
-            good_windows(s, 1);
+            steady_five(s);
+            configure(4'd1, 12'd2);
+            land(s, 16'd5);
             send(OP_WRITE, address, 16'h5A5A);
             expect_answer(OP_WRITE, 16'd0);
             step();
-            land(s, 16'd500);
             step();
             loss_count(s, 16'd0);
             loss_count(s, 16'd1);
 
             // read in the cycle of the count returns the value before it
-            good_windows(s, 1);
-            land(s, 16'd500);
-            step();
+            steady_five(s);
+            fall_window(s);
             loss_count(s, 16'd1);
             loss_count(s, 16'd2);
         end
 
-        // LOSS stops at 0xFFFF, a loss every two cycles on both streams
+        // LOSS stops at 0xFFFF. Both averages stay at 5 while THRESH changes
+        // between 5 and 2 at every window, so that a loss counts every two cycles.
         phase = "LOSS saturation";
-        configure(4'd1, 12'd64);
+        steady_five(0);
+        steady_five(1);
         send(OP_WRITE, ADDR_LOSS0, 16'd0);
         step();
         send(OP_WRITE, ADDR_LOSS1, 16'd0);
         step();
         for (int loss = 1; loss <= 65540; loss++) begin
-            land(0, 16'd1);
-            land(1, -16'sd1);
-            send(OP_READ, (loss % 2 == 1) ? ADDR_LOSS0 : ADDR_LOSS1, 16'd0);
-            step();
-            land(0, -16'sd200);
-            land(1, 16'd200);
-            send(OP_READ, (loss % 2 == 1) ? ADDR_LOSS1 : ADDR_LOSS0, 16'd0);
+            land(0, 16'd5);
+            land(1, 16'd5);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h1005);
+            step();
+            land(0, 16'd5);
+            land(1, 16'd5);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h1002);
             step();
             if (loss == 65534) begin
-                loss_count(0, 16'hFFFD);
-                loss_count(1, 16'hFFFE);
+                step(2);
+                send(OP_READ, ADDR_LOSS0, 16'd0);
+                step();
+                send(OP_READ, ADDR_LOSS1, 16'd0);
+                step();
             end
         end
-        step();
+        step(2);
         loss_count(0, 16'hFFFF);
         loss_count(1, 16'hFFFF);
         step(3);
@@ -926,13 +1100,13 @@
         step();
         loss_count(1, 16'd0);
         loss_count(1, 16'd0);
-        good_windows(0, 1);
-        land(0, 16'd999);
-        step();
+        steady_five(0);
+        fall_window(0);
         send(OP_WRITE, ADDR_LOSS0, 16'd0);
         expect_answer(OP_WRITE, 16'd1);
         step();
         loss_count(0, 16'd1);
+        configure(4'd1, 12'd64);
 
         // answers at the four addresses for every operation
         phase = "answers";
@@ -943,8 +1117,12 @@
                     logic [15:0] data;
                     address = (index == 0) ? ADDR_LOCKCFG : (index == 1) ? ADDR_LOCK : (index == 2) ? ADDR_LOSS0 : ADDR_LOSS1;
                     data = 16'($urandom);
+                    // a window lands ahead of every address but LOCK, whose
+                    // commands come after the last judgement
                     if (address != ADDR_LOCK)
                         land(int'($urandom_range(1) == 1), 16'($urandom_range(64)));
+                    else
+                        step();
                     lock_held = lock;
                     send(4'(op), address, data);
                     if (op == 1 && address == ADDR_LOCKCFG)
@@ -974,6 +1152,10 @@
         phase = "random";
         hits_rise = 0;
         hits_loss = 0;
+        hits_kept = 0;
+        hits_limited = 0;
+        hits_clear_averaging = 0;
+        hits_config_at_averaging = 0;
         hits_clear_wins = 0;
         hits_config_at_evaluation = 0;
         hits_count_zero_locked = 0;
@@ -982,18 +1164,22 @@
         hits_ignored = 0;
         hits_run_full = 0;
         settled = 2'b11;
+        drift_negative = 2'b00;
         send(OP_WRITE, ADDR_CTRL, 16'h0003);
         step();
         repeat (RANDOM_CYCLES)
             random_cycle();
 
-        $display("lock: %0d cycles, %0d LOCK rises, %0d losses, %0d clears at a window above THRESH",
-                 cycle, hits_rise, hits_loss, hits_clear_wins);
-        $display("lock: %0d LOCKCFG writes at a window, %0d COUNT 0 writes while locked, %0d windows ignored, %0d at run count 15",
-                 hits_config_at_evaluation, hits_count_zero_locked, hits_ignored, hits_run_full);
+        $display("lock: %0d cycles, %0d LOCK rises, %0d losses, %0d judgements above THRESH with LOCK kept, %0d limited errors",
+                 cycle, hits_rise, hits_loss, hits_kept, hits_limited);
+        $display("lock: %0d clears at a judgement above 2 THRESH, %0d clears at an averaging edge",
+                 hits_clear_wins, hits_clear_averaging);
+        $display("lock: %0d LOCKCFG writes at a judgement, %0d at an averaging edge, %0d COUNT 0 writes while locked, %0d windows ignored, %0d at run count 15",
+                 hits_config_at_evaluation, hits_config_at_averaging, hits_count_zero_locked, hits_ignored, hits_run_full);
         $display("lock: %0d LOSS clears and %0d LOSS reads at the edge of a count",
                  hits_clear_at_count, hits_read_at_count);
-        if (hits_rise < 100 || hits_loss < 100 || hits_clear_wins == 0 || hits_config_at_evaluation == 0 ||
+        if (hits_rise < 100 || hits_loss < 100 || hits_kept < 100 || hits_limited < 100 || hits_clear_wins == 0 ||
+            hits_clear_averaging == 0 || hits_config_at_averaging == 0 || hits_config_at_evaluation == 0 ||
             hits_count_zero_locked == 0 || hits_clear_at_count == 0 || hits_read_at_count == 0 ||
             hits_ignored == 0 || hits_run_full == 0)
             fail("a random case was never reached");
