`timescale 1ns/1ps

module bist_tb;

  localparam realtime CLK_HALF_NS = 0.5;
  localparam realtime PCLK_HALF_NS = 5.0;
  localparam int LANES = grep_engine_pkg::LANES;

  `include "bench_common.svh"

  logic [31:0] expected [0:2];
  logic [31:0] status;
  logic [31:0] signature;
  string signature_file;
  bit lanes_were_on;
  int polls;

  initial begin
    if (!$value$plusargs("signature=%s", signature_file)) begin
      signature_file = "tests/cases/bist/signature.hex";
    end
    expected[LANES - 3] = 'x;
    $readmemh(signature_file, expected);
    if ($isunknown(expected[LANES - 3])) begin
      $error("CHECK FAIL: no signature for %0d lanes on line %0d of %s", LANES, LANES - 3, signature_file);
      $finish;
    end

    reset_both(60.0);
    repeat (100) @(posedge clk);

    // start from lanes off
    apb_read(12'h008, status);
    if (status[5] !== 1'b0 || rail_req !== 1'b0 || rail_ack !== 1'b0) begin
      $error("CHECK FAIL: lanes not off before BIST (STATUS %h, rail_req %b)", status, rail_req);
    end
    apb_write(12'h004, 32'h4);

    lanes_were_on = 0;
    polls = 0;
    do begin
      repeat (500) @(posedge clk);
      apb_read(12'h008, status);
      lanes_were_on |= status[5];
      polls++;
      if (polls > 1000) begin
        $error("CHECK FAIL: BIST not done after %0d polls (STATUS %h)", polls, status);
        $finish;
      end
    end while (status[2] !== 1'b1);

    if (status[1] !== 1'b0) begin
      $error("CHECK FAIL: BIST_DONE with BIST_BUSY still set (STATUS %h)", status);
    end
    if (!lanes_were_on) begin
      $error("CHECK FAIL: LANES_ON never seen during BIST");
    end
    apb_read(12'h040, signature);
    $display("BIST signature %h, expected %h (%0d lanes), done after %0.1f us", signature, expected[LANES - 3], LANES, $realtime / 1000.0);
    if (signature === expected[LANES - 3]) begin
      $display("CHECK PASS: BIST signature matches %s", signature_file);
    end else begin
      $display("CHECK FAIL: BIST signature %h differs from %h", signature, expected[LANES - 3]);
    end
    $finish;
  end

endmodule
