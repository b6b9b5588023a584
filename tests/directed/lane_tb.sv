`timescale 1ns/1ps

module directed_lane_tb;
  import grep_engine_tb_pkg::*;

  localparam int SLOTS = 3;
  localparam int RESPONSE_GAP = 4;
  localparam int LIMIT_CYCLES = 50000;

  logic clk = 0;
  logic rst = 1;

  logic beat_valid = 0;
  logic [255:0] beat_data = '0;
  logic [5:0] beat_bytes = '0;
  logic beat_last = 0;
  logic beat_first = 0;
  logic slot_free;
  logic [255:0] lit_bytes;
  logic [15:0] lit_len;
  logic hit_valid;
  logic [19:0] hit_entry;
  logic hit_ready = 1;
  logic block_done;
  logic busy;
  logic [127:0] bist_rdata;
  logic scan_out;

  lane u_lane (
    .clk        (clk),
    .rst        (rst),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_bytes (beat_bytes),
    .beat_last  (beat_last),
    .beat_first (beat_first),
    .slot_free  (slot_free),
    .lit_bytes  (lit_bytes),
    .lit_len    (lit_len),
    .hit_valid  (hit_valid),
    .hit_entry  (hit_entry),
    .hit_ready  (hit_ready),
    .block_done (block_done),
    .busy       (busy),
    .bist_en    (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_wdata (128'd0),
    .bist_rdata (bist_rdata),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out)
  );

  always #0.5 clk = ~clk;

  string test_name = "";
  string case_directory = "tests/directed";

  // blocks fed to the lane, in order, and the hit_ready hold of each
  int blocks [$];
  int hold_cycles [$];
  logic [19:0] expected_entries [$];
  int entry_block [$];

  task automatic load_plan();
    logic [31:0] plan [0:5*64-1];
    for (int i = 0; i < 5 * 64; i++)
      plan[i] = '1;
    $readmemh({case_directory, "/", test_name, "/lane.hex"}, plan);
    for (int b = 0; b < 64 && plan[5 * b] != '1; b++) begin
      if (!survivor(0, plan[5 * b]))
        fail($sformatf("lane.hex names block %0d, which the probe prunes", plan[5 * b]));
      if (plan[5 * b + 1] != decoded_length(0, plan[5 * b]))
        fail($sformatf("lane.hex gives block %0d %0d decoded bytes, blocks.hex %0d",
                       plan[5 * b], plan[5 * b + 1], decoded_length(0, plan[5 * b])));
      blocks.push_back(plan[5 * b]);
      hold_cycles.push_back(plan[5 * b + 3]);
    end
    if (blocks.size() == 0)
      fail("lane.hex lists no block");
    if ($countones(survivor_masks[0]) != blocks.size())
      fail($sformatf("%0d survivors, lane.hex lists %0d blocks", $countones(survivor_masks[0]), blocks.size()));
  endtask

  // lane entries of each block: its hits and error from expected.hex, then the block end
  task automatic expect_entries();
    foreach (blocks[i]) begin
      for (int r = 0; r + 1 < record_count; r++) begin
        logic [63:0] record;
        record = expected_records[r];
        if (record[45:40] != blocks[i])
          continue;
        if (record[63:62] == 2'd0)
          expected_entries.push_back({2'd0, record[39:28], record[27:26], 4'd0});
        else
          expected_entries.push_back({2'd1, record[39:28], 2'd0, record[3:0]});
        entry_block.push_back(i);
      end
      expected_entries.push_back({2'd2, 18'd0});
      entry_block.push_back(i);
    end
  endtask

  // chunk responses of up to 128 bytes in beats of 32, each taking a slot
  int credits = SLOTS;

  always @(posedge clk)
    if (!rst && slot_free)
      credits++;

  task automatic send_response(int start, int count, bit first);
    while (credits == 0)
      @(posedge clk);
    credits--;
    for (int beat = 0; beat == 0 || 32 * beat < count; beat++) begin
      int size;
      size = count - 32 * beat;
      if (size > 32)
        size = 32;
      beat_valid <= 1;
      beat_bytes <= 6'(size);
      beat_last <= 32 * (beat + 1) >= count;
      beat_first <= first && beat == 0;
      for (int k = 0; k < 32; k++)
        beat_data[8 * k +: 8] <= (k < size) ? compressed_bytes[start + 32 * beat + k] : 8'h00;
      @(posedge clk);
    end
    beat_valid <= 0;
    beat_last <= 0;
    beat_first <= 0;
    repeat (RESPONSE_GAP) @(posedge clk);
  endtask

  task automatic feed_blocks();
    foreach (blocks[i]) begin
      int start;
      int size;
      start = byte_offset(0, blocks[i]);
      size = compressed_length(0, blocks[i]);
      for (int sent = 0; sent < size; sent += 128)
        send_response(start + sent, (size - sent > 128) ? 128 : size - sent, sent == 0);
      // a block of a multiple of 128 bytes ends with an empty response
      if (size % 128 == 0)
        send_response(start + size, 0, size == 0);
    end
  endtask

  // Every entry is checked. A block with a hold takes its first hit entry, then
  // sees hit_ready low for its hold.
  int entries_taken = 0;
  int blocks_ended = 0;
  int hold_left = 0;
  bit held [64];

  always @(posedge clk) begin
    if (!rst && hit_valid && hit_ready) begin
      if (entries_taken >= expected_entries.size())
        fail($sformatf("entry %05h after the last expected one", hit_entry));
      else if (hit_entry != expected_entries[entries_taken])
        fail($sformatf("block %0d: entry %05h, expected %05h", blocks[entry_block[entries_taken]], hit_entry,
                       expected_entries[entries_taken]));
      entries_taken++;
      if (hit_entry[19:18] == 2'd2)
        blocks_ended++;
      if (hit_entry[19:18] == 2'd0 && blocks_ended < blocks.size() && hold_cycles[blocks_ended] != 0
          && !held[blocks_ended]) begin
        held[blocks_ended] = 1;
        hold_left = hold_cycles[blocks_ended];
        note($sformatf("block %0d: hit_ready held low for %0d cycles", blocks_ended, hold_left));
      end
    end
    if (hold_left > 0) begin
      hit_ready <= 0;
      hold_left--;
    end else begin
      hit_ready <= 1;
    end
  end

  initial begin
    int cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_directory));
    if (test_name == "")
      fail("no +test=CASE");
    load_case(case_directory, test_name);
    if (column_count != 1)
      fail($sformatf("%0d columns, the lane bench takes one", column_count));
    load_plan();
    expect_entries();
    for (int k = 0; k < 4; k++)
      lit_bytes[64 * k +: 64] = {config_words[4 + 2 * k], config_words[3 + 2 * k]};
    lit_len = config_words[2][15:0];

    repeat (10) @(posedge clk);
    rst <= 0;
    repeat (5) @(posedge clk);

    fork
      feed_blocks();
    join_none

    cycles = 0;
    while (!(blocks_ended == blocks.size() && !busy && credits == SLOTS)) begin
      @(posedge clk);
      cycles++;
      if (cycles > LIMIT_CYCLES)
        fail($sformatf("lane not idle after %0d cycles: %0d of %0d blocks ended, busy %0b, %0d credits",
                       LIMIT_CYCLES, blocks_ended, blocks.size(), busy, credits));
    end
    if (entries_taken != expected_entries.size())
      fail($sformatf("%0d entries, expected %0d", entries_taken, expected_entries.size()));
    foreach (blocks[i])
      if (hold_cycles[i] != 0 && !held[i])
        fail($sformatf("block %0d has a hold but gave no hit entry", i));
    repeat (50) @(posedge clk);
    note($sformatf("%0d blocks, %0d entries, %0d cycles", blocks.size(), entries_taken, cycles));
    $display("LANE BENCH PASS %s", test_name);
    $finish;
  end

endmodule
