diff --git a/rtl/tru_ctrl.v b/rtl/tru_ctrl.v
index 4633bf8..f0f16e6 100644
--- a/rtl/tru_ctrl.v
+++ b/rtl/tru_ctrl.v
@@ -9,7 +9,7 @@ module tru_ctrl (
     input  wire        rst,
     input  wire        cfg_valid,
     input  wire [31:0] cfg_data,
-    output reg         cfg_ready,
+    output wire        cfg_ready,
     output wire        sts_valid,
     output wire [31:0] sts_data,
     input  wire        sts_ready,
@@ -295,15 +295,21 @@ module tru_ctrl (
     wire taken = cfg_valid && cfg_ready;
     wire popped = sts_ready && sts_valid;
 
+    reg admit;
+
     always @(posedge clk) begin
         if (rst)
-            cfg_ready <= 1'b0;
+            admit <= 1'b0;
         else if (taken && !popped)
-            cfg_ready <= ready_taken;
+            admit <= ready_taken;
         else if (popped && !taken)
-            cfg_ready <= ready_popped;
+            admit <= ready_popped;
         else
-            cfg_ready <= ready_steady;
+            admit <= ready_steady;
     end
 
+    // rst rises with rst_n at once, but admit clears only at the next edge,
+    // so the port is gated to take no word once rst_n has fallen.
+    assign cfg_ready = admit && !rst;
+
 endmodule
diff --git a/rtl/tru_ingest.v b/rtl/tru_ingest.v
index 4d7c0ab..7dc48cc 100644
--- a/rtl/tru_ingest.v
+++ b/rtl/tru_ingest.v
@@ -1,7 +1,9 @@
 // Sample ingest of one stream. We write every sample into a 128-word ring held
 // in two 64x21 macros (even samples in one, odd in the other) and ask the FFT
-// scheduler for a block each time 48 new samples are in. After the grant the
-// 64 samples of the block are read out in natural order, one a cycle. The
+// scheduler for a block each time 48 new samples are in. Two complete blocks
+// can wait for their grant, because a block may wait longer than the 128
+// cycles in which the next one can complete. After the grant the 64 samples
+// of the block are read out in natural order, one a cycle. The
 // ring runs on its own clock gate, and the port registers and idle timer on
 // the free clock reopen it when a sample arrives.
 module tru_ingest (
@@ -84,6 +86,7 @@ module tru_ingest (
 
     reg [5:0] pending_word;
     reg       pending_first;
+    reg       pending_next;
 
     reg [5:0] read_beat;
     reg [5:0] read_word;
@@ -161,10 +164,15 @@ module tru_ingest (
     end
 
     // Sample counter
+    // A restart keeps the ring position, rounded up to an even word, so that
+    // the new run's samples never overwrite a block still being read out.
     always @(posedge gclk) begin
-        if (rst || !enable) begin
+        if (rst) begin
             write_index <= 7'd0;
             block_phase <= 6'd0;
+        end else if (!enable) begin
+            write_index <= write_index + {6'd0, write_index[0]};
+            block_phase <= 6'd0;
         end else if (take) begin
             write_index <= write_index + 7'd1;
             block_phase <= take_last ? 6'd0 : block_phase + 6'd1;
@@ -206,20 +214,35 @@ module tru_ingest (
     end
 
     // Block request
+    // The first waiting block is in pending_word and pending_first, and a
+    // second one, if any, starts 24 words later. When a third completes, the
+    // oldest is dropped.
+    wire advance = pending_next && (read_start || block_written);
+
     always @(posedge gclk) begin
         if (rst || !enable) begin
             request <= 1'b0;
+            pending_next <= 1'b0;
             first_block <= 1'b1;
-        end else if (block_written) begin
-            request <= 1'b1;
-            first_block <= 1'b0;
-        end else if (read_start) begin
-            request <= 1'b0;
+        end else begin
+            if (block_written)
+                first_block <= 1'b0;
+            if (block_written)
+                request <= 1'b1;
+            else if (read_start && !pending_next)
+                request <= 1'b0;
+            if (block_written && request && !read_start)
+                pending_next <= 1'b1;
+            else if (read_start && !block_written)
+                pending_next <= 1'b0;
         end
     end
 
     always @(posedge gclk) begin
-        if (block_written) begin
+        if (advance) begin
+            pending_word <= pending_word + 6'd24;
+            pending_first <= 1'b0;
+        end else if (block_written && (!request || read_start)) begin
             pending_word <= block_start_word;
             pending_first <= first_block;
         end
diff --git a/rtl/tru_xspec.v b/rtl/tru_xspec.v
index 1efe5d5..071b59f 100644
--- a/rtl/tru_xspec.v
+++ b/rtl/tru_xspec.v
@@ -25,6 +25,7 @@ module tru_xspec (
     localparam LATENCY = 8;
 
     localparam [5:0] BEAT_FIRST_ODD = 6'd32;
+    localparam [5:0] BEAT_BIN33 = 6'd33;
     localparam [5:0] BEAT_BIN31 = 6'd62;
     localparam [5:0] BEAT_LAST = 6'd63;
 
@@ -154,13 +155,15 @@ module tru_xspec (
             pair_valid <= product_valid && !is_even_bin;
     end
 
-    // Bin 31 has no neighbour above it.
+    // Bin 32 holds both band edges, which a delay turns in opposite
+    // directions, so it is no neighbour. Bin 33 has none below it and bin 31
+    // none above it.
     wire [9:0] below_i;
     wire [9:0] below_q;
     wire [9:0] above_i;
     wire [9:0] above_q;
 
-    assign {below_i, below_q} = even_store[bin_half];
+    assign {below_i, below_q} = (product_beat == BEAT_BIN33) ? 20'd0 : even_store[bin_half];
     assign {above_i, above_q} = (product_beat == BEAT_BIN31) ? 20'd0 : even_store[next_half];
 
     // Only the sum of the two products of an odd bin is needed, and both hold
