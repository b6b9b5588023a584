`timescale 1ns/1ps

module directed_stream_checker (
  input logic clk,
  input logic rst,
  input logic group_valid,
  input logic group_ready,
  input logic [63:0] group_bytes,
  input logic [3:0] group_count,
  input logic group_last,
  input logic [3:0] group_error,
  input logic command_push,
  input logic [1:0] command_kind,
  input logic [11:0] command_source,
  input logic [12:0] command_length,
  input logic command_near,
  input logic [2:0] command_error,
  input logic match_cut,
  input logic [15:0] words_written,
  input logic [7:0] word_count,
  input logic prefetch_empty,
  input logic prefetch_active,
  input logic busy
);

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_BYTES = MAX_BLOCKS * 4096;
  localparam int HELD_WORDS = 200;
  localparam int IDLE_CYCLES = 16;

  // situations, as bits of the last column of lane.hex
  localparam int HELD_END = 1;
  localparam int CUT_MATCH = 2;
  localparam int OFFSET_ERROR = 4;

  string test_name = "";
  string case_directory = "tests/directed";

  logic [31:0] plan [0:5*MAX_BLOCKS-1];
  logic [7:0] stream [0:MAX_BYTES-1];
  int blocks = 0;
  int decoded [MAX_BLOCKS];
  int error_code [MAX_BLOCKS];
  int situation [MAX_BLOCKS];
  int stream_start [MAX_BLOCKS];

  bit failed = 0;

  function automatic void fail(string reason);
    failed = 1;
    $display("DIRECTED FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  initial begin
    int total;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_directory));
    for (int i = 0; i < 5 * MAX_BLOCKS; i++)
      plan[i] = '1;
    $readmemh({case_directory, "/", test_name, "/lane.hex"}, plan);
    total = 0;
    while (blocks < MAX_BLOCKS && plan[5 * blocks] != '1) begin
      decoded[blocks] = plan[5 * blocks + 1];
      error_code[blocks] = plan[5 * blocks + 2];
      situation[blocks] = plan[5 * blocks + 4];
      stream_start[blocks] = total;
      total += decoded[blocks];
      blocks++;
    end
    if (blocks == 0)
      fail("no block in lane.hex");
    stream[total - 1] = 'x;
    $readmemh({case_directory, "/", test_name, "/stream.hex"}, stream);
    if ($isunknown(stream[total - 1]))
      fail($sformatf("stream.hex holds fewer than %0d bytes", total));
  end

  int out_block = 0;
  int out_position = 0;
  longint compared = 0;

  // An end command has executed once its last group is offered, which can be long
  // before the matcher takes it.
  int ends_pushed = 0;
  int ends_executed = 0;
  bit last_offered = 0;

  int reached [MAX_BLOCKS];
  string how [MAX_BLOCKS][$];
  bit cut_pushed [MAX_BLOCKS];
  int cut_length [MAX_BLOCKS];
  int error_pushed [MAX_BLOCKS];
  int error_behind [MAX_BLOCKS];

  // A far match taken in the cycle in which the end executes is not counted, so a
  // held end must still be pending one cycle after the push.
  int held_candidate = -1;
  string held_how = "";

  always @(posedge clk) begin
    if (!rst) begin
      // end commands executed
      if (group_valid && group_last && !last_offered) begin
        ends_executed++;
        held_candidate = -1;
      end
      last_offered = group_valid && group_last && !group_ready;
      if (held_candidate >= 0) begin
        reached[held_candidate] |= HELD_END;
        how[held_candidate].push_back(held_how);
        held_candidate = -1;
      end

      // commands into the copy engine, by the block that the parser is in
      if (command_push && ends_pushed < MAX_BLOCKS) begin
        if (command_kind == 2'd1 && !command_near && ends_pushed > 0 && ends_executed < ends_pushed
            && words_written > HELD_WORDS && command_source[11:4] < words_written
            && (situation[ends_pushed - 1] & HELD_END) != 0 && (reached[ends_pushed - 1] & HELD_END) == 0) begin
          held_candidate = ends_pushed - 1;
          held_how = $sformatf("end held with %0d words written while block %0d queued a far match from word %0d",
                               words_written, ends_pushed, command_source[11:4]);
        end
        if (command_kind == 2'd1 && !command_near && match_cut) begin
          cut_pushed[ends_pushed] = 1;
          cut_length[ends_pushed] = command_length;
        end
        if (command_kind == 2'd2 && (command_error == 3'd1 || command_error == 3'd2)) begin
          error_pushed[ends_pushed] = command_error;
          error_behind[ends_pushed] = (ends_executed < ends_pushed) ? words_written : -1;
        end
        if (command_kind == 2'd2)
          ends_pushed++;
      end

      // decoded stream at the copy engine's group output, block by block
      if (group_valid && group_ready) begin
        if (out_block >= blocks)
          fail($sformatf("group after the last block (%0d bytes)", group_count));
        for (int b = 0; b < group_count; b++) begin
          logic [7:0] expected;
          if (out_position + b >= decoded[out_block])
            fail($sformatf("block %0d: more than the model's %0d decoded bytes", out_block, decoded[out_block]));
          expected = stream[stream_start[out_block] + out_position + b];
          if (group_bytes[8 * b +: 8] !== expected)
            fail($sformatf("block %0d byte %0d: decoded %02h, the model gives %02h", out_block, out_position + b,
                           group_bytes[8 * b +: 8], expected));
        end
        compared += group_count;
        out_position += group_count;
        if (group_last) begin
          if (out_position != decoded[out_block])
            fail($sformatf("block %0d ended after %0d bytes, the model decodes %0d", out_block, out_position,
                           decoded[out_block]));
          if (group_error != error_code[out_block])
            fail($sformatf("block %0d ended with error %0d, the model gives %0d", out_block, group_error,
                           error_code[out_block]));
          if ((situation[out_block] & CUT_MATCH) != 0 && cut_pushed[out_block]) begin
            reached[out_block] |= CUT_MATCH;
            how[out_block].push_back($sformatf("far match cut to %0d bytes, block ended at %0d bytes with error %0d",
                                               cut_length[out_block], out_position, group_error));
          end
          if ((situation[out_block] & OFFSET_ERROR) != 0 && error_pushed[out_block] != 0
              && error_pushed[out_block] == group_error) begin
            string text;
            reached[out_block] |= OFFSET_ERROR;
            text = $sformatf("offset error %0d after %0d bytes", group_error, out_position);
            if (error_behind[out_block] >= 0)
              text = {text, $sformatf(", parsed while the end before it waited with %0d words written",
                                      error_behind[out_block])};
            how[out_block].push_back(text);
          end
          out_block++;
          out_position = 0;
        end
      end
    end
  end

  // the lane idles once every block has ended
  int idle = 0;
  bit concluded = 0;

  always @(posedge clk) begin
    if (!rst && !concluded && out_block == blocks) begin
      idle = busy ? 0 : idle + 1;
      if (idle == IDLE_CYCLES) begin
        concluded = 1;
        if (word_count != 0 || !prefetch_empty || prefetch_active)
          fail($sformatf("lane idle with %0d words queued, prefetch list empty %0b, walk active %0b",
                         word_count, prefetch_empty, prefetch_active));
        for (int b = 0; b < blocks; b++) begin
          if ((reached[b] & situation[b]) != situation[b])
            fail($sformatf("block %0d reached situations %0d of %0d", b, reached[b] & situation[b], situation[b]));
          foreach (how[b][k])
            $display("DIRECTED CHECK %s block %0d: %s", test_name, b, how[b][k]);
        end
        $display("DIRECTED CHECK PASS %s: %0d blocks, %0d bytes compared, lane idle", test_name, blocks, compared);
      end
    end
  end

  final begin
    if (!concluded && !failed)
      $display("DIRECTED FAIL %s: the checker did not conclude (%0d of %0d blocks ended)", test_name, out_block, blocks);
  end

endmodule

bind lane directed_stream_checker u_directed_checker (
  .clk(clk),
  .rst(rst),
  .group_valid(group_valid),
  .group_ready(group_ready),
  .group_bytes(group_bytes),
  .group_count(group_count),
  .group_last(group_last),
  .group_error(group_error),
  .command_push(command_valid & command_ready),
  .command_kind(command_kind),
  .command_source(command_source),
  .command_length(command_length),
  .command_near(command_near),
  .command_error(command_error),
  .match_cut((u_parser.state == 3'd0) & u_parser.pending_valid & u_parser.pending_overflow),
  .words_written(16'(u_copy_engine.words_written)),
  .word_count(8'(u_copy_engine.word_count)),
  .prefetch_empty(u_copy_engine.prefetch_read == u_copy_engine.prefetch_write),
  .prefetch_active(u_copy_engine.prefetch_active),
  .busy(busy)
);
