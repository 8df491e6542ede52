diff -ruN a/rtl/tru.v b/rtl/tru.v
--- a/rtl/tru.v
+++ b/rtl/tru.v
@@ -226,7 +226,10 @@
         .fft_busy   (fft_busy)
     );
 
+    // The gate's condition, for the registers that carry it in their own
+    // enable on the free clock
     wire clk_fft;
+    wire fft_open = fft_busy || rst;
 
     tru_clock_gate u_gate_fft (
         .clk         (clk),
@@ -246,6 +249,8 @@
     tru_fft u_fft (
         .clk        (clk_fft),
         .rst        (rst),
+        .line_clk   (clk),
+        .line_open  (fft_open),
         .in_valid   (fft_valid),
         .in_beat    (fft_beat),
         .in_stream  (fft_stream),
@@ -396,10 +401,14 @@
 
     wire clk_lane0;
     wire clk_lane1;
+    wire lane_enable0 = awaiting0 || lane_busy0 || (pipeline_hold0 != 5'd0);
+    wire lane_enable1 = awaiting1 || lane_busy1 || (pipeline_hold1 != 5'd0);
+    wire lane_open0 = lane_enable0 || rst;
+    wire lane_open1 = lane_enable1 || rst;
 
     tru_clock_gate u_gate_dec0 (
         .clk         (clk),
-        .enable      (awaiting0 || lane_busy0 || (pipeline_hold0 != 5'd0)),
+        .enable      (lane_enable0),
         .force_open  (rst),
         .test_enable (scan_en),
         .gclk        (clk_lane0)
@@ -407,7 +416,7 @@
 
     tru_clock_gate u_gate_dec1 (
         .clk         (clk),
-        .enable      (awaiting1 || lane_busy1 || (pipeline_hold1 != 5'd0)),
+        .enable      (lane_enable1),
         .force_open  (rst),
         .test_enable (scan_en),
         .gclk        (clk_lane1)
@@ -427,6 +436,8 @@
         .clk          (clk),
         .clk_lane0    (clk_lane0),
         .clk_lane1    (clk_lane1),
+        .lane_open0   (lane_open0),
+        .lane_open1   (lane_open1),
         .rst          (rst),
         .dec_valid    (dec_valid),
         .dec_first    (dec_first),
@@ -466,8 +477,10 @@
     wire [15:0] angle0;
 
     tru_xspec u_xspec0 (
-        .clk      (clk_lane0),
-        .rst      (rst),
+        .clk        (clk_lane0),
+        .rst        (rst),
+        .store_clk  (clk),
+        .store_open (lane_open0),
         .in_valid (lane0_valid),
         .in_beat  (lane0_beat),
         .in_i     (lane0_i),
@@ -533,8 +546,10 @@
     wire [15:0] angle1;
 
     tru_xspec u_xspec1 (
-        .clk      (clk_lane1),
-        .rst      (rst),
+        .clk        (clk_lane1),
+        .rst        (rst),
+        .store_clk  (clk),
+        .store_open (lane_open1),
         .in_valid (lane1_valid),
         .in_beat  (lane1_beat),
         .in_i     (lane1_i),
diff -ruN a/rtl/tru_dec_fft.v b/rtl/tru_dec_fft.v
--- a/rtl/tru_dec_fft.v
+++ b/rtl/tru_dec_fft.v
@@ -8,6 +8,8 @@
     input  wire        clk,
     input  wire        clk_lane0,
     input  wire        clk_lane1,
+    input  wire        lane_open0,
+    input  wire        lane_open1,
     input  wire        rst,
     input  wire        dec_valid,
     input  wire        dec_first,
@@ -185,6 +187,8 @@
     tru_dec_fft_lane u_lane0 (
         .clk       (clk_lane0),
         .rst       (rst),
+        .line_clk  (clk),
+        .line_open (lane_open0),
         .in_valid  (lane_in_valid0),
         .in_beat   (lane_in_beat0),
         .in_i      (lane_in_i0),
@@ -236,6 +240,8 @@
     tru_dec_fft_lane u_lane1 (
         .clk       (clk_lane1),
         .rst       (rst),
+        .line_clk  (clk),
+        .line_open (lane_open1),
         .in_valid  (lane_in_valid1),
         .in_beat   (lane_in_beat1),
         .in_i      (lane_in_i1),
diff -ruN a/rtl/tru_dec_fft_lane.v b/rtl/tru_dec_fft_lane.v
--- a/rtl/tru_dec_fft_lane.v
+++ b/rtl/tru_dec_fft_lane.v
@@ -6,6 +6,8 @@
 module tru_dec_fft_lane (
     input  wire        clk,
     input  wire        rst,
+    input  wire        line_clk,
+    input  wire        line_open,
     input  wire        in_valid,
     input  wire [5:0]  in_beat,
     input  wire [3:0]  in_i,
@@ -45,6 +47,9 @@
         .SHIFT(0)
     ) u_stage1 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat_reg),
         .in_i(in_i_reg),
         .in_q(in_q_reg),
@@ -61,6 +66,9 @@
         .SHIFT(0)
     ) u_stage2 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat1),
         .in_i(data1_i),
         .in_q(data1_q),
@@ -124,6 +132,9 @@
         .SHIFT(0)
     ) u_stage3 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat2t),
         .in_i(data2t_i),
         .in_q(data2t_q),
@@ -140,6 +151,9 @@
         .SHIFT(0)
     ) u_stage4 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat3),
         .in_i(data3_i),
         .in_q(data3_q),
@@ -201,6 +215,9 @@
         .SHIFT(0)
     ) u_stage5 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat4t),
         .in_i(data4t_i),
         .in_q(data4t_q),
@@ -217,6 +234,9 @@
         .SHIFT(0)
     ) u_stage6 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat5),
         .in_i(data5_i),
         .in_q(data5_q),
diff -ruN a/rtl/tru_fft.v b/rtl/tru_fft.v
--- a/rtl/tru_fft.v
+++ b/rtl/tru_fft.v
@@ -8,6 +8,8 @@
 module tru_fft (
     input  wire        clk,
     input  wire        rst,
+    input  wire        line_clk,
+    input  wire        line_open,
     input  wire        in_valid,
     input  wire [5:0]  in_beat,
     input  wire        in_stream,
@@ -49,6 +51,9 @@
         .SHIFT(0)
     ) u_stage1 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat_reg),
         .in_i(in_i_reg),
         .in_q(in_q_reg),
@@ -65,6 +70,9 @@
         .SHIFT(1)
     ) u_stage2 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat1),
         .in_i(data1_i),
         .in_q(data1_q),
