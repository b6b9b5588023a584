--- a/rtl/engine_regs.sv
+++ b/rtl/engine_regs.sv
@@ -254,7 +254,7 @@
   // First chunk requests sent since the last accepted START. The clear
   // follows the registered start pulse, which comes before the first request.
   always_ff @(posedge clk) begin
-    if (rst || search_start) begin
+    if (rst) begin
       blocks_fetched <= '0;
     end else if (first_chunk_sent) begin
       blocks_fetched <= blocks_fetched + 23'd1;
