LOCKCFG reset value of release 1.4: the lock detector's unit bench

--- a/tests/unit/tru_lock_tb.sv
+++ b/tests/unit/tru_lock_tb.sv
@@ -238,7 +238,7 @@
         // model across the edge
         config_next = model_config;
         if (rst)
-            config_next = 16'h8040;
+            config_next = 16'hF110;
         else if (write && command_address == ADDR_LOCKCFG)
             config_next = command_data;
 
@@ -453,7 +453,7 @@
 
         errors = 0;
         cycle = 0;
-        model_config = 16'h8040;
+        model_config = 16'hF110;
         model_enable = 2'b11;
         model_lock = 2'b00;
         model_pending = 2'b00;
@@ -468,20 +468,20 @@
         reset_block();
 
         // reset values
-        expect_read(ADDR_LOCKCFG, 16'h8040);
+        expect_read(ADDR_LOCKCFG, 16'hF110);
         expect_read(ADDR_LOCK, 16'h0000);
         loss_count(0, 16'd0);
         loss_count(1, 16'd0);
 
-        // THRESH 64 and COUNT 8 from reset
+        // THRESH 272 and COUNT 15 from reset
         phase = "lock at the reset LOCKCFG";
-        for (int window = 1; window <= 8; window++) begin
-            land(0, (window % 2 == 1) ? 16'd64 : -16'sd64);
+        for (int window = 1; window <= 15; window++) begin
+            land(0, (window % 2 == 1) ? 16'd272 : -16'sd272);
             step(3);
-            expect_lock(0, window == 8);
+            expect_lock(0, window == 15);
             expect_lock(1, 1'b0);
         end
-        land(0, 16'd65);
+        land(0, 16'd273);
         step();
         expect_lock(0, 1'b0);
         loss_count(0, 16'd0);
