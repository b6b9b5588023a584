`timescale 1ns/1ps

module lane_rate_monitor;

  localparam int LANES = grep_engine_pkg::LANES;

  typedef enum int {
    DECODING,
    INPUT_START,
    INPUT_REFILL,
    HIT_BACKPRESSURE,
    HIT_HELD,
    IDLE_SURVIVOR,
    IDLE_NO_SURVIVOR
  } state_t;

  realtime sample_time [$];
  state_t lane_state [LANES][$];
  longint reads [LANES];
  longint writes [LANES];
  longint sequences [LANES];
  longint far_matches [LANES];
  longint decoded [LANES];
  int blocks [LANES];
  longint output_cycles [LANES];
  longint full_steps [LANES];
  longint stall_read [LANES];
  longint stall_window [LANES];
  longint stall_matcher [LANES];
  longint parser_limited [LANES];
  longint end_cycles [LANES];
  realtime last_end [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    int assigned = 0;
    int ended = 0;

    always @(posedge grep_engine_tb.clk) begin
      state_t state;
      bit advance;
      bit command;
      bit hit_stall;
      bit parser_idle;
      bit take;
      bit window;

      // Every value read here is the one of the cycle that this edge ends, since the
      // lane's gated clock and all flops update only after this process has run.
      window = grep_engine_tb.u_memory.first_chunk_beat_time >= 0 && !grep_engine_tb.u_hits.done;
      advance = grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.go || grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.end_go;
      command = grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.current_valid;
      take = grep_engine_tb.dut.g_lane[l].u_lane.command_valid && grep_engine_tb.dut.g_lane[l].u_lane.command_ready;
      hit_stall = grep_engine_tb.dut.g_lane[l].u_lane.hit_valid && !grep_engine_tb.dut.g_lane[l].u_lane.hit_ready
                  && grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.group_block;
      parser_idle = !grep_engine_tb.dut.g_lane[l].u_lane.half_valid && !grep_engine_tb.dut.g_lane[l].u_lane.command_valid
                    && !grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.following_valid
                    && grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.queue_count == 0;

      // a block is the lane's own from its assignment to its end command
      if (advance)
        state = DECODING;
      else if (assigned > ended) begin
        if (hit_stall)
          state = HIT_BACKPRESSURE;
        else if (!command && parser_idle)
          state = grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.out_position == 0 ? INPUT_START : INPUT_REFILL;
        else
          state = DECODING;
      end else if (grep_engine_tb.dut.u_sched.lane_blocks[l] == 2'd2)
        state = HIT_HELD;
      else if (grep_engine_tb.dut.u_sched.drain_valid && !grep_engine_tb.dut.u_sched.drain_empty)
        state = IDLE_SURVIVOR;
      else
        state = IDLE_NO_SURVIVOR;

      if (window && $realtime > grep_engine_tb.u_memory.first_chunk_beat_time) begin
        if (l == 0)
          sample_time.push_back($realtime);
        lane_state[l].push_back(state);
        reads[l] += grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.read_grant;
        writes[l] += grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.write_grant;
        if (take && grep_engine_tb.dut.g_lane[l].u_lane.command_kind != 2'd0)
          sequences[l]++;
        if (take && grep_engine_tb.dut.g_lane[l].u_lane.command_kind == 2'd1 && !grep_engine_tb.dut.g_lane[l].u_lane.command_near)
          far_matches[l]++;
        if (grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.go) begin
          decoded[l] += grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.total_step;
          output_cycles[l]++;
          full_steps[l] += grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.total_step == 4'd8;
        end else if (state == DECODING) begin
          // why a decoding cycle gave no bytes
          if (grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.end_go || grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.current_end)
            end_cycles[l]++;
          else if (!command)
            parser_limited[l]++;
          else if (grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.group_block)
            stall_matcher[l]++;
          else if (grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.window_block)
            stall_window[l]++;
          else
            stall_read[l]++;
        end
        if (grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.end_go) begin
          blocks[l]++;
          last_end[l] = $realtime;
        end
      end

      if (grep_engine_tb.dut.u_sched.lane_assign[l])
        assigned++;
      if (grep_engine_tb.dut.g_lane[l].u_lane.u_copy_engine.end_go)
        ended++;
    end

    lane_decode_monitor #(.LANE(l)) u_decode (
      .read_wait(stall_read[l]),
      .output_cycles(output_cycles[l]),
      .full_steps(full_steps[l]),
      .decoded(decoded[l])
    );
  end

  // the end record's cycle closes the window, as in the bench
  always @(posedge grep_engine_tb.clk) begin
    if (grep_engine_tb.u_hits.done && sample_time.size() > 0 && sample_time[$] < grep_engine_tb.u_hits.end_time) begin
      for (int l = 0; l < LANES; l++)
        lane_state[l].push_back(IDLE_NO_SURVIVOR);
      sample_time.push_back(grep_engine_tb.u_hits.end_time);
    end
  end

  final begin
    longint total [8];
    for (int k = 0; k < 8; k++)
      total[k] = 0;
    for (int l = 0; l < LANES; l++) begin
      longint count [8];
      for (int k = 0; k < 8; k++)
        count[k] = 0;
      foreach (lane_state[l][j]) begin
        state_t state;
        state = lane_state[l][j];
        if ((state == IDLE_SURVIVOR || state == IDLE_NO_SURVIVOR) && sample_time[j] > last_end[l])
          count[7]++;
        else
          count[int'(state)]++;
      end
      $display("MONITOR lane=%0d cycles=%0d decoding=%0d input_wait=%0d block_wait=%0d column_change=%0d search_tail=%0d hit_backpressure=%0d input_start=%0d input_refill=%0d hit_held=%0d blocks=%0d decoded_bytes=%0d sequences=%0d reads=%0d writes=%0d",
               l, lane_state[l].size(), count[DECODING], count[INPUT_START] + count[INPUT_REFILL],
               count[IDLE_SURVIVOR], count[IDLE_NO_SURVIVOR], count[7], count[HIT_BACKPRESSURE] + count[HIT_HELD],
               count[INPUT_START], count[INPUT_REFILL], count[HIT_HELD], blocks[l], decoded[l], sequences[l],
               reads[l], writes[l]);
      $display("MONITOR lane=%0d output_cycles=%0d full_steps=%0d parser_limited=%0d read_wait=%0d write_backlog=%0d matcher_wait=%0d block_end=%0d",
               l, output_cycles[l], full_steps[l], parser_limited[l], stall_read[l], stall_window[l], stall_matcher[l], end_cycles[l]);
      $display("MONITOR lane=%0d reads_per_sequence=%0.3f writes_per_sequence=%0.3f far_matches=%0d reads_per_far_match=%0.3f",
               l, real'(reads[l]) / real'(sequences[l]), real'(writes[l]) / real'(sequences[l]), far_matches[l],
               real'(reads[l]) / real'(far_matches[l]));
    end
  end

endmodule
