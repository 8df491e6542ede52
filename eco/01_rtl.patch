Lock-detect change of release 1.2: the RTL, the design's file list and the testbench's file list

--- a/rtl/tru.v
+++ b/rtl/tru.v
@@ -91,6 +91,19 @@
     wire ev_win_spoil0;
     wire ev_win_spoil1;
 
+    wire        lock0;
+    wire        lock1;
+    wire        ev_loss0;
+    wire        ev_loss1;
+    wire [11:0] lock_threshold;
+    wire [3:0]  lock_count;
+    wire        lock_clear0;
+    wire        lock_clear1;
+    wire        landing0;
+    wire        landing1;
+    wire [15:0] landing_error0;
+    wire [15:0] landing_error1;
+
     tru_ctrl u_ctrl (
         .clk          (clk),
         .rst          (rst),
@@ -129,7 +142,15 @@
         .ev_win_early (ev_win_early),
         .ev_pair      (ev_pair),
         .ev_win_spoil0 (ev_win_spoil0),
-        .ev_win_spoil1 (ev_win_spoil1)
+        .ev_win_spoil1 (ev_win_spoil1),
+        .lock0          (lock0),
+        .lock1          (lock1),
+        .ev_loss0       (ev_loss0),
+        .ev_loss1       (ev_loss1),
+        .lock_threshold (lock_threshold),
+        .lock_count     (lock_count),
+        .lock_clear0    (lock_clear0),
+        .lock_clear1    (lock_clear1)
     );
 
     // Sample ingest
@@ -486,7 +507,22 @@
         .integ_hi    (integ0),
         .error       (error0),
         .ev_taken    (ev_win_ok0),
-        .ev_spoiled  (ev_win_spoil0)
+        .ev_spoiled  (ev_win_spoil0),
+        .landing       (landing0),
+        .landing_error (landing_error0)
+    );
+
+    tru_lock_detect u_lock0 (
+        .clk       (clk),
+        .rst       (rst),
+        .enable    (enable0),
+        .clear     (lock_clear0),
+        .evaluate  (landing0),
+        .error     (landing_error0),
+        .threshold (lock_threshold),
+        .count     (lock_count),
+        .lock      (lock0),
+        .ev_loss   (ev_loss0)
     );
 
     // Cross-spectrum, vectoring and loop filter, stream 1
@@ -538,7 +574,22 @@
         .integ_hi    (integ1),
         .error       (error1),
         .ev_taken    (ev_win_ok1),
-        .ev_spoiled  (ev_win_spoil1)
+        .ev_spoiled  (ev_win_spoil1),
+        .landing       (landing1),
+        .landing_error (landing_error1)
+    );
+
+    tru_lock_detect u_lock1 (
+        .clk       (clk),
+        .rst       (rst),
+        .enable    (enable1),
+        .clear     (lock_clear1),
+        .evaluate  (landing1),
+        .error     (landing_error1),
+        .threshold (lock_threshold),
+        .count     (lock_count),
+        .lock      (lock1),
+        .ev_loss   (ev_loss1)
     );
 
 endmodule
--- a/rtl/tru_ctrl.v
+++ b/rtl/tru_ctrl.v
@@ -42,7 +42,15 @@
     input  wire        ev_win_early,
     input  wire        ev_pair,
     input  wire        ev_win_spoil0,
-    input  wire        ev_win_spoil1
+    input  wire        ev_win_spoil1,
+    input  wire        lock0,
+    input  wire        lock1,
+    input  wire        ev_loss0,
+    input  wire        ev_loss1,
+    output wire [11:0] lock_threshold,
+    output wire [3:0]  lock_count,
+    output wire        lock_clear0,
+    output wire        lock_clear1
 );
 
     localparam [3:0] OP_WRITE = 4'd1;
@@ -185,6 +193,31 @@
         endcase
     end
 
+    // Lock detection registers
+    wire        lock_hit;
+    wire [3:0]  lock_op;
+    wire [15:0] lock_value;
+
+    tru_lock_regs u_lock_regs (
+        .clk             (clk),
+        .rst             (rst),
+        .command_valid   (command_valid),
+        .command_op      (command_op),
+        .command_address (command_address),
+        .command_data    (command_data),
+        .lock0           (lock0),
+        .lock1           (lock1),
+        .ev_loss0        (ev_loss0),
+        .ev_loss1        (ev_loss1),
+        .threshold       (lock_threshold),
+        .count           (lock_count),
+        .clear0          (lock_clear0),
+        .clear1          (lock_clear1),
+        .hit             (lock_hit),
+        .answer_op       (lock_op),
+        .answer_value    (lock_value)
+    );
+
     // Answer register
     reg        answer_valid;
     reg        answer_write;
