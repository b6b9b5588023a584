diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -30,7 +30,8 @@
   input  logic         aborted,
   input  logic [31:0]  hit_count,
   input  logic [31:0]  bist_signature,
-  input  logic [63:0]  survivor_mask
+  input  logic [63:0]  survivor_mask,
+  input  logic         first_chunk_sent
 );
 
   // four-phase crossing between the halves
@@ -89,7 +90,8 @@
     .aborted         (aborted),
     .hit_count       (hit_count),
     .bist_signature  (bist_signature),
-    .survivor_mask   (survivor_mask)
+    .survivor_mask   (survivor_mask),
+    .first_chunk_sent (first_chunk_sent)
   );
 
 endmodule
diff -ru a/rtl/block_scheduler.sv b/rtl/block_scheduler.sv
--- a/rtl/block_scheduler.sv
+++ b/rtl/block_scheduler.sv
@@ -12,6 +12,7 @@
   output logic [47:0]      fetch_req,
   output logic             fetch_valid,
   input  logic             fetch_ready,
+  output logic             first_chunk_sent,
   output logic             req_push,
   output logic [1:0]       req_kind,
   output logic [2:0]       req_tag,
@@ -447,6 +448,11 @@
     end
   end
 
+  // one cycle for each first chunk request that leaves on the port
+  always_ff @(posedge clk) begin
+    first_chunk_sent <= fetch_valid && fetch_ready && (fetch_req[47:46] == KIND_CHUNK) && (fetch_req[20:14] == 7'd0);
+  end
+
   // per-lane fetch state and slot credits
   always_ff @(posedge clk) begin
     for (int l = 0; l < LANES; l++) begin
diff -ru a/rtl/engine_regs.sv b/rtl/engine_regs.sv
--- a/rtl/engine_regs.sv
+++ b/rtl/engine_regs.sv
@@ -24,7 +24,8 @@
   input  logic         aborted,
   input  logic [31:0]  hit_count,
   input  logic [31:0]  bist_signature,
-  input  logic [63:0]  survivor_mask
+  input  logic [63:0]  survivor_mask,
+  input  logic         first_chunk_sent
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D47_5245;
@@ -39,6 +40,7 @@
   localparam logic [9:0] WORD_SIGNATURE = 10'h010;
   localparam logic [9:0] WORD_SURVIVORS = 10'h011;
   localparam logic [9:0] WORD_SURVIVORS_HI = 10'h012;
+  localparam logic [9:0] WORD_BLOCKS_FETCHED = 10'h013;
 
   typedef enum logic [1:0] {
     IDLE    = 2'd0,
@@ -66,6 +68,7 @@
   logic [31:0] status;
   logic [31:0] read_data;
   logic [15:0] lit_len_next;
+  logic [22:0] blocks_fetched;
 
   logic        unknown_q;
   logic        ctrl_abort_q;
@@ -88,7 +91,7 @@
   assign aligned = (cmd_addr[1:0] == 2'b00);
   assign is_literal = (word[9:3] == 7'h01);
   assign is_config = (word == WORD_COLUMN_FIRST) || (word == WORD_COLUMN_COUNT) || (word == WORD_LIT_LEN) || is_literal;
-  assign known = aligned && (is_config || (word <= WORD_HIT_COUNT) || (word == WORD_SIGNATURE) || (word == WORD_SURVIVORS) || (word == WORD_SURVIVORS_HI));
+  assign known = aligned && (is_config || (word <= WORD_HIT_COUNT) || (word == WORD_SIGNATURE) || (word == WORD_SURVIVORS) || (word == WORD_SURVIVORS_HI) || (word == WORD_BLOCKS_FETCHED));
   assign busy = search_active || bist_busy;
 
   assign refused = unknown_q || ((ctrl_start_q || ctrl_bist_q) && busy) || (config_write_q && search_active);
@@ -110,6 +113,7 @@
         WORD_SIGNATURE: read_data = bist_signature;
         WORD_SURVIVORS: read_data = survivor_mask[31:0];
         WORD_SURVIVORS_HI: read_data = survivor_mask[63:32];
+        WORD_BLOCKS_FETCHED: read_data = {9'h0, blocks_fetched};
         default: read_data = '0;
       endcase
     end
@@ -247,4 +251,14 @@
     end
   end
 
+  // First chunk requests sent since the last accepted START. The clear
+  // follows the registered start pulse, which comes before the first request.
+  always_ff @(posedge clk) begin
+    if (rst || search_start) begin
+      blocks_fetched <= '0;
+    end else if (first_chunk_sent) begin
+      blocks_fetched <= blocks_fetched + 23'd1;
+    end
+  end
+
 endmodule
diff -ru a/rtl/grep_engine.sv b/rtl/grep_engine.sv
--- a/rtl/grep_engine.sv
+++ b/rtl/grep_engine.sv
@@ -100,6 +100,7 @@
   logic [1:0]       req_kind;
   logic [2:0]       req_tag;
   logic             req_first;
+  logic             first_chunk_sent;
   logic             req_full;
   logic             flush_start;
   logic [13:0]      flush_number;
@@ -240,6 +241,7 @@
     .fetch_req       (fetch_req),
     .fetch_valid     (fetch_valid),
     .fetch_ready     (fetch_ready),
+    .first_chunk_sent (first_chunk_sent),
     .req_push        (req_push),
     .req_kind        (req_kind),
     .req_tag         (req_tag),
@@ -415,7 +417,8 @@
     .aborted         (abort_end_seen),
     .hit_count       (hit_count),
     .bist_signature  (bist_signature),
-    .survivor_mask   (survivor_mask)
+    .survivor_mask   (survivor_mask),
+    .first_chunk_sent (first_chunk_sent)
   );
 
   mbist #(
