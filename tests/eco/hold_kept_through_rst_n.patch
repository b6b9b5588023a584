--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -13,6 +13,7 @@
   output logic         pslverr,
   input  logic         clk,
   input  logic         rst,
+  input  logic         bus_rst,
   input  logic         clk_rst_seen_p,
   output logic         search_start,
   output logic         abort,
@@ -68,6 +69,7 @@
   engine_regs u_engine (
     .clk             (clk),
     .rst             (rst),
+    .bus_rst         (bus_rst),
     .req             (req),
     .req_addr        (req_addr),
     .req_write       (req_write),
--- a/rtl/engine_regs.sv
+++ b/rtl/engine_regs.sv
@@ -1,6 +1,7 @@
 module engine_regs (
   input  logic         clk,
   input  logic         rst,
+  input  logic         bus_rst,
   input  logic         req,
   input  logic [11:0]  req_addr,
   input  logic         req_write,
@@ -273,7 +274,7 @@
 
   // ECO_CTRL, written at any time, cleared by the core reset only
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst && bus_rst) begin
       eco_ctrl <= '0;
     end else if (state == EXECUTE && !refused && write_eco_ctrl_q) begin
       eco_ctrl <= cmd_wdata[7:0];
--- a/rtl/grep_engine.sv
+++ b/rtl/grep_engine.sv
@@ -401,6 +401,7 @@
     .pslverr         (pslverr),
     .clk             (clk),
     .rst             (rst),
+    .bus_rst         (pclk_rst_seen),
     .clk_rst_seen_p  (clk_rst_seen_p),
     .search_start    (search_start),
     .abort           (abort),
