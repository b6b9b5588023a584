diff -ruN a/tb/grep_engine_tb.sv b/tb/grep_engine_tb.sv
--- a/tb/grep_engine_tb.sv
+++ b/tb/grep_engine_tb.sv
@@ -168,6 +168,14 @@
     .pt_out (pt_out)
   );
 
+  tb_fetch_counter u_fetched (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .fetch_req   (fetch_req),
+    .fetch_valid (fetch_valid),
+    .fetch_ready (fetch_ready)
+  );
+
   // clocks; pclk edges stay clear of clk edges
   initial begin
     real value;
@@ -184,6 +192,17 @@
 
   string test_name = "workload";
   string case_directory = "tests/cases";
+
+  // The case files are read from beside the bench's own sources, so that a
+  // patched copy of the sources reads the cases written with its own model.
+  function automatic string source_cases();
+    string path;
+    path = `__FILE__;
+    for (int i = path.len() - 1; i >= 0; i--)
+      if (path[i] == "/")
+        return {path.substr(0, i), "../tests/cases"};
+    return "../tests/cases";
+  endfunction
   realtime watchdog_ns = 400000.0;
 
   initial begin
@@ -286,6 +305,33 @@
       u_apb.expect_read(ADDR_SURVIVORS, survivor_masks[column_count - 1][31:0], '1);
       u_apb.expect_read(ADDR_SURVIVORS_HI, survivor_masks[column_count - 1][63:32], '1);
     end
+    u_apb.read(ADDR_BLOCKS_FETCHED, value);
+    if (value != u_fetched.value())
+      fail($sformatf("BLOCKS_FETCHED reads %0d after the end record, %0d first chunk transfers seen at the fetch port",
+                     value, u_fetched.value()));
+    if (!record[33] && value != (column_count > 0 ? expected_fetched : 0))
+      fail($sformatf("BLOCKS_FETCHED reads %0d after a whole search, the model fetches %0d blocks",
+                     value, column_count > 0 ? expected_fetched : 0));
+  endtask
+
+  // BLOCKS_FETCHED while no first chunk can be transferred
+  task automatic expect_fetched(string what);
+    logic [31:0] value;
+    u_apb.read(ADDR_BLOCKS_FETCHED, value);
+    if (value != u_fetched.value())
+      fail($sformatf("%s: BLOCKS_FETCHED reads %0d, %0d first chunk transfers seen at the fetch port",
+                     what, value, u_fetched.value()));
+  endtask
+
+  // a read during traffic may return the count before or after each transfer that it meets
+  task automatic check_fetched_during(string what);
+    logic [31:0] value;
+    int low;
+    low = u_fetched.floor_value();
+    u_apb.read(ADDR_BLOCKS_FETCHED, value);
+    if (value < low || value > u_fetched.value())
+      fail($sformatf("%s: BLOCKS_FETCHED reads %0d during traffic, the fetch port went from %0d to %0d during the read",
+                     what, value, low, u_fetched.value()));
   endtask
 
   realtime search_limit_ns = 100000.0;
@@ -459,6 +505,10 @@
     configure_case();
     u_rate.start();
     start_search(FULL, 1);
+    while (!u_hits.done) begin
+      check_fetched_during("workload");
+      clk_cycles(1000);
+    end
     finish_search(search_limit_ns, "workload");
 
     if (u_memory.first_chunk_beat_time < 0)
@@ -490,13 +540,33 @@
     $display("FIGURE peak_start_ns %0d", longint'($floor(window_start)));
     $display("FIGURE peak_end_ns %0d", longint'($ceil(window_end)));
     expect_power_down(2000.0, "workload");
+    expect_fetched("workload, lanes off");
+  endtask
+
+  // over a thousand short blocks, so that the upper bits of BLOCKS_FETCHED are set
+  task automatic test_many();
+    watchdog_ns = 100000.0;
+    search_limit_ns = 80000.0;
+    u_memory.set_timing(1, 16, 90, 0);
+    u_hits.ready_percent = 90;
+    u_rail.set_delays(3000, 30000);
+    power_on_reset();
+    configure_case();
+    start_search(FULL, 0);
+    while (!u_hits.done) begin
+      check_fetched_during("many");
+      clk_cycles(300);
+    end
+    finish_search(search_limit_ns, "many");
+    expect_power_down(3000.0, "many");
+    expect_fetched("many, lanes off");
   endtask
 
   // register values after reset
   task automatic check_register_reset_values();
-    logic [11:0] addresses [7] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_HIT_COUNT, ADDR_BIST_SIGNATURE,
-                                   ADDR_SURVIVORS, ADDR_SURVIVORS_HI};
-    for (int k = 0; k < 7; k++)
+    logic [11:0] addresses [8] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_HIT_COUNT, ADDR_BIST_SIGNATURE,
+                                   ADDR_SURVIVORS, ADDR_SURVIVORS_HI, ADDR_BLOCKS_FETCHED};
+    for (int k = 0; k < 8; k++)
       u_apb.expect_read(addresses[k], addresses[k] == ADDR_ID ? ID_VALUE : 32'h0, '1);
     for (int k = 0; k < 11; k++)
       u_apb.expect_read(config_address(k), 32'h0, '1);
@@ -504,9 +574,9 @@
 
   // field widths, read-only registers, unmapped addresses, commands while idle
   task automatic check_register_rules_idle();
-    logic [11:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_HIT_COUNT, ADDR_BIST_SIGNATURE,
-                                   ADDR_SURVIVORS, ADDR_SURVIVORS_HI};
-    logic [11:0] unmapped [6] = '{12'h01C, 12'h04C, 12'h100, 12'hFFC, 12'h001, 12'h012};
+    logic [11:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_HIT_COUNT, ADDR_BIST_SIGNATURE,
+                                   ADDR_SURVIVORS, ADDR_SURVIVORS_HI, ADDR_BLOCKS_FETCHED};
+    logic [11:0] unmapped [6] = '{12'h01C, 12'h050, 12'h100, 12'hFFC, 12'h001, 12'h012};
     u_apb.write(ADDR_COLUMN_FIRST, 32'hFFFF_FFFF);
     u_apb.expect_read(ADDR_COLUMN_FIRST, 32'h0000_FFFF, '1);
     u_apb.write(ADDR_COLUMN_COUNT, 32'hFFFF_FFFF);
@@ -521,9 +591,9 @@
       u_apb.expect_read(ADDR_LIT_BASE + 12'(4 * k), 32'h5A00_0000 | (k << 8) | k, '1);
 
     // read-only registers ignore writes
-    for (int k = 0; k < 6; k++)
+    for (int k = 0; k < 7; k++)
       u_apb.write(read_only[k], 32'hFFFF_FFFF);
-    for (int k = 0; k < 6; k++)
+    for (int k = 0; k < 7; k++)
       u_apb.expect_read(read_only[k], read_only[k] == ADDR_ID ? ID_VALUE : 32'h0, '1);
 
     // unmapped or unaligned addresses
@@ -552,7 +622,10 @@
     for (int k = 0; k < 11; k++)
       u_apb.write_refused(config_address(k), ~config_words[k]);
     u_apb.write_refused(12'h01C, 32'h0);
+    u_apb.write_refused(12'h050, 32'h0);
     u_apb.write(ADDR_ID, 32'h0);
+    u_apb.write(ADDR_BLOCKS_FETCHED, 32'h0);
+    check_fetched_during("search running");
     for (int k = 0; k < 11; k++)
       u_apb.expect_read(config_address(k), config_words[k], '1);
     expect_status(1 << STATUS_SEARCH_BUSY, (1 << STATUS_SEARCH_BUSY) | (1 << STATUS_BIST_BUSY),
@@ -588,6 +661,7 @@
     // START and BIST_START together: START wins
     configure_case();
     arm_search(FULL, 0);
+    u_memory.first_chunk_hold = 5;
     u_hits.hold_low = 1;
     u_apb.write(ADDR_CTRL, CTRL_START | CTRL_BIST_START);
     check_busy_rules();
@@ -599,9 +673,15 @@
     u_memory.inject_stray(3'd6, 2);
     expect_tag_error = 1;
 
-    // the request waits while fetch_ready is low
+    // the request waits while fetch_ready is low, and the count stands
+    check_fetched_during("chunk traffic");
     u_memory.fetch_hold = 1;
-    clk_cycles(1000);
+    clk_cycles(10);
+    expect_fetched("fetch_ready held low");
+    u_apb.write(ADDR_BLOCKS_FETCHED, 32'h0);
+    u_apb.write(ADDR_BLOCKS_FETCHED, 32'hFFFF_FFFF);
+    clk_cycles(900);
+    expect_fetched("fetch_ready held low, after writes");
     u_memory.fetch_hold = 0;
 
     // hold the hit port near the end while the lanes finish
@@ -618,6 +698,10 @@
     u_hits.hold_low = 0;
     finish_search(search_limit_ns, "basic");
     expect_tag_error = 0;
+    u_memory.first_chunk_hold = 0;
+    if (u_memory.first_chunk_holds == 0)
+      fail("basic: fetch_ready was never held low after a first chunk transfer");
+    note($sformatf("basic: fetch_ready held low after %0d first chunk transfers", u_memory.first_chunk_holds));
     expect_power_down(3000.0, "basic");
     expect_status(0, 1 << STATUS_LANES_ON, "lanes off");
 
@@ -656,10 +740,12 @@
     configure_case();
     start_search(FULL, 0);
     wait_chunk_beats(u_memory.chunk_beats + 16, search_limit_ns, "before rst_n");
+    check_fetched_during("before rst_n");
     @(posedge clk);
     #0.3;
     if (length < 100.0) begin
       pulse_resets(1, 0, length);
+      u_apb.expect_read(ADDR_BLOCKS_FETCHED, 0, '1);
       u_apb.expect_read(ADDR_COLUMN_COUNT, 0, '1);
     end else begin
       // an access begun inside the reset waits for its end
@@ -676,6 +762,7 @@
       join
     end
     expect_status(0, '1, "after rst_n");
+    expect_fetched("after rst_n");
     expect_quiet(200, "after rst_n");
     full_search($sformatf("after rst_n of %0.0f ns", length));
   endtask
@@ -696,6 +783,7 @@
         pulse_resets(0, 1, 60.0);
       end
     join
+    check_fetched_during("first access after presetn");
     u_apb.expect_read(ADDR_COLUMN_FIRST, config_words[0], '1);
     u_apb.expect_read(ADDR_LIT_LEN, config_words[2], '1);
     u_apb.expect_read(ADDR_ID, ID_VALUE, '1);
@@ -706,9 +794,11 @@
     configure_case();
     start_search(FULL, 0);
     wait_chunk_beats(u_memory.chunk_beats + 16, search_limit_ns, "before both resets");
+    check_fetched_during("before both resets");
     @(posedge pclk);
     #1.0;
     pulse_resets(1, 1, 60.0);
+    u_apb.expect_read(ADDR_BLOCKS_FETCHED, 0, '1);
     u_apb.expect_read(ADDR_LIT_BASE, 0, '1);
     expect_status(0, '1, "after both resets");
     expect_quiet(200, "after both resets");
@@ -755,6 +845,7 @@
       if (!cut && value != new_value)
         fail($sformatf("presetn sweep %0d: completed write lost", k));
       u_apb.expect_read(ADDR_ID, ID_VALUE, '1);
+      expect_fetched($sformatf("presetn sweep %0d", k));
       old_value = value;
       full_search($sformatf("after presetn sweep %0d", k));
     end
@@ -792,6 +883,7 @@
         if (!busy_at_reset && error)
           fail($sformatf("rst_n sweep %0d.%0d: START refused", k, n));
         expect_status(0, '1, $sformatf("rst_n sweep %0d.%0d", k, n));
+        u_apb.expect_read(ADDR_BLOCKS_FETCHED, 0, '1);
         expect_quiet(300, $sformatf("rst_n sweep %0d.%0d", k, n));
         expect_status(0, '1, $sformatf("rst_n sweep %0d.%0d, later", k, n));
         full_search($sformatf("after rst_n sweep %0d.%0d", k, n));
@@ -816,6 +908,7 @@
       join
       u_apb.expect_read(ADDR_LIT_BASE + 12'h1C, 0, '1);
       u_apb.expect_read(ADDR_ID, ID_VALUE, '1);
+      u_apb.expect_read(ADDR_BLOCKS_FETCHED, 0, '1);
       full_search($sformatf("after sweep %0d of both resets", k));
     end
   endtask
@@ -839,6 +932,7 @@
     #0.3;
     pulse_resets(1, 0, 60.0);
     expect_status(0, '1, "rst_n with the abort's flush outstanding");
+    u_apb.expect_read(ADDR_BLOCKS_FETCHED, 0, '1);
 
     configure_case();
     start_search(ABORTABLE, 0);
@@ -900,6 +994,7 @@
     clk_cycles(10);
     u_apb.expect_read(ADDR_ID, ID_VALUE, '1);
     expect_status(0, '1, "after reset from a random state");
+    u_apb.expect_read(ADDR_BLOCKS_FETCHED, 0, '1);
     full_search("from a random state");
     expect_power_down(3000.0, "from a random state");
   endtask
@@ -1094,6 +1189,7 @@
     u_apb.write(ADDR_CTRL, CTRL_BIST_START);
     expect_status(1 << STATUS_BIST_BUSY, (1 << STATUS_BIST_BUSY) | (1 << STATUS_BIST_DONE) | (1 << STATUS_SEARCH_BUSY),
                   "BIST started");
+    u_apb.expect_read(ADDR_BLOCKS_FETCHED, 0, '1);
     u_apb.write_refused(ADDR_CTRL, CTRL_BIST_START);
     u_apb.write_refused(ADDR_CTRL, CTRL_START);
     u_apb.write(ADDR_CTRL, CTRL_ABORT);
@@ -1142,12 +1238,14 @@
       // rst_n stops a self-test and clears its status
       u_apb.write(ADDR_CTRL, CTRL_BIST_START);
       expect_status(1 << STATUS_BIST_BUSY, (1 << STATUS_BIST_BUSY) | (1 << STATUS_BIST_DONE), "second BIST");
+      expect_fetched("second BIST");
       clk_cycles(5000);
       @(posedge clk);
       #0.3;
       pulse_resets(1, 0, 60.0);
       expect_status(0, '1, "BIST stopped by rst_n");
       u_apb.expect_read(ADDR_BIST_SIGNATURE, 0, '1);
+      u_apb.expect_read(ADDR_BLOCKS_FETCHED, 0, '1);
       expect_power_down(3000.0, "BIST stopped by rst_n");
       clk_cycles(2000);
       expect_status(0, '1, "after rst_n in BIST");
@@ -1158,6 +1256,7 @@
   // abort at several points of a search
   task automatic abort_case(int point, string what);
     realtime abort_start;
+    int fetched_at_abort;
     note(what);
     configure_case();
     if (point == 2)
@@ -1176,6 +1275,10 @@
         while (!u_hits.end_presented)
           @(posedge clk);
       end
+      6: begin
+        while (u_fetched.value() < 3)
+          @(posedge clk);
+      end
       default: begin
         wait_chunk_beats(u_memory.chunk_beats + 8, search_limit_ns, what);
         u_memory.hold = 1;
@@ -1183,10 +1286,13 @@
     endcase
     if (point == 0 && u_memory.chunk_beats != 0 && u_memory.first_chunk_beat_time >= 0)
       note("abort during the summary load came after the first chunk");
+    if (point != 5 && point != 6)
+      check_fetched_during(what);
     if (point != 5)
       u_memory.allow_abort_flush();
     abort_start = $realtime;
     u_apb.write(ADDR_CTRL, CTRL_ABORT);
+    fetched_at_abort = u_fetched.value();
     note($sformatf("%s: ABORT written from %0.3f ns", what, abort_start));
     if (point == 2)
       u_hits.hold_low = 0;
@@ -1211,34 +1317,43 @@
         fail("ABORT while the end record was presented marked it aborted");
     end else if (point != 3 && point != 5)
       fail($sformatf("%s: end record not marked aborted", what));
+    // the request presented at ABORT and the skid entry behind it may still go out
+    if (u_fetched.value() > fetched_at_abort + 2)
+      fail($sformatf("%s: %0d first chunk transfers after ABORT, %0d by the end of its write",
+                     what, u_fetched.value(), fetched_at_abort));
+    note($sformatf("%s: %0d blocks fetched, %0d by the end of the ABORT write, %0d in the whole search",
+                   what, u_fetched.value(), fetched_at_abort, expected_fetched));
     u_memory.close_search();
     check_status_after_search();
     expect_quiet(300, what);
+    expect_fetched($sformatf("%s, idle", what));
     full_search($sformatf("after %s", what));
   endtask
 
   task automatic test_abort();
-    string abort_names [6] = '{"abort during the summary load", "abort while decoding",
+    string abort_names [7] = '{"abort during the summary load", "abort while decoding",
                                "abort with the hit port stalled", "abort halfway through the hits",
-                               "abort with responses held", "abort with the end record presented"};
+                               "abort with responses held", "abort with the end record presented",
+                               "abort after the third first chunk"};
     watchdog_ns = 150000.0;
     search_limit_ns = 30000.0;
     u_memory.set_timing(2, 24, 85, 5);
     u_hits.ready_percent = 85;
     u_rail.set_delays(3000, 30000);
     power_on_reset();
-    for (int point = 0; point < 6; point++)
+    for (int point = 0; point < 7; point++)
       abort_case(point, abort_names[point]);
     expect_power_down(3000.0, "after aborts");
   endtask
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    case_directory = source_cases();
     void'($value$plusargs("cases=%s", case_directory));
     keep_going = $test$plusargs("keep_going");
-    note($sformatf("test %s, LANES %0d, clk period %0.3f ns", test_name, LANES, clk_period));
+    note($sformatf("test %s, LANES %0d, clk period %0.3f ns, cases in %s", test_name, LANES, clk_period, case_directory));
     case (test_name)
-      "workload", "basic", "malformed", "offsets":
+      "workload", "basic", "malformed", "offsets", "many":
         load_case(case_directory, test_name);
       default:
         load_case(case_directory, "small");
@@ -1252,6 +1367,7 @@
       "power": test_power();
       "bist", "bist_fault": test_bist(test_name == "bist_fault");
       "abort": test_abort();
+      "many": test_many();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     clk_cycles(50);
diff -ruN a/tb/grep_engine_tb_pkg.sv b/tb/grep_engine_tb_pkg.sv
--- a/tb/grep_engine_tb_pkg.sv
+++ b/tb/grep_engine_tb_pkg.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] ADDR_BIST_SIGNATURE = 12'h040;
   localparam logic [11:0] ADDR_SURVIVORS = 12'h044;
   localparam logic [11:0] ADDR_SURVIVORS_HI = 12'h048;
+  localparam logic [11:0] ADDR_BLOCKS_FETCHED = 12'h04C;
 
   localparam logic [31:0] ID_VALUE = 32'h4D47_5245;
 
@@ -41,11 +42,13 @@
   typedef enum int {IDLE, FULL, ABORTABLE, EMPTY} hit_mode_t;
 
   // case storage
-  localparam int MAX_COLUMNS = 8;
+  localparam int MAX_COLUMNS = 16;
   localparam int MAX_BYTES = 1 << 21;
   localparam int MAX_RECORDS = 1 << 16;
 
-  logic [31:0] config_words [0:15];
+  localparam int CONFIG_WORDS = 17;
+
+  logic [31:0] config_words [0:CONFIG_WORDS-1];
   logic [255:0] summary_words [0:MAX_COLUMNS*512-1];
   logic [95:0] block_table [0:MAX_COLUMNS*64-1];
   logic [7:0] compressed_bytes [0:MAX_BYTES-1];
@@ -59,10 +62,14 @@
   int record_count = 0;
   int expected_hits = 0;
   longint decoded_total = 0;
+  int expected_fetched = 0;
 
   int failures = 0;
   bit keep_going = 0;
 
+  // START writes that completed without pslverr
+  int starts_accepted = 0;
+
   // +keep_going lists every failure of a run instead of stopping at the first
   function automatic void fail(string reason);
     failures++;
@@ -155,6 +162,7 @@
     string base;
     longint total;
     longint byte_total;
+    int survivor_total;
     base = {directory, "/", name, "/"};
     case_name = name;
     require_file({base, "config.hex"});
@@ -163,10 +171,10 @@
     require_file({base, "bytes.hex"});
     require_file({base, "expected.hex"});
     // fill with a value no case file holds, so that a short file shows
-    for (int i = 0; i < 16; i++)
+    for (int i = 0; i < CONFIG_WORDS; i++)
       config_words[i] = '1;
     $readmemh({base, "config.hex"}, config_words);
-    for (int i = 0; i < 16; i++)
+    for (int i = 0; i < CONFIG_WORDS; i++)
       if (config_words[i] == '1)
         fail($sformatf("case %s: config.hex has no word %0d", name, i));
     column_first = config_words[0];
@@ -209,21 +217,28 @@
     // survivors by the probe rule, and the decoded total they give
     total = 0;
     byte_total = 0;
+    survivor_total = 0;
     for (int i = 0; i < column_count; i++) begin
       survivor_masks[i] = probe_column(i);
       for (int b = 0; b < 64; b++) begin
         byte_total += compressed_length(i, b);
-        if (survivor_masks[i][b])
+        if (survivor_masks[i][b]) begin
           total += decoded_length(i, b);
+          survivor_total++;
+        end
       end
     end
     decoded_total = total;
+    expected_fetched = config_words[16];
     if (total != config_words[15])
       fail($sformatf("case %s: survivors decode to %0d bytes, config.hex says %0d", name, total, config_words[15]));
+    if (survivor_total != expected_fetched)
+      fail($sformatf("case %s: %0d blocks survive the probe, config.hex says %0d are fetched",
+                     name, survivor_total, expected_fetched));
     if (byte_total > config_words[13])
       fail($sformatf("case %s: block table covers %0d bytes, bytes.hex has %0d", name, byte_total, config_words[13]));
-    note($sformatf("case %s: %0d columns from %0d, %0d records, %0d hits, %0d decoded bytes",
-                   name, column_count, column_first, record_count, expected_hits, decoded_total));
+    note($sformatf("case %s: %0d columns from %0d, %0d records, %0d hits, %0d decoded bytes, %0d blocks fetched",
+                   name, column_count, column_first, record_count, expected_hits, decoded_total, expected_fetched));
   endtask
 
   task automatic load_signatures(string directory);
diff -ruN a/tb/tb_apb_master.sv b/tb/tb_apb_master.sv
--- a/tb/tb_apb_master.sv
+++ b/tb/tb_apb_master.sv
@@ -115,6 +115,9 @@
       if (pready) begin
         result_data = prdata;
         result_error = pslverr;
+        // ABORT wins over START in one write
+        if (request_write && request_address == ADDR_CTRL && request_data[0] && !request_data[1] && !pslverr)
+          starts_accepted++;
         if (armed && clk_reset_seen($realtime)) begin
           if (!pslverr)
             fail($sformatf("APB access to %03h completed without pslverr while the clk domain was in reset",
diff -ruN a/tb/tb_fetch_counter.sv b/tb/tb_fetch_counter.sv
--- /dev/null
+++ b/tb/tb_fetch_counter.sv
@@ -0,0 +1,39 @@
+`timescale 1ns/1ps
+
+module tb_fetch_counter (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic [47:0] fetch_req,
+  input  logic fetch_valid,
+  input  logic fetch_ready
+);
+  import grep_engine_tb_pkg::*;
+
+  // first chunk transfers since the last accepted START or core reset
+  int count = 0;
+  int starts_seen = 0;
+  int history [3] = '{0, 0, 0};
+
+  always @(posedge clk) begin
+    if (!rst_n || starts_accepted != starts_seen)
+      count = 0;
+    else if (fetch_valid && fetch_ready && fetch_req[47:46] == KIND_CHUNK && fetch_req[20:14] == 7'd0)
+      count++;
+    starts_seen = starts_accepted;
+    history[2] <= history[1];
+    history[1] <= history[0];
+    history[0] <= count;
+  end
+
+  // a START accepted since the last clk edge has cleared the count already
+  function automatic int value();
+    return starts_accepted == starts_seen ? count : 0;
+  endfunction
+
+  // The register follows the port two clk edges late, so a read begun now may
+  // still return the count of three edges back.
+  function automatic int floor_value();
+    return history[2] < value() ? history[2] : value();
+  endfunction
+
+endmodule
diff -ruN a/tb/tb_memory_responder.sv b/tb/tb_memory_responder.sv
--- a/tb/tb_memory_responder.sv
+++ b/tb/tb_memory_responder.sv
@@ -41,6 +41,11 @@
   bit fetch_hold = 0;
   bit record_times = 0;
 
+  // fetch_ready held low for this many cycles after each first chunk transfer
+  int first_chunk_hold = 0;
+  int first_chunk_hold_left = 0;
+  int first_chunk_holds = 0;
+
   // requests taken before a reset or abort are still answered, as by a real memory
   longint cycle = 0;
   response_t responses[$];
@@ -458,7 +463,14 @@
         din_tlast <= $urandom;
       end
     end
-    fetch_ready <= armed && !fetch_hold && $urandom_range(99) < ready_percent;
+    if (first_chunk_hold_left > 0)
+      first_chunk_hold_left--;
+    if (fetch_valid && fetch_ready && fetch_req[47:46] == KIND_CHUNK && fetch_req[20:14] == 7'd0
+        && first_chunk_hold > 0) begin
+      first_chunk_hold_left = first_chunk_hold;
+      first_chunk_holds++;
+    end
+    fetch_ready <= armed && !fetch_hold && first_chunk_hold_left == 0 && $urandom_range(99) < ready_percent;
   end
 
 endmodule
