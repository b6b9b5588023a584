`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime CLK_HALF_NS = 5.0;
  localparam realtime PCLK_HALF_NS = 5.0;
  localparam int WINDOW = 64;

  `include "bench_common.svh"

  int length [0:SCAN_CHAINS-1];
  bit inverted [0:SCAN_CHAINS-1];
  int mismatches [0:SCAN_CHAINS-1];
  int longest = 0;
  int failures = 0;

  // 0011 repeated, with one walking one among 32 zeros in the checked window
  function automatic logic pattern(int chain, int index);
    if (index >= 32 && index < WINDOW) begin
      return index - 32 == (5 * chain + 3) % 32;
    end
    return index % 4 >= 2;
  endfunction

  task automatic read_report(input string path);
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int count;
    int seen [0:SCAN_CHAINS-1];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CHECK FAIL: chain report %s not found", path);
      $finish;
    end
    foreach (seen[i]) seen[i] = 0;
    count = 0;
    while ($fscanf(file, " chain %d length %d inverted %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= SCAN_CHAINS || chain_length < 1 || chain_inverted > 1 || chain_inverted < 0) begin
        $display("CHECK FAIL: chain report line for chain %0d is out of range", chain);
        $finish;
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      seen[chain]++;
      count++;
    end
    if (!$feof(file)) begin
      $display("CHECK FAIL: %s has a line that is not 'chain <i> length <n> inverted <0|1>'", path);
      $finish;
    end
    $fclose(file);
    foreach (seen[i]) begin
      if (seen[i] != 1) begin
        $display("CHECK FAIL: chain %0d is listed %0d times in %s (expected %0d chains)", i, seen[i], path, SCAN_CHAINS);
        $finish;
      end
    end
  endtask

  int edges = 0;
  bit shifting = 0;

  always @(posedge clk) begin
    if (shifting) begin
      edges <= edges + 1;
    end
  end

  // sample each chain's output, then drive the next input bit, between edges
  always @(negedge clk) begin
    if (shifting) begin
      if (rail_req !== 1'b1) begin
        failures++;
        if (failures <= 10) $error("CHECK FAIL: rail_req is %b in test mode at %0.1f ns", rail_req, $realtime);
      end
      for (int i = 0; i < SCAN_CHAINS; i++) begin
        automatic int index = edges - length[i];
        if (index >= 0 && index < WINDOW) begin
          automatic logic expected = pattern(i, index) ^ inverted[i];
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= 3) begin
              $error("CHECK FAIL: chain %0d, bit %0d out after %0d shifts is %b, expected %b", i, index, edges, scan_out[i], expected);
            end
          end
        end
        scan_in[i] <= pattern(i, edges);
      end
    end
  end

  string report;

  initial begin
    if (!$value$plusargs("scan_report=%s", report)) begin
      $display("CHECK FAIL: no chain report given (+scan_report=FILE)");
      $finish;
    end
    read_report(report);
    foreach (length[i]) begin
      mismatches[i] = 0;
      if (length[i] > longest) longest = length[i];
    end

    // shift mode from the start; resets held inactive
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(posedge clk);
    shifting = 1;
    wait (edges == longest + WINDOW + 1);
    shifting = 0;

    for (int i = 0; i < SCAN_CHAINS; i++) begin
      $display("chain %0d: %0d flops, %s, %0d mismatches%s", i, length[i], inverted[i] ? "inverted" : "not inverted",
               mismatches[i], i < grep_engine_pkg::LANES ? " (lane chain through its clamp)" : "");
      failures += mismatches[i];
    end
    if (failures == 0) begin
      $display("CHECK PASS: %0d chains shift scan_in to scan_out in exactly their lengths, rail_req high throughout", SCAN_CHAINS);
    end else begin
      $display("CHECK FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
