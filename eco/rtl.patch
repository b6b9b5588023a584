--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -31,7 +31,8 @@
   input  logic [31:0]  hit_count,
   input  logic [31:0]  bist_signature,
   input  logic [63:0]  survivor_mask,
-  input  logic         first_chunk_sent
+  input  logic         first_chunk_sent,
+  output logic         rail_hold
 );
 
   // four-phase crossing between the halves
@@ -91,7 +92,8 @@
     .hit_count       (hit_count),
     .bist_signature  (bist_signature),
     .survivor_mask   (survivor_mask),
-    .first_chunk_sent (first_chunk_sent)
+    .first_chunk_sent (first_chunk_sent),
+    .rail_hold       (rail_hold)
   );
 
 endmodule
--- a/rtl/engine_regs.sv
+++ b/rtl/engine_regs.sv
@@ -25,11 +25,12 @@
   input  logic [31:0]  hit_count,
   input  logic [31:0]  bist_signature,
   input  logic [63:0]  survivor_mask,
-  input  logic         first_chunk_sent
+  input  logic         first_chunk_sent,
+  output logic         rail_hold
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D47_5245;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CTRL = 10'h001;
@@ -279,6 +280,8 @@
     end
   end
 
+  assign rail_hold = eco_ctrl[0];
+
   // First chunk requests sent since the last accepted START. The clear
   // follows the registered start pulse, which comes before the first request.
   always_ff @(posedge clk) begin
--- a/rtl/grep_engine.sv
+++ b/rtl/grep_engine.sv
@@ -166,6 +166,7 @@
   // power sequencer
   logic power_request;
   logic all_idle;
+  logic rail_hold;
   logic lanes_ready;
   logic lane_clk_en;
   logic lane_force_clk;
@@ -418,7 +419,8 @@
     .hit_count       (hit_count),
     .bist_signature  (bist_signature),
     .survivor_mask   (survivor_mask),
-    .first_chunk_sent (first_chunk_sent)
+    .first_chunk_sent (first_chunk_sent),
+    .rail_hold       (rail_hold)
   );
 
   mbist #(
@@ -453,7 +455,7 @@
       all_idle <= 1'b0;
     end else begin
       power_request <= search_active | bist_busy;
-      all_idle <= ~search_active & ~bist_busy & ~(|lane_active) & ~(|lane_busy);
+      all_idle <= ~search_active & ~bist_busy & ~(|lane_active) & ~(|lane_busy) & ~rail_hold;
     end
   end
 
