`timescale 1ns/1ps

module tb_probe_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         sum_beat_valid,
  input  logic         trigram_read,
  input  logic         walk_read,
  input  logic [23:0]  walk_trigram,
  input  logic [23:0]  trigram,
  input  logic         stage2_read,
  input  logic [511:0] bank_rdata,
  input  logic [63:0]  read_and
);
  import grep_engine_tb_pkg::*;

  bit reset_seen = 0;
  bit checking = 0;

  logic        trigram_load;
  logic [23:0] trigram_expected;
  logic [23:0] trigram_previous;

  logic        read_and_load;
  logic [63:0] read_and_expected;
  logic [63:0] read_and_previous;

  function automatic logic [63:0] bank_and(logic [511:0] words);
    logic [63:0] result;
    result = '1;
    for (int bank = 0; bank < 8; bank++)
      result &= words[64 * bank +: 64];
    return result;
  endfunction

  // Each edge checks the result of the edge before it. The registers have no
  // reset, so a hold compares with whatever they held, unknown included.
  always @(posedge clk) begin
    if (checking) begin
      if (trigram_load && trigram !== trigram_expected)
        fail($sformatf("probe trigram %h after a load, walk_trigram was %h", trigram, trigram_expected));
      if (!trigram_load && trigram !== trigram_previous)
        fail($sformatf("probe trigram changed from %h to %h with walk_read low", trigram_previous, trigram));
      if (read_and_load && read_and !== read_and_expected)
        fail($sformatf("probe read_and %h after a load, bank AND was %h", read_and, read_and_expected));
      if (!read_and_load && read_and !== read_and_previous)
        fail($sformatf("probe read_and changed from %h to %h with stage2_read low", read_and_previous, read_and));
    end

    // A beat takes the banks' port in its cycle and would drop the read, so a
    // column load must never overlap a probe.
    if (checking && sum_beat_valid && trigram_read)
      fail($sformatf("probe read met a summary beat, trigram %h", trigram));

    // load enables
    if (reset_seen && $isunknown(walk_read))
      fail("probe walk_read unknown after reset");
    if (reset_seen && $isunknown(stage2_read))
      fail("probe stage2_read unknown after reset");

    trigram_load <= walk_read;
    trigram_expected <= walk_trigram;
    trigram_previous <= trigram;
    read_and_load <= stage2_read;
    read_and_expected <= bank_and(bank_rdata);
    read_and_previous <= read_and;

    // armed by the first reset
    checking <= reset_seen;
    if (rst === 1'b1 && !reset_seen) begin
      reset_seen <= 1;
      note("probe registers: load and hold checks start");
    end
  end

  final begin
    if (!reset_seen)
      fail("probe registers never checked, no reset reached the probe unit");
  end

endmodule

bind probe_unit tb_probe_registers u_probe_registers (
  .clk            (clk),
  .rst            (rst),
  .sum_beat_valid (sum_beat_valid),
  .trigram_read   (trigram_read),
  .walk_read      (walk_read),
  .walk_trigram   (walk_trigram),
  .trigram        (trigram),
  .stage2_read    (stage2_read),
  .bank_rdata     (bank_rdata),
  .read_and       (read_and)
);
