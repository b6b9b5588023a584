--- a/tb/grep_engine_tb.sv
+++ b/tb/grep_engine_tb.sv
@@ -417,6 +417,38 @@
     end
   endtask
 
+  // cycles in which the rail left the up state while it was watched
+  bit rail_watched = 0;
+  int rail_down_cycles = 0;
+
+  always @(posedge clk)
+    if (rail_watched && (rail_req !== 1'b1 || rail_ack !== 1'b1))
+      rail_down_cycles++;
+
+  task automatic watch_rail();
+    rail_down_cycles = 0;
+    rail_watched = 1;
+  endtask
+
+  task automatic expect_rail_kept(string what);
+    rail_watched = 0;
+    if (rail_down_cycles != 0)
+      fail($sformatf("%s: rail_req or rail_ack low in %0d cycles while RAIL_HOLD was set", what, rail_down_cycles));
+  endtask
+
+  // a RAIL_HOLD written while the rail is off starts no power-up
+  task automatic hold_while_off(string what);
+    int rises;
+    if (rail_req !== 1'b0 || rail_ack !== 1'b0)
+      fail($sformatf("%s: the rail is not off for this test", what));
+    rises = u_rail.rises;
+    u_apb.write(ADDR_ECO_CTRL, ECO_RAIL_HOLD);
+    clk_cycles(500);
+    if (rail_req !== 1'b0 || u_rail.rises != rises)
+      fail($sformatf("%s: rail_req rose with no START or BIST_START", what));
+    expect_status(0, 1 << STATUS_LANES_ON, what);
+  endtask
+
   // waits with a limit
   task automatic wait_chunk_beats(int count, realtime limit, string what);
     realtime start;
@@ -562,13 +594,22 @@
     expect_fetched("many, lanes off");
   endtask
 
+  // values of the read-only registers while idle after reset
+  function automatic logic [31:0] reset_value(logic [11:0] address);
+    if (address == ADDR_ID)
+      return ID_VALUE;
+    if (address == ADDR_REVISION)
+      return REVISION_VALUE;
+    return 32'h0;
+  endfunction
+
   // register values after reset
   task automatic check_register_reset_values();
     logic [11:0] addresses [10] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_HIT_COUNT, ADDR_BIST_SIGNATURE,
                                     ADDR_SURVIVORS, ADDR_SURVIVORS_HI, ADDR_BLOCKS_FETCHED, ADDR_REVISION,
                                     ADDR_ECO_CTRL};
     for (int k = 0; k < 10; k++)
