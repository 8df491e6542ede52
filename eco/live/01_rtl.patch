Averaged lock detector of release 1.5: the detector, its average and next state, and LOCKCFG's reset value

--- a/rtl/tru_lock_average.v
+++ b/rtl/tru_lock_average.v
@@ -0,0 +1,54 @@
+// Leaky average of the limited window error. The sum holds 16 times the
+// average and loses a 16th of itself at every window, so a constant input
+// x settles at 16 x. Its largest size is 16 x 12,285 (THRESH 4095), which
+// 19 bits hold, so it needs no saturation.
+module tru_lock_average (
+    input  wire        clk,
+    input  wire        held,
+    input  wire        evaluate,
+    input  wire [15:0] error,
+    input  wire [11:0] threshold,
+    output reg         judge,
+    output wire        below,
+    output wire        outside
+);
+
+    // Limit of 3 THRESH
+    wire [13:0] limit = {2'b00, threshold} + {1'b0, threshold, 1'b0};
+    wire signed [16:0] error_wide = {error[15], error};
+    wire signed [16:0] limit_wide = {3'b000, limit};
+    wire        high = error_wide > limit_wide;
+    wire        low = error_wide < -limit_wide;
+    wire signed [14:0] limit_positive = {1'b0, limit};
+    wire signed [14:0] limited = high ? limit_positive :
+                                 low ? -limit_positive : error[14:0];
+
+    reg  signed [18:0] sum;
+    wire signed [18:0] limited_wide = {{4{limited[14]}}, limited};
+    wire signed [18:0] sum_next = sum - (sum >>> 4) + limited_wide;
+
+    always @(posedge clk) begin
+        if (held)
+            sum <= 19'sd0;
+        else if (evaluate)
+            sum <= sum_next;
+    end
+
+    // The average is judged in the cycle after the window lands
+    always @(posedge clk) begin
+        if (held)
+            judge <= 1'b0;
+        else
+            judge <= evaluate;
+    end
+
+    // Floor of sum / 16, within 3 THRESH
+    wire signed [14:0] average = sum[18:4];
+    wire signed [15:0] average_wide = {average[14], average};
+    wire signed [15:0] threshold_wide = {4'd0, threshold};
+    wire signed [15:0] double_wide = {3'd0, threshold, 1'b0};
+
+    assign below = (average_wide <= threshold_wide) && (average_wide >= -threshold_wide);
+    assign outside = (average_wide > double_wide) || (average_wide < -double_wide);
+
+endmodule
--- a/rtl/tru_lock_detect.v
+++ b/rtl/tru_lock_detect.v
@@ -1,8 +1,10 @@
 // Lock detector of one stream. Each window error that the loop lands is
-// compared with the threshold: a run of errors at or below it sets the lock
-// once the run reaches the configured count, and an error above it clears
-// the run and the lock, which counts as a loss. Slope writes, a disable and
-// reset clear the detector, and it ignores windows while the stream is off.
+// limited to three times the threshold and enters a leaky average over 16
+// windows, which is judged in the next cycle. A run of averages at or below
+// THRESH sets the lock once it reaches COUNT. An average above THRESH ends
+// the run, and one above twice THRESH also clears the lock, which counts as
+// a loss. Slope writes, a disable and reset clear the detector and its
+// average, and it ignores windows while the stream is off.
 module tru_lock_detect (
     input  wire        clk,
     input  wire        rst,
@@ -16,38 +18,47 @@
     output wire        ev_loss
 );
 
-    // |e| <= THRESH as -THRESH <= e <= THRESH, two compares side by side
-    // instead of a negation ahead of one, which keeps -32768 out of range too
-    wire signed [16:0] error_wide = {error[15], error};
-    wire signed [16:0] threshold_wide = {5'd0, threshold};
-    wire signed [16:0] error_sum = error_wide + threshold_wide;
-    wire        below = (error_wide <= threshold_wide) && !error_sum[16];
+    wire held = rst || clear || !enable;
 
+    // Average
+    wire judge;
+    wire below;
+    wire outside;
+
+    tru_lock_average u_average (
+        .clk       (clk),
+        .held      (held),
+        .evaluate  (evaluate),
+        .error     (error),
+        .threshold (threshold),
+        .judge     (judge),
+        .below     (below),
+        .outside   (outside)
+    );
+
+    // Run and lock
     reg  [3:0] run;
     reg        locked;
-    wire [3:0] run_next = !below ? 4'd0 :
-                          (run == 4'd15) ? 4'd15 : run + 4'd1;
-    wire       held = rst || clear || !enable;
-    wire       count_off = (count == 4'd0);
+    wire [3:0] run_next;
+    wire       locked_next;
 
-    always @(posedge clk) begin
-        if (held)
-            run <= 4'd0;
-        else if (evaluate)
-            run <= run_next;
-    end
+    tru_lock_state u_state (
+        .held        (held),
+        .judge       (judge),
+        .below       (below),
+        .outside     (outside),
+        .count       (count),
+        .run         (run),
+        .locked      (locked),
+        .run_next    (run_next),
+        .locked_next (locked_next),
+        .lock        (lock),
+        .ev_loss     (ev_loss)
+    );
 
-    // COUNT 0 holds the lock low
     always @(posedge clk) begin
-        if (held || count_off)
-            locked <= 1'b0;
-        else if (evaluate && !below)
-            locked <= 1'b0;
-        else if (evaluate && run_next >= count)
-            locked <= 1'b1;
+        run <= run_next;
+        locked <= locked_next;
     end
 
-    assign lock = locked && !count_off;
-    assign ev_loss = !held && evaluate && !below && lock;
-
 endmodule
--- a/rtl/tru_lock_regs.v
+++ b/rtl/tru_lock_regs.v
@@ -46,12 +46,12 @@
 
     assign hit = is_config || is_lock || is_loss0 || is_loss1;
 
-    // LOCKCFG: THRESH 272, COUNT 15 after reset
+    // LOCKCFG: THRESH 32, COUNT 14 after reset
     reg [15:0] config_value;
 
     always @(posedge clk) begin
         if (rst)
-            config_value <= 16'hF110;
+            config_value <= 16'hE020;
         else if (write_strobe && is_config)
             config_value <= command_data;
     end
--- a/rtl/tru_lock_state.v
+++ b/rtl/tru_lock_state.v
@@ -0,0 +1,30 @@
+// Next run count and lock flag. COUNT 0 holds the lock low.
+module tru_lock_state (
+    input  wire       held,
+    input  wire       judge,
+    input  wire       below,
+    input  wire       outside,
+    input  wire [3:0] count,
+    input  wire [3:0] run,
+    input  wire       locked,
+    output wire [3:0] run_next,
+    output wire       locked_next,
+    output wire       lock,
+    output wire       ev_loss
+);
+
+    wire       count_off = (count == 4'd0);
+    wire [3:0] run_step = !below ? 4'd0 :
+                          (run == 4'd15) ? 4'd15 : run + 4'd1;
+
+    assign run_next = held ? 4'd0 :
+                      judge ? run_step : run;
+
+    assign locked_next = (held || count_off) ? 1'b0 :
+                         (judge && outside) ? 1'b0 :
+                         (judge && run_step >= count) ? 1'b1 : locked;
+
+    assign lock = locked && !count_off;
+    assign ev_loss = !held && judge && outside && lock;
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -31,6 +31,8 @@
     "rtl/tru_loop.v",
     "rtl/tru_event_counter.v",
     "rtl/tru_status_fifo.v",
+    "rtl/tru_lock_average.v",
+    "rtl/tru_lock_state.v",
     "rtl/tru_lock_detect.v",
     "rtl/tru_lock_regs.v",
     "rtl/tru_ctrl.v",
