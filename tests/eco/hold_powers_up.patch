--- a/rtl/grep_engine.sv
+++ b/rtl/grep_engine.sv
@@ -454,7 +454,7 @@
       power_request <= 1'b0;
       all_idle <= 1'b0;
     end else begin
-      power_request <= search_active | bist_busy;
+      power_request <= search_active | bist_busy | rail_hold;
       all_idle <= ~search_active & ~bist_busy & ~(|lane_active) & ~(|lane_busy) & ~rail_hold;
     end
   end
