`timescale 1ns/1ps

module isolation_tb;

  localparam realtime CLK_HALF_NS = 0.5;
  localparam realtime PCLK_HALF_NS = 5.0;

  `include "bench_common.svh"

  // generated for the design under test, with the reference's module name
  `include "lane_power.svh"

  // A second copy of the design sees the same inputs and keeps its rail.
  // An always-on flop fails only where it is unknown in the power-cycled
  // copy and known in this one, because unwritten storage outside the
  // lanes may hold X in both.
  logic                   ref_din_tready;
  logic [47:0]            ref_fetch_req;
  logic                   ref_fetch_valid;
  logic [63:0]            ref_hit_tdata;
  logic                   ref_hit_tlast;
  logic                   ref_hit_tvalid;
  logic [31:0]            ref_prdata;
  logic                   ref_pready;
  logic                   ref_pslverr;
  logic                   ref_rail_req;
  logic [SCAN_CHAINS-1:0] ref_scan_out;
  logic [271:0]           ref_pt_out;

  `LANE_REFERENCE ref_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .din_tdata   (din_tdata),
    .din_tkeep   (din_tkeep),
    .din_tid     (din_tid),
    .din_tlast   (din_tlast),
    .din_tvalid  (din_tvalid),
    .din_tready  (ref_din_tready),
    .fetch_req   (ref_fetch_req),
    .fetch_valid (ref_fetch_valid),
    .fetch_ready (fetch_ready),
    .hit_tdata   (ref_hit_tdata),
    .hit_tlast   (ref_hit_tlast),
    .hit_tvalid  (ref_hit_tvalid),
    .hit_tready  (hit_tready),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (ref_prdata),
    .pready      (ref_pready),
    .pslverr     (ref_pslverr),
    .rail_req    (ref_rail_req),
    .rail_ack    (rail_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (ref_scan_out),
    .pt_in       (pt_in),
    .pt_out      (ref_pt_out)
  );

  int failures = 0;

  // pass-through bus: a fresh word every cycle, due two cycles later
  logic [271:0] pt_history [0:2];
  int edges = 0;

  always @(posedge clk) begin
    pt_history[2] <= pt_history[1];
    pt_history[1] <= pt_in;
    edges <= edges + 1;
    pt_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom[15:0]};
  end

  // outputs and always-on flops, checked from the end of reset
  bit checking = 0;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $error("CHECK FAIL: %s is unknown at %0.1f ns", name, $realtime);
      end
    end
  endtask

  // data outputs while their valid is high
  task automatic expect_valid_data(input string name, input logic valid, input logic [63:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $error("CHECK FAIL: %s is %h while valid at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("din_tready", din_tready);
      expect_known("fetch_valid", fetch_valid);
      expect_known("hit_tvalid", hit_tvalid);
      expect_known("hit_tlast", hit_tlast);
      expect_known("rail_req", rail_req);
      expect_known("pready", pready);
      expect_known("pslverr", pslverr);
      expect_valid_data("fetch_req", fetch_valid, 64'(fetch_req));
      expect_valid_data("hit_tdata", hit_tvalid, hit_tdata);
      expect_valid_data("prdata", pready, 64'(prdata));
      failures += always_on_check();
      if (failures > 200) begin
        $display("CHECK FAIL: %0d faults by %0.1f ns, run stopped", failures, $realtime);
        $finish;
      end
      if (edges > 3 && pt_out !== pt_history[2]) begin
        failures++;
        if (failures <= 20) begin
          $error("CHECK FAIL: pt_out %h is not pt_in of two cycles before (%h) at %0.1f ns", pt_out, pt_history[2], $realtime);
        end
      end
    end
  end

  // hit records against the case's expected records
  logic [31:0] config_words [0:16];
  logic [63:0] expected [0:65535];
  int records = 0;
  int searches_done = 0;

  always @(posedge clk) begin
    if (hit_tvalid === 1'b1 && hit_tready === 1'b1) begin
      if (hit_tdata !== expected[records]) begin
        failures++;
        $error("CHECK FAIL: search %0d record %0d is %h, expected %h", searches_done + 1, records, hit_tdata, expected[records]);
      end
      records++;
      if (hit_tlast === 1'b1) begin
        if (records != int'(config_words[11])) begin
          failures++;
          $error("CHECK FAIL: search %0d ended after %0d records, expected %0d", searches_done + 1, records, config_words[11]);
        end
        records = 0;
        searches_done++;
      end
    end
  end

  task automatic wait_cycles(input int limit, input string what, ref bit done);
    for (int i = 0; i < limit && !done; i++) begin
      @(posedge clk);
    end
    if (!done) begin
      $error("CHECK FAIL: %s not seen in %0d cycles", what, limit);
      $display("CHECK FAIL: %0d faults", failures + 1);
      $finish;
    end
  endtask

  string folder;
  logic [31:0] status;
  bit done;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/small";
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/expected.hex"}, expected);
    if ($isunknown(config_words[16])) begin
      $error("CHECK FAIL: case %s could not be read", folder);
      $finish;
    end

    reset_both(60.0);
    repeat (20) @(posedge clk);
    checking = 1;

    // configuration, kept across the power cycle
    apb_write(12'h010, config_words[0]);
    apb_write(12'h014, config_words[1]);
    apb_write(12'h018, config_words[2]);
    for (int k = 0; k < 8; k++) begin
      apb_write(12'h020 + 12'(4 * k), config_words[3 + k]);
    end

    // first search, then the lanes power down
    apb_write(12'h004, 32'h1);
    done = 0;
    fork
      forever begin
        @(posedge clk);
        done = searches_done >= 1;
      end
      wait_cycles(200000, "end of the first search", done);
    join_any
    disable fork;
    done = 0;
    fork
      forever begin
        @(posedge clk);
        done = rail_req === 1'b0 && rail_ack === 1'b0;
      end
      wait_cycles(20000, "power-down", done);
    join_any
    disable fork;

    // rail off: every lane net unknown
    lane_power_lost();
    $display("rail off at %0.1f ns, %s unknown", $realtime, LANE_DOMAIN);
    repeat (300) @(posedge clk);
    apb_read(12'h008, status);
    if (status[5] !== 1'b0) begin
      failures++;
      $error("CHECK FAIL: LANES_ON with the rail off (STATUS %h)", status);
    end

    // second search powers the lanes up again
    apb_write(12'h004, 32'h1);
    done = 0;
    fork
      forever begin
        @(posedge clk);
        done = rail_ack === 1'b1;
      end
      wait_cycles(20000, "power-up", done);
    join_any
    disable fork;
    lane_power_restored();
    $display("rail on at %0.1f ns", $realtime);
    done = 0;
    fork
      forever begin
        @(posedge clk);
        done = searches_done >= 2;
      end
      wait_cycles(200000, "end of the second search", done);
    join_any
    disable fork;
    repeat (100) @(posedge clk);

    if (failures == 0) begin
      $display("CHECK PASS: two searches of %s around a lane power cycle with %s unknown, no unknown at outputs or at %0d always-on points, pass-through intact",
               folder, LANE_DOMAIN, ALWAYS_ON_POINTS);
    end else begin
      $display("CHECK FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