@@ -204,7 +237,10 @@
         answer_write <= write_ok;
         answer_tag <= command_tag;
         answer_address <= command_address;
-        if (read_ok) begin
+        if (lock_hit) begin
+            answer_op <= lock_op;
+            answer_read <= lock_value;
+        end else if (read_ok) begin
             answer_op <= OP_READ;
             answer_read <= read_value;
         end else if (write_ok) begin
--- a/rtl/tru_lock_detect.v
+++ b/rtl/tru_lock_detect.v
@@ -0,0 +1,53 @@
+// Lock detector of one stream. Each window error that the loop lands is
+// compared with the threshold: a run of errors at or below it sets the lock
+// once the run reaches the configured count, and an error above it clears
+// the run and the lock, which counts as a loss. Slope writes, a disable and
+// reset clear the detector, and it ignores windows while the stream is off.
+module tru_lock_detect (
+    input  wire        clk,
+    input  wire        rst,
+    input  wire        enable,
+    input  wire        clear,
+    input  wire        evaluate,
+    input  wire [15:0] error,
+    input  wire [11:0] threshold,
+    input  wire [3:0]  count,
+    output wire        lock,
+    output wire        ev_loss
+);
+
+    // |e| <= THRESH as -THRESH <= e <= THRESH, two compares side by side
+    // instead of a negation ahead of one, which keeps -32768 out of range too
+    wire signed [16:0] error_wide = {error[15], error};
+    wire signed [16:0] threshold_wide = {5'd0, threshold};
+    wire signed [16:0] error_sum = error_wide + threshold_wide;
+    wire        below = (error_wide <= threshold_wide) && !error_sum[16];
+
+    reg  [3:0] run;
+    reg        locked;
+    wire [3:0] run_next = !below ? 4'd0 :
+                          (run == 4'd15) ? 4'd15 : run + 4'd1;
+    wire       held = rst || clear || !enable;
+    wire       count_off = (count == 4'd0);
+
+    always @(posedge clk) begin
+        if (held)
+            run <= 4'd0;
+        else if (evaluate)
+            run <= run_next;
+    end
+
+    // COUNT 0 holds the lock low
+    always @(posedge clk) begin
+        if (held || count_off)
+            locked <= 1'b0;
+        else if (evaluate && !below)
+            locked <= 1'b0;
+        else if (evaluate && run_next >= count)
+            locked <= 1'b1;
+    end
+
+    assign lock = locked && !count_off;
+    assign ev_loss = !held && evaluate && !below && lock;
+
+endmodule
--- a/rtl/tru_lock_regs.v
+++ b/rtl/tru_lock_regs.v
@@ -0,0 +1,121 @@
+// Registers of the lock detectors: LOCKCFG, LOCK and the loss counters.
+// They answer through the read path of the status word, writes included,
+// because the value that a write leaves is known in the decode cycle: the
+// data for LOCKCFG, and for a loss counter the count that lands with the
+// clear.
+module tru_lock_regs (
+    input  wire        clk,
+    input  wire        rst,
+    input  wire        command_valid,
+    input  wire [3:0]  command_op,
+    input  wire [7:0]  command_address,
+    input  wire [15:0] command_data,
+    input  wire        lock0,
+    input  wire        lock1,
+    input  wire        ev_loss0,
+    input  wire        ev_loss1,
+    output wire [11:0] threshold,
+    output wire [3:0]  count,
+    output wire        clear0,
+    output wire        clear1,
+    output wire        hit,
+    output reg  [3:0]  answer_op,
+    output reg  [15:0] answer_value
+);
+
+    localparam [3:0] OP_WRITE = 4'd1;
+    localparam [3:0] OP_READ = 4'd2;
+    localparam [3:0] OP_ERROR = 4'd15;
+
+    localparam [7:0] ADDR_CTRL = 8'h01;
+    localparam [7:0] ADDR_SLOPE0 = 8'h04;
+    localparam [7:0] ADDR_SLOPE1 = 8'h05;
+    localparam [7:0] ADDR_LOCKCFG = 8'h0A;
+    localparam [7:0] ADDR_LOCK = 8'h0B;
+    localparam [7:0] ADDR_LOSS0 = 8'h1D;
+    localparam [7:0] ADDR_LOSS1 = 8'h1E;
+
+    // Decode
+    wire is_config = (command_address == ADDR_LOCKCFG);
+    wire is_lock = (command_address == ADDR_LOCK);
+    wire is_loss0 = (command_address == ADDR_LOSS0);
+    wire is_loss1 = (command_address == ADDR_LOSS1);
+    wire is_write = (command_op == OP_WRITE);
+    wire is_read = (command_op == OP_READ);
+    wire write_strobe = command_valid && is_write;
+
+    assign hit = is_config || is_lock || is_loss0 || is_loss1;
+
+    // LOCKCFG: THRESH 64, COUNT 8 after reset
+    reg [15:0] config_value;
+
+    always @(posedge clk) begin
+        if (rst)
+            config_value <= 16'h8040;
+        else if (write_strobe && is_config)
+            config_value <= command_data;
+    end
+
+    assign threshold = config_value[11:0];
+    assign count = config_value[15:12];
+
+    // Detector clears: a slope write, or a CTRL write with the stream's EN at 0
+    wire control_write = write_strobe && (command_address == ADDR_CTRL);
+
+    assign clear0 = (write_strobe && (command_address == ADDR_SLOPE0)) || (control_write && !command_data[0]);
+    assign clear1 = (write_strobe && (command_address == ADDR_SLOPE1)) || (control_write && !command_data[1]);
+
+    // Loss counters
+    reg  [1:0]  loss_seen;
+    wire [15:0] loss0;
+    wire [15:0] loss1;
+
+    always @(posedge clk) begin
+        if (rst)
+            loss_seen <= 2'b00;
+        else
+            loss_seen <= {ev_loss1, ev_loss0};
+    end
+
+    tru_event_counter u_loss0 (
+        .clk   (clk),
+        .rst   (rst),
+        .count (loss_seen[0]),
+        .clear (write_strobe && is_loss0),
+        .value (loss0)
+    );
+
+    tru_event_counter u_loss1 (
+        .clk   (clk),
+        .rst   (rst),
+        .count (loss_seen[1]),
+        .clear (write_strobe && is_loss1),
+        .value (loss1)
+    );
+
+    // Answer
+    always @(*) begin
+        answer_op = OP_ERROR;
+        answer_value = 16'd0;
+        if (is_read) begin
+            answer_op = OP_READ;
+            if (is_config)
+                answer_value = config_value;
+            else if (is_lock)
+                answer_value = {14'd0, lock1, lock0};
+            else if (is_loss0)
+                answer_value = loss0;
+            else
+                answer_value = loss1;
+        end else if (is_write && !is_lock) begin
+            answer_op = OP_WRITE;
+            if (is_config)
+                answer_value = command_data;
+            else if (is_loss0)
+                answer_value = {15'd0, loss_seen[0]};
+            else
+                answer_value = {15'd0, loss_seen[1]};
+        end
+    end
+
+endmodule
--- a/rtl/tru_loop.v
+++ b/rtl/tru_loop.v
@@ -18,7 +18,9 @@
     output wire [15:0] integ_hi,
     output wire [15:0] error,
     output wire        ev_taken,
-    output reg         ev_spoiled
+    output reg         ev_spoiled,
+    output wire        landing,
+    output wire [15:0] landing_error
 );
 
     localparam signed [24:0] INTEG_MAX = 25'sd8388607;
@@ -154,6 +156,8 @@
     end
 
     assign error = error_shown;
+    assign landing = land;
+    assign landing_error = error_value;
     assign slope = acc[23:8];
     assign integ_hi = integ[23:8];
 
--- a/design.json
+++ b/design.json
@@ -31,6 +31,8 @@
     "rtl/tru_loop.v",
     "rtl/tru_event_counter.v",
     "rtl/tru_status_fifo.v",
+    "rtl/tru_lock_detect.v",
+    "rtl/tru_lock_regs.v",
     "rtl/tru_ctrl.v",
     "rtl/tru.v"
   ],
--- a/tb/tru_tb.f
+++ b/tb/tru_tb.f
@@ -28,6 +28,8 @@
 rtl/tru_loop.v
 rtl/tru_event_counter.v
 rtl/tru_status_fifo.v
+rtl/tru_lock_detect.v
+rtl/tru_lock_regs.v
 rtl/tru_ctrl.v
 rtl/tru.v
 tb/models/fakeram7_64x21.v
