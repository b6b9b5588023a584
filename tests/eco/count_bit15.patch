--- a/rtl/engine_regs.sv
+++ b/rtl/engine_regs.sv
@@ -257,7 +257,7 @@
     if (rst || search_start) begin
       blocks_fetched <= '0;
     end else if (first_chunk_sent) begin
-      blocks_fetched <= blocks_fetched + 23'd1;
+      blocks_fetched <= (blocks_fetched + 23'd1) & ~23'h8000;
     end
   end
 