@@ -128,6 +136,9 @@
         .SHIFT(0)
     ) u_stage3 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat2t),
         .in_i(data2t_i),
         .in_q(data2t_q),
@@ -144,6 +155,9 @@
         .SHIFT(1)
     ) u_stage4 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat3),
         .in_i(data3_i),
         .in_q(data3_q),
@@ -205,6 +219,9 @@
         .SHIFT(0)
     ) u_stage5 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat4t),
         .in_i(data4t_i),
         .in_q(data4t_q),
@@ -221,6 +238,9 @@
         .SHIFT(1)
     ) u_stage6 (
         .clk(clk),
+        .rst(rst),
+        .line_clk(line_clk),
+        .line_open(line_open),
         .in_beat(beat5),
         .in_i(data5_i),
         .in_q(data5_q),
diff -ruN a/rtl/tru_sdf_stage.v b/rtl/tru_sdf_stage.v
--- a/rtl/tru_sdf_stage.v
+++ b/rtl/tru_sdf_stage.v
@@ -5,6 +5,11 @@
 // Bit log2(DELAY) of the input beat picks the phase, so the output is
 // position in_beat - DELAY, one register later. With ROTATE the upper input
 // of odd groups is multiplied by -j, and with SHIFT the result is halved.
+// A line of 8 or more words is circular: each edge writes one entry in turn
+// and moves the oldest into the line's last register, so only those two
+// words are clocked, where a shifting line clocks every word. The entries
+// run on the free clock with the stage's gate condition in their enable, so
+// that their gates sit beside the stage's gate rather than behind it.
 module tru_sdf_stage #(
     parameter IN_WIDTH = 14,
     parameter OUT_WIDTH = 14,
@@ -13,6 +18,9 @@
     parameter SHIFT = 0
 ) (
     input  wire                 clk,
+    input  wire                 rst,
+    input  wire                 line_clk,
+    input  wire                 line_open,
     input  wire [5:0]           in_beat,
     input  wire [IN_WIDTH-1:0]  in_i,
     input  wire [IN_WIDTH-1:0]  in_q,
@@ -30,6 +38,15 @@
         end
     endfunction
 
+    function integer log2_ceil;
+        input integer value;
+        begin
+            log2_ceil = 1;
+            while ((1 << log2_ceil) < value)
+                log2_ceil = log2_ceil + 1;
+        end
+    endfunction
+
     localparam LATENCY = DELAY + 1;
     localparam PHASE_BIT = log2_floor(DELAY);
     localparam GROUP_BIT = (PHASE_BIT < 5) ? PHASE_BIT + 1 : 5;
@@ -46,18 +63,53 @@
     assign rotate = (ROTATE != 0) && in_beat[GROUP_BIT];
 
     // delay line, I in the lower half of a word
-    reg [2*LINE-1:0] line [0:DELAY-1];
     wire [2*LINE-1:0] line_in;
     wire [2*LINE-1:0] line_out;
 
-    assign line_out = line[DELAY-1];
+    generate
+        if (DELAY >= 8) begin : circular
+            // The entry that an edge writes is the one that the same edge
+            // moves to the last register, so a word leaves DELAY edges after
+            // it came in, as in a shifting line. The reset only sets the
+            // pointer: the line holds no valid word then either.
+            localparam ENTRIES = DELAY - 1;
+            localparam POINTER_WIDTH = log2_ceil(ENTRIES);
+            localparam [31:0] LAST_ENTRY = ENTRIES - 1;
+
+            reg [2*LINE-1:0] entry [0:ENTRIES-1];
+            reg [2*LINE-1:0] oldest;
+            reg [POINTER_WIDTH-1:0] pointer;
+
+            always @(posedge clk) begin
+                if (rst || pointer == LAST_ENTRY[POINTER_WIDTH-1:0])
+                    pointer <= {POINTER_WIDTH{1'b0}};
+                else
+                    pointer <= pointer + 1'b1;
+            end
+
+            always @(posedge line_clk) begin
+                if (line_open)
+                    entry[pointer] <= line_in;
+            end
+
+            always @(posedge clk) begin
+                oldest <= entry[pointer];
+            end
+
+            assign line_out = oldest;
+        end else begin : shifting
+            reg [2*LINE-1:0] line [0:DELAY-1];
+
+            integer slot;
+            always @(posedge clk) begin
+                line[0] <= line_in;
+                for (slot = 1; slot < DELAY; slot = slot + 1)
+                    line[slot] <= line[slot-1];
+            end
 
-    integer slot;
-    always @(posedge clk) begin
-        line[0] <= line_in;
-        for (slot = 1; slot < DELAY; slot = slot + 1)
-            line[slot] <= line[slot-1];
-    end
+            assign line_out = line[DELAY-1];
+        end
+    endgenerate
 
     // butterfly, u from the line and v from the input
     wire [FULL-1:0] u_i;
diff -ruN a/rtl/tru_xspec.v b/rtl/tru_xspec.v
--- a/rtl/tru_xspec.v
+++ b/rtl/tru_xspec.v
@@ -7,6 +7,8 @@
 module tru_xspec (
     input  wire        clk,
     input  wire        rst,
+    input  wire        store_clk,
+    input  wire        store_open,
     input  wire        in_valid,
     input  wire [5:0]  in_beat,
     input  wire [10:0] in_i,
@@ -133,8 +135,10 @@
 
     reg [19:0] even_store [0:31];
 
-    always @(posedge clk) begin
-        if (product_valid && is_even_bin)
+    // The store runs on the free clock with the lane's gate condition in
+    // its enable, so that its gates sit beside the lane's gate.
+    always @(posedge store_clk) begin
+        if (store_open && product_valid && is_even_bin)
             even_store[bin_half] <= {p_i, p_q};
     end
 