-      u_apb.expect_read(addresses[k], addresses[k] == ADDR_ID ? ID_VALUE : 32'h0, '1);
+      u_apb.expect_read(addresses[k], reset_value(addresses[k]), '1);
     for (int k = 0; k < 11; k++)
       u_apb.expect_read(config_address(k), 32'h0, '1);
   endtask
@@ -603,8 +644,8 @@
     for (int k = 0; k < 8; k++)
       u_apb.write(read_only[k], 32'hFFFF_FFFF);
     for (int k = 0; k < 8; k++)
-      u_apb.expect_read(read_only[k], read_only[k] == ADDR_ID ? ID_VALUE : 32'h0, '1);
-    u_apb.write(ADDR_REVISION, 32'h0000_0001);
+      u_apb.expect_read(read_only[k], reset_value(read_only[k]), '1);
+    u_apb.write(ADDR_REVISION, REVISION_VALUE ^ 32'h0000_00FF);
     u_apb.expect_read(ADDR_REVISION, REVISION_VALUE, '1);
 
     // unmapped or unaligned addresses
@@ -713,6 +754,10 @@
       fail("lanes powered down before the end record was taken");
     expect_status((1 << STATUS_SEARCH_BUSY) | (1 << STATUS_LANES_ON),
                   (1 << STATUS_SEARCH_BUSY) | (1 << STATUS_LANES_ON), "hit port held at the end");
+
+    // RAIL_HOLD, set by the 0xC3 of the busy checks, is cleared before the end record
+    u_apb.write(ADDR_ECO_CTRL, 32'h0000_00C2);
+    expect_status(1 << STATUS_SEARCH_BUSY, 1 << STATUS_SEARCH_BUSY, "RAIL_HOLD cleared with the hit port held");
     u_hits.hold_low = 0;
     finish_search(search_limit_ns, "basic");
     expect_tag_error = 0;
@@ -1091,6 +1136,127 @@
     expect_power_down(400000.0, "after a start at the acknowledge");
   endtask
 
+  // the core reset, alone or with presetn, clears RAIL_HOLD while it holds the rail up
+  task automatic hold_cleared_by_reset(bit bus, string what);
+    int rises;
+    if (rail_req !== 1'b1 || rail_ack !== 1'b1)
+      fail($sformatf("RAIL_HOLD before %s: the rail is not up for this test", what));
+    @(posedge clk);
+    #0.3;
+    pulse_resets(1, bus, 60.0);
+    if (rail_req !== 1'b0)
+      fail($sformatf("RAIL_HOLD set at %s: rail_req high after the reset", what));
+    u_apb.expect_read(ADDR_ECO_CTRL, 0, '1);
+    expect_status(0, '1, $sformatf("RAIL_HOLD set at %s", what));
+    wait_rail_ack(0, 400000.0, $sformatf("RAIL_HOLD set at %s", what));
+    rises = u_rail.rises;
+    clk_cycles(500);
+    if (rail_req !== 1'b0 || u_rail.rises != rises)
+      fail($sformatf("RAIL_HOLD set at %s: rail_req rose with no START", what));
+    full_search($sformatf("after %s with RAIL_HOLD set", what));
+    expect_power_down(3000.0, $sformatf("RAIL_HOLD cleared by %s", what));
+  endtask
+
+  task automatic rail_hold_cases();
+    int rises;
+    int falls;
+    u_rail.set_delays(3000, 30000);
+    u_apb.expect_read(ADDR_REVISION, REVISION_VALUE, '1);
+
+    // set while off, then two searches with no rail handshake between them
+    hold_while_off("RAIL_HOLD written while the rail is off");
+    u_apb.expect_read(ADDR_ECO_CTRL, ECO_RAIL_HOLD, '1);
+    rises = u_rail.rises;
+    falls = u_rail.falls;
+    configure_case();
+    start_search(FULL, 0);
+    wait_rail_req(1, 2000.0, "START with RAIL_HOLD written while the rail was off");
+    wait_status_bit(STATUS_LANES_ON, 1, 2000.0, "power-up with RAIL_HOLD set");
+    watch_rail();
+    finish_search(search_limit_ns, "first search with RAIL_HOLD set");
+    clk_cycles(3000);
+    expect_rail_kept("RAIL_HOLD after the first search");
+    expect_status(1 << STATUS_LANES_ON, (1 << STATUS_LANES_ON) | (1 << STATUS_SEARCH_BUSY),
+                  "RAIL_HOLD between two searches");
+    watch_rail();
+    configure_case();
+    start_search(FULL, 0);
+    expect_status((1 << STATUS_SEARCH_BUSY) | (1 << STATUS_LANES_ON),
+                  (1 << STATUS_SEARCH_BUSY) | (1 << STATUS_LANES_ON), "second search with RAIL_HOLD set");
+    finish_search(search_limit_ns, "second search with RAIL_HOLD set");
+    clk_cycles(3000);
+    expect_rail_kept("RAIL_HOLD through the second search");
+    if (u_rail.rises != rises + 1 || u_rail.falls != falls)
+      fail($sformatf("RAIL_HOLD across two searches: rail_req rose %0d and fell %0d times, once and never expected",
+                     u_rail.rises - rises, u_rail.falls - falls));
+
+    // cleared with no search active: the usual power-down
+    u_apb.write(ADDR_ECO_CTRL, 32'h0);
+    expect_power_down(3000.0, "RAIL_HOLD cleared with no search active");
+    expect_status(0, 1 << STATUS_LANES_ON, "RAIL_HOLD cleared with no search active");
+
+    // cleared during a search: power-down follows its end
+    hold_while_off("RAIL_HOLD written again while the rail is off");
+    configure_case();
+    start_search(FULL, 0);
+    wait_status_bit(STATUS_LANES_ON, 1, 2000.0, "power-up before RAIL_HOLD is cleared");
+    u_apb.write(ADDR_ECO_CTRL, 32'h0);
+    expect_status(1 << STATUS_SEARCH_BUSY, 1 << STATUS_SEARCH_BUSY, "RAIL_HOLD cleared during a search");
+    finish_search(search_limit_ns, "search in which RAIL_HOLD is cleared");
+    expect_power_down(3000.0, "RAIL_HOLD cleared during a search");
+
+    // set during a power-down: it completes, and the next START powers up again
+    u_rail.set_delays(1000000, 1200000);
+    full_search("search before a power-down");
+    wait_rail_req(0, 3000.0, "power-down before RAIL_HOLD is written");
+    rises = u_rail.rises;
+    u_apb.write(ADDR_ECO_CTRL, ECO_RAIL_HOLD);
+    if (rail_ack !== 1'b1)
+      fail("rail acknowledge fell before RAIL_HOLD was written, too early for this test");
+    wait_rail_ack(0, 2000.0, "power-down with RAIL_HOLD written during it");
+    clk_cycles(1000);
+    if (rail_req !== 1'b0 || u_rail.rises != rises)
+      fail("RAIL_HOLD written during a power-down: rail_req rose with no START");
+    expect_status(0, 1 << STATUS_LANES_ON, "RAIL_HOLD written during a power-down");
+    u_rail.set_delays(3000, 30000);
+    configure_case();
+    start_search(FULL, 0);
+    wait_rail_req(1, 2000.0, "START after a power-down with RAIL_HOLD set");
+    wait_status_bit(STATUS_LANES_ON, 1, 2000.0, "power-up after a power-down with RAIL_HOLD set");
+    watch_rail();
+    finish_search(search_limit_ns, "search after a power-down with RAIL_HOLD set");
+    clk_cycles(3000);
+    expect_rail_kept("RAIL_HOLD after the search that follows a power-down");
+
+    // the core reset clears it, alone and with presetn
+    hold_cleared_by_reset(0, "rst_n alone");
+    hold_while_off("RAIL_HOLD written after rst_n");
+    full_search("search before both resets with RAIL_HOLD set");
+    hold_cleared_by_reset(1, "both resets");
+
+    // presetn alone keeps it, and the rail stays up
+    hold_while_off("RAIL_HOLD written after both resets");
+    full_search("search before presetn with RAIL_HOLD set");
+    rises = u_rail.rises;
+    falls = u_rail.falls;
+    watch_rail();
+    @(posedge pclk);
+    #1.0;
+    pulse_resets(0, 1, 60.0);
+    clk_cycles(3000);
+    expect_rail_kept("presetn alone with RAIL_HOLD set");
+    u_apb.expect_read(ADDR_ECO_CTRL, ECO_RAIL_HOLD, '1);
+    watch_rail();
+    full_search("search after presetn alone with RAIL_HOLD set");
+    clk_cycles(3000);
+    expect_rail_kept("search after presetn alone with RAIL_HOLD set");
+    if (u_rail.rises != rises || u_rail.falls != falls)
+      fail($sformatf("RAIL_HOLD through presetn alone: rail_req rose %0d and fell %0d times, never expected",
+                     u_rail.rises - rises, u_rail.falls - falls));
+    u_apb.write(ADDR_ECO_CTRL, 32'h0);
+    expect_power_down(3000.0, "RAIL_HOLD cleared after presetn alone");
+  endtask
+
   task automatic test_power();
     watchdog_ns = 250000.0;
     search_limit_ns = 30000.0;
@@ -1181,6 +1347,8 @@
       expect_power_down(400000.0, "random rail delays");
       expect_status(0, 1 << STATUS_LANES_ON, "off after random rail delays");
     end
+
+    rail_hold_cases();
   endtask
 
   // the signature of fault-free March C- reads, as the bench expects it
@@ -1218,6 +1386,7 @@
     expect_status(0, '1, "before BIST");
     if (rail_req)
       fail("lanes requested before BIST");
+    hold_while_off("RAIL_HOLD written before BIST_START");
 
     u_apb.write(ADDR_CTRL, CTRL_BIST_START);
     expect_status(1 << STATUS_BIST_BUSY, (1 << STATUS_BIST_BUSY) | (1 << STATUS_BIST_DONE) | (1 << STATUS_SEARCH_BUSY),
@@ -1262,6 +1431,12 @@
       fail($sformatf("BIST signature %08h, expected %08h", signature, expected));
     if (fault && signature == expected)
       fail("BIST signature with an injected SRAM fault equals the fault-free one");
+
+    // RAIL_HOLD, set with 0x99 during the test, keeps the rail up until cleared
+    watch_rail();
+    clk_cycles(3000);
+    expect_rail_kept("RAIL_HOLD after the self-test");
+    u_apb.write(ADDR_ECO_CTRL, 32'h0000_0098);
     expect_power_down(3000.0, "after BIST");
     expect_status(1 << STATUS_BIST_DONE, '1, "after BIST");
 
@@ -1271,7 +1446,8 @@
       full_search("after BIST");
       expect_status(1 << STATUS_BIST_DONE, 1 << STATUS_BIST_DONE, "BIST_DONE kept");
 
-      // rst_n stops a self-test and clears its status
+      // rst_n stops a self-test and clears its status and RAIL_HOLD
+      u_apb.write(ADDR_ECO_CTRL, ECO_RAIL_HOLD);
       u_apb.write(ADDR_CTRL, CTRL_BIST_START);
       expect_status(1 << STATUS_BIST_BUSY, (1 << STATUS_BIST_BUSY) | (1 << STATUS_BIST_DONE), "second BIST");
       expect_fetched("second BIST");
@@ -1287,6 +1463,7 @@
       clk_cycles(2000);
       expect_status(0, '1, "after rst_n in BIST");
       full_search("after rst_n in BIST");
+      expect_power_down(3000.0, "after rst_n in BIST");
     end
   endtask
 
--- a/tb/grep_engine_tb_pkg.sv
+++ b/tb/grep_engine_tb_pkg.sv
@@ -20,8 +20,11 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4D47_5245;
 
-  // metal revision of the base layout
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0000;
+  // metal revision 1, the RAIL_HOLD change
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
+
+  // ECO_CTRL fields of metal revision 1
+  localparam logic [31:0] ECO_RAIL_HOLD = 32'h0000_0001;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_ABORT = 32'h2;
