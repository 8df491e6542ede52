--- a/rtl/tru_lock_regs.v
+++ b/rtl/tru_lock_regs.v
@@ -46,12 +46,12 @@
 
     assign hit = is_config || is_lock || is_loss0 || is_loss1;
 
-    // LOCKCFG: THRESH 64, COUNT 8 after reset
+    // LOCKCFG: THRESH 272, COUNT 15 after reset
     reg [15:0] config_value;
 
     always @(posedge clk) begin
         if (rst)
-            config_value <= 16'h8040;
+            config_value <= 16'hF110;
         else if (write_strobe && is_config)
             config_value <= command_data;
     end
