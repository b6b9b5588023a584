`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLK_HALF_NS = 0.5;
  localparam realtime PCLK_HALF_NS = 5.0;
  localparam realtime RESET_NS = 60.0;

  `include "bench_common.svh"

  // control outputs, checked from the end of reset
  bit checking = 0;
  int unknowns = 0;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("CHECK FAIL: %s is %b at %0.1f ns", name, value, $realtime);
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
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      expect_known("pready", pready);
      expect_known("pslverr", pslverr);
    end
  end

  logic [31:0] value;

  initial begin
    reset_both(RESET_NS);
    checking = 1;

    repeat (300) @(posedge clk);
    apb_read(12'h000, value);
    if (value !== 32'h4D47_5245) begin
      $error("CHECK FAIL: ID reads %h", value);
      unknowns++;
    end
    apb_read(12'h008, value);
    if ($isunknown(value)) begin
      $error("CHECK FAIL: STATUS reads %b", value);
      unknowns++;
    end
    repeat (300) @(posedge clk);

    if (unknowns == 0) begin
      $display("CHECK PASS: no unknown control output in %0.1f ns after a %0.0f ns reset", $realtime - RESET_NS, RESET_NS);
    end else begin
      $display("CHECK FAIL: %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
