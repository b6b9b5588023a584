--- a/rtl/block_scheduler.sv
+++ b/rtl/block_scheduler.sv
@@ -450,7 +450,9 @@
 
   // one cycle for each first chunk request that leaves on the port
   always_ff @(posedge clk) begin
-    first_chunk_sent <= fetch_valid && fetch_ready && (fetch_req[47:46] == KIND_CHUNK) && (fetch_req[20:14] == 7'd0);
+    if (fetch_ready) begin
+      first_chunk_sent <= fetch_valid && (fetch_req[47:46] == KIND_CHUNK) && (fetch_req[20:14] == 7'd0);
+    end
   end
 
   // per-lane fetch state and slot credits
