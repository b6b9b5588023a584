`timescale 1ns/1ps

`define LANE grep_engine_tb.dut.g_lane[LANE].u_lane
`define ENGINE grep_engine_tb.dut.g_lane[LANE].u_lane.u_copy_engine
`define PARSER grep_engine_tb.dut.g_lane[LANE].u_lane.u_parser

module lane_decode_monitor #(
  parameter int LANE = 0
) (
  input longint read_wait,
  input longint output_cycles,
  input longint full_steps,
  input longint decoded
);

  typedef enum int {
    WALK_READ,
    WALK_REUSE,
    WALK_FULL,
    WALK_UNWRITTEN,
    WALK_PORT,
    WALK_POP,
    WALK_END_TAKE,
    WALK_END_WAIT,
    WALK_EMPTY
  } walk_t;
  localparam string WALK_NAME [9] = '{"read", "reuse", "words_full", "unwritten", "write_port", "pop", "end_take",
                                      "end_wait", "empty"};

  typedef enum int {
    CAUSE_NOT_LISTED,
    CAUSE_END,
    CAUSE_IDLE,
    CAUSE_WORDS_FULL,
    CAUSE_UNWRITTEN,
    CAUSE_WRITE_PORT,
    CAUSE_IN_FLIGHT,
    CAUSE_EARLIER_WORDS,
    CAUSE_UNCLASSIFIED,
    CAUSE_HELD
  } cause_t;
  localparam int CAUSES = 9;
  localparam string CAUSE_NAME [CAUSES] = '{"not_listed", "end_entry", "idle_cycle", "words_full", "unwritten",
                                            "write_port", "in_flight", "earlier_words", "unclassified"};

  typedef enum int {ENTRY_SAME, ENTRY_EARLIER, ENTRY_LATER, ENTRY_END, ENTRY_NONE} entry_t;
  localparam int ENTRIES = 5;
  localparam string ENTRY_NAME [ENTRIES] = '{"same_match", "earlier_match", "later_match", "end_entry", "no_entry"};

  typedef enum int {
    PARSE_TOKEN,
    PARSE_LITERAL_LENGTH,
    PARSE_LITERAL,
    PARSE_OFFSET,
    PARSE_MATCH_LENGTH,
    PARSE_BLOCK_END,
    PARSE_QUEUE_FULL,
    PARSE_LIST_FULL,
    PARSE_INPUT_START,
    PARSE_INPUT_REFILL,
    PARSE_NO_BLOCK,
    PARSE_OTHER,
    PARSE_HELD
  } parse_t;
  localparam int PARSES = 12;
  localparam string PARSE_NAME [PARSES] = '{"token", "literal_length", "literal", "offset", "match_length", "block_end",
                                            "queue_full", "list_full", "input_start", "input_refill", "no_block", "other"};

  typedef enum int {ENGINE_OUTPUT, ENGINE_READ_WAIT, ENGINE_HIT, ENGINE_OTHER} engine_t;
  localparam int ENGINES = 4;
  localparam string ENGINE_NAME [ENGINES] = '{"output", "read_wait", "hit_backpressure", "other"};

  typedef enum int {
    STEP_LITERAL_LITERAL,
    STEP_LITERAL_FAR,
    STEP_LITERAL_NEAR,
    STEP_LITERAL_MATCH,
    STEP_MATCH_LITERAL,
    STEP_MATCH_MATCH,
    STEP_BLOCK_END,
    STEP_NO_COMMAND,
    STEP_UNCLASSIFIED
  } step_t;
  localparam int STEPS = 9;
  localparam string STEP_NAME [STEPS] = '{"literal_literal", "literal_far_not_ready", "literal_near_below_8",
                                          "literal_match", "match_literal", "match_match", "block_end", "no_command",
                                          "unclassified"};

  localparam int LEAD_BINS = 8;
  localparam string LEAD_NAME [LEAD_BINS] = '{"late", "0", "1", "2", "3", "4-7", "8-15", "16+"};

  longint cycle = 0;
  longint counted = 0;
  longint wait_cause [CAUSES + 1];
  longint wait_walk [CAUSES + 1];
  longint wait_now [CAUSES + 1];
  longint matches_of [CAUSES];
  longint walk_cycles [9];
  longint pops_with_word = 0;
  longint end_takes_with_word = 0;
  longint wait_entry [ENTRIES][CAUSES + 1];
  longint parse [PARSES];
  longint stall_engine [ENGINES];
  longint tokens = 0;
  longint step_count [STEPS][2];
  longint step_lost [STEPS][2];
  longint pair_count [2][2];
  longint pair_lost [2][2];
  longint mirror_faults = 0;

  // walk state of the last three cycles, [1] is the cycle before
  walk_t walk_history [1:3];
  cause_t state_history [1:3];
  int entry_history [1:3];
  cause_t origin_history [1:3];
  cause_t origin = CAUSE_NOT_LISTED;
  bit end_with_word_before = 0;
  bit list_empty_before = 1;
  longint empty_since = 0;

  // whether the walk pops with its last word or a cycle later is learned from
  // the run, and until then the cause of a pop after a last word and an empty
  // list is held to the end, since it depends on that rule
  typedef enum int {POP_UNKNOWN, POP_NEXT_CYCLE, POP_WITH_LAST_WORD} pop_rule_t;
  pop_rule_t pop_rule = POP_UNKNOWN;
  longint held_late_waits_of [int];
  longint held_gain [int];

  // skid depth in front of the command queue, learned from the run as well,
  // and refusals at a full queue and a full list held by skid occupancy
  int skid_depth = -1;
  int skid_room = 0;
  longint refusals_held [int];

  // command ids in the skid, the copy engine's queue, head registers and prefetch list
  int next_id = 0;
  int skid_ids [$];
  int queue_ids [$];
  int list_ids [$];
  int current_id = -1;
  int following_id = -1;
  int walk_id = -1;
  bit [1:0] kind_of [int];
  longint entry_cycle [int];
  longint issue_cycle [int];
  longint need_cycle [int];
  longint waits_of [int];
  longint late_waits_of [int];
  int causes_of [int];

  // offset decode of each match, and the parser's full-queue cycles before its push
  longint offset_queue [$];
  longint pending_stall = 0;
  longint offset_cycle [int];
  longint stall_of [int];
  longint early_gain [int];

  int assigned = 0;
  int parser_ended = 0;

  // a pop after the last word with a listed match is the idle cycle, and after
  // an empty list it is late only for a walk that can pop with its last word
  function automatic cause_t after_last_word();
    case (pop_rule)
      POP_NEXT_CYCLE: return CAUSE_IDLE;
      POP_WITH_LAST_WORD: return CAUSE_NOT_LISTED;
      default: return CAUSE_HELD;
    endcase
  endfunction

  function automatic cause_t pop_cause(walk_t previous);
    case (previous)
      WALK_READ, WALK_REUSE: begin
        if (end_with_word_before)
          return CAUSE_END;
        if (!list_empty_before)
          return CAUSE_IDLE;
        return after_last_word();
      end
      WALK_END_TAKE: return CAUSE_END;
      WALK_EMPTY: return CAUSE_NOT_LISTED;
      default: return CAUSE_UNCLASSIFIED;
    endcase
  endfunction

  function automatic cause_t walk_cause(walk_t state, walk_t previous);
    case (state)
      WALK_READ, WALK_REUSE: return CAUSE_EARLIER_WORDS;
      WALK_FULL: return CAUSE_WORDS_FULL;
      WALK_UNWRITTEN: return CAUSE_UNWRITTEN;
      WALK_PORT: return CAUSE_WRITE_PORT;
      WALK_POP: return pop_cause(previous);
      WALK_END_TAKE, WALK_END_WAIT: return CAUSE_END;
      default: return CAUSE_NOT_LISTED;
    endcase
  endfunction

  function automatic cause_t settle(cause_t cause);
    if (cause != CAUSE_HELD)
      return cause;
    case (pop_rule)
      POP_NEXT_CYCLE: return CAUSE_IDLE;
      POP_WITH_LAST_WORD: return CAUSE_NOT_LISTED;
      default: return CAUSE_UNCLASSIFIED;
    endcase
  endfunction

  // a refused command waits for a full queue and skid, or else for the list
  function automatic parse_t refusal();
    if (!`ENGINE.prefetch_full)
      return PARSE_QUEUE_FULL;
    if (`ENGINE.queue_count != 3'd4 || skid_ids.size() < skid_room)
      return PARSE_LIST_FULL;
    if (skid_depth >= 0)
      return skid_ids.size() == skid_depth ? PARSE_QUEUE_FULL : PARSE_LIST_FULL;
    return PARSE_HELD;
  endfunction

  function automatic entry_t entry_kind(int id, int waiting);
    if (id < 0)
      return ENTRY_NONE;
    if (kind_of[id] == 2'd2)
      return ENTRY_END;
    if (id == waiting)
      return ENTRY_SAME;
    return id < waiting ? ENTRY_EARLIER : ENTRY_LATER;
  endfunction

  function automatic int lead_bin(longint lead);
    if (lead < 0)
      return 0;
    if (lead < 4)
      return 1 + int'(lead);
    if (lead < 8)
      return 5;
    if (lead < 16)
      return 6;
    return 7;
  endfunction

  initial begin
    for (int k = 0; k < 9; k++)
      walk_cycles[k] = 0;
    for (int k = 0; k <= CAUSES; k++) begin
      wait_cause[k] = 0;
      wait_walk[k] = 0;
      wait_now[k] = 0;
      for (int e = 0; e < ENTRIES; e++)
        wait_entry[e][k] = 0;
    end
    for (int k = 0; k < CAUSES; k++)
      matches_of[k] = 0;
    for (int k = 0; k < PARSES; k++)
      parse[k] = 0;
    for (int k = 0; k < ENGINES; k++)
      stall_engine[k] = 0;
    for (int k = 0; k < STEPS; k++)
      for (int m = 0; m < 2; m++) begin
        step_count[k][m] = 0;
        step_lost[k][m] = 0;
      end
    foreach (pair_count[a, b]) begin
      pair_count[a][b] = 0;
      pair_lost[a][b] = 0;
    end
    for (int h = 1; h <= 3; h++) begin
      walk_history[h] = WALK_EMPTY;
      state_history[h] = CAUSE_NOT_LISTED;
      entry_history[h] = -1;
      origin_history[h] = CAUSE_NOT_LISTED;
    end
  end

  always @(posedge grep_engine_tb.clk) begin
    bit window;
    bit counting;
    bit list_empty;
    bit last_word;
    bit took_match;
    bit took_end;
    bit waiting;
    walk_t walk;
    cause_t state;
    int walk_entry;
    parse_t parsed;

    // same window as the lane rate monitor, plus the end record's cycle
    window = grep_engine_tb.u_memory.first_chunk_beat_time >= 0 && !grep_engine_tb.u_hits.done
             && $realtime > grep_engine_tb.u_memory.first_chunk_beat_time;
    counting = window || (grep_engine_tb.u_hits.done && $realtime == grep_engine_tb.u_hits.end_time);

    // walk state
    list_empty = `ENGINE.prefetch_read == `ENGINE.prefetch_write;
    if (`ENGINE.word_allocate)
      walk = WALK_READ;
    else if (`ENGINE.word_reuse)
      walk = WALK_REUSE;
    else if (`ENGINE.prefetch_active) begin
      if (`ENGINE.word_count == 3'd4)
        walk = WALK_FULL;
      else if ({1'b0, `ENGINE.prefetch_word} >= `ENGINE.words_written)
        walk = WALK_UNWRITTEN;
      else
        walk = WALK_PORT;
    end else if (list_empty)
      walk = WALK_EMPTY;
    else if (!`ENGINE.prefetch_is_end[`ENGINE.prefetch_read[1:0]])
      walk = WALK_POP;
    else if (`ENGINE.end_credit != 2'd0)
      walk = WALK_END_TAKE;
    else
      walk = WALK_END_WAIT;
    if (`ENGINE.prefetch_active)
      walk_entry = walk_id;
    else
      walk_entry = list_empty ? -1 : list_ids[0];

    // list entry taken together with the last word of a far match
    last_word = (`ENGINE.word_allocate || `ENGINE.word_reuse) && `ENGINE.prefetch_word == `ENGINE.prefetch_end_word;
    took_match = `ENGINE.prefetch_active && `ENGINE.prefetch_pop && !`ENGINE.end_credit_take;
    took_end = `ENGINE.prefetch_active && `ENGINE.end_credit_take;
    if (last_word && !list_empty && (!`ENGINE.prefetch_is_end[`ENGINE.prefetch_read[1:0]] || `ENGINE.end_credit != 2'd0)) begin
      pop_rule_t seen;
      seen = `ENGINE.prefetch_pop ? POP_WITH_LAST_WORD : POP_NEXT_CYCLE;
      if (pop_rule != POP_UNKNOWN && pop_rule != seen)
        mirror_faults++;
      pop_rule = seen;
    end

    // cause of the walk's last state that was not a read, or of a pop with the last word
    state = walk_cause(walk, walk_history[1]);
    if (walk != WALK_READ && walk != WALK_REUSE)
      origin = state;
    else if (took_match)
      origin = CAUSE_EARLIER_WORDS;
    if (walk == WALK_EMPTY && walk_history[1] != WALK_EMPTY)
      empty_since = cycle;
    if (window) begin
      walk_cycles[walk]++;
      pops_with_word += took_match;
      end_takes_with_word += took_end;
    end

    // far-read wait, as the lane rate monitor counts it
    waiting = window && assigned > 0 && !`ENGINE.go && !`ENGINE.end_go && `ENGINE.current_valid && !`ENGINE.current_end
              && !`ENGINE.group_block && !`ENGINE.window_block;

    if (waiting) begin
      cause_t cause;
      cause_t then;
      cause_t now;
      bit allocated;
      if (!`ENGINE.current_match || `ENGINE.current_near || `ENGINE.far_ready) begin
        cause = CAUSE_UNCLASSIFIED;
        then = CAUSE_UNCLASSIFIED;
      end else begin
        // a word granted in cycle t is used in t + 2, so the wait is charged to the
        // walk two cycles back, and a walk then reading is followed back to the
        // state that started its run of reads
        cause = origin_history[2];
        then = state_history[2];
      end
      wait_cause[cause]++;
      wait_walk[then]++;
      wait_entry[entry_kind(entry_history[2], current_id)][then]++;
      if (current_id >= 0)
        causes_of[current_id] = (causes_of.exists(current_id) ? causes_of[current_id] : 0) | (1 << cause);
      if (cause == CAUSE_NOT_LISTED && current_id >= 0)
        late_waits_of[current_id] = late_waits_of.exists(current_id) ? late_waits_of[current_id] + 1 : 1;
      if (cause == CAUSE_HELD && current_id >= 0)
        held_late_waits_of[current_id] = held_late_waits_of.exists(current_id) ? held_late_waits_of[current_id] + 1 : 1;

      // the first source word not ready is allocated, or the walk is at it now
      allocated = (`ENGINE.word_count != 3'd0 && !`ENGINE.word_ready[`ENGINE.word_head])
                  || (`ENGINE.word_count >= 3'd2 && !`ENGINE.word_ready[`ENGINE.word_next]);
      if (cause == CAUSE_UNCLASSIFIED)
        now = CAUSE_UNCLASSIFIED;
      else if (allocated || walk == WALK_READ)
        now = CAUSE_IN_FLIGHT;
      else if (walk == WALK_REUSE)
        now = CAUSE_EARLIER_WORDS;
      else
        now = state;
      wait_now[now]++;

      if (current_id >= 0)
        waits_of[current_id] = waits_of.exists(current_id) ? waits_of[current_id] + 1 : 1;
    end

    // first cycle that a far match is wanted, as current command or behind a literal
    if (window) begin
      int wanted;
      wanted = -1;
      if (`ENGINE.current_match && !`ENGINE.current_near)
        wanted = current_id;
      else if (`ENGINE.current_literal && `ENGINE.following_match && !`ENGINE.following_near && `ENGINE.spare != 4'd0)
        wanted = following_id;
      if (wanted >= 0 && !need_cycle.exists(wanted))
        need_cycle[wanted] = cycle;
    end

    if ((`ENGINE.word_allocate || `ENGINE.word_reuse) && walk_id >= 0 && !issue_cycle.exists(walk_id))
      issue_cycle[walk_id] = cycle;

    // a list entry made at the offset would have let the free walk pop the match this much earlier
    if (walk == WALK_POP && walk_history[1] == WALK_EMPTY && offset_cycle.exists(list_ids[0]))
      early_gain[list_ids[0]] = cycle - (offset_cycle[list_ids[0]] + 1 > empty_since ? offset_cycle[list_ids[0]] + 1 : empty_since);
    if (walk == WALK_POP && (state == CAUSE_NOT_LISTED || state == CAUSE_HELD) && walk_history[1] != WALK_EMPTY
        && offset_cycle.exists(list_ids[0])) begin
      longint gain;
      gain = offset_cycle[list_ids[0]] + 1 < cycle ? 1 : 0;
      if (state == CAUSE_HELD)
        held_gain[list_ids[0]] = gain;
      else
        early_gain[list_ids[0]] = gain;
    end

    // output steps of fewer than 8 bytes, by the boundary where the step stops
    if (window && `ENGINE.go && `ENGINE.total_step != 4'd8) begin
      step_t step;
      bit two;
      bit last_literal;
      bit next_valid;
      bit [1:0] next_kind;
      bit next_near;
      bit last_near;
      two = `ENGINE.second_step != 4'd0;
      last_near = two ? `ENGINE.following_near : `ENGINE.current_near;
      if (two) begin
        last_literal = `ENGINE.merge_match_literal;
        next_valid = `ENGINE.queue_count != 3'd0;
        next_kind = `ENGINE.queue_kind_0;
        next_near = `ENGINE.queue_payload_0[29];
      end else begin
        last_literal = `ENGINE.current_literal;
        next_valid = `ENGINE.following_valid;
        next_kind = `ENGINE.following_kind;
        next_near = `ENGINE.following_near;
      end
      if (!next_valid)
        step = STEP_NO_COMMAND;
      else if (next_kind == 2'd2)
        step = STEP_BLOCK_END;
      else if (last_literal && next_kind == 2'd0)
        step = STEP_LITERAL_LITERAL;
      else if (last_literal && two)
        step = STEP_LITERAL_MATCH;
      else if (last_literal && !next_near && !`ENGINE.far_ready)
        step = STEP_LITERAL_FAR;
      else if (last_literal && next_near && `ENGINE.following_offset != 4'd8)
        step = STEP_LITERAL_NEAR;
      else if (!last_literal && next_kind == 2'd0 && two)
        step = STEP_MATCH_LITERAL;
      else if (!last_literal && next_kind == 2'd1)
        step = STEP_MATCH_MATCH;
      else
        step = STEP_UNCLASSIFIED;
      step_count[step][two]++;
      step_lost[step][two] += 8 - `ENGINE.total_step;
      if (step == STEP_MATCH_MATCH) begin
        pair_count[!last_near][!next_near]++;
        pair_lost[!last_near][!next_near] += 8 - `ENGINE.total_step;
      end
    end

    // parser
    if (counting) begin
      case (`PARSER.state)
        3'd0: begin
          if (`PARSER.pending_valid && (`PARSER.pending_overflow || `PARSER.room == 13'd0))
            parsed = PARSE_OTHER;
          else if (`PARSER.pending_valid && !`PARSER.command_ready)
            parsed = refusal();
          else if (`PARSER.pending_valid || `PARSER.available != 6'd0)
            parsed = PARSE_TOKEN;
          else if (`PARSER.at_end && !`PARSER.started)
            parsed = !`PARSER.command_ready ? refusal() : PARSE_BLOCK_END;
          else if (`PARSER.at_end)
            parsed = PARSE_OTHER;
          else if (assigned <= parser_ended)
            parsed = PARSE_NO_BLOCK;
          else
            parsed = `PARSER.started ? PARSE_INPUT_REFILL : PARSE_INPUT_START;
        end
        3'd1, 3'd4: begin
          if (`PARSER.available != 6'd0)
            parsed = `PARSER.state == 3'd1 ? PARSE_LITERAL_LENGTH : PARSE_MATCH_LENGTH;
          else if (`PARSER.at_end)
            parsed = PARSE_OTHER;
          else
            parsed = PARSE_INPUT_REFILL;
        end
        3'd2: begin
          if (`PARSER.room == 13'd0 || (`PARSER.available == 6'd0 && `PARSER.at_end))
            parsed = PARSE_OTHER;
          else if (`PARSER.available == 6'd0)
            parsed = PARSE_INPUT_REFILL;
          else if (!`PARSER.command_ready)
            parsed = refusal();
          else
            parsed = PARSE_LITERAL;
        end
        3'd3: begin
          if (`PARSER.available >= 6'd2)
            parsed = PARSE_OFFSET;
          else if (`PARSER.at_end && !`PARSER.command_ready)
            parsed = refusal();
          else if (`PARSER.at_end)
            parsed = PARSE_BLOCK_END;
          else if (`PARSER.end_seen)
            parsed = PARSE_OTHER;
          else
            parsed = PARSE_INPUT_REFILL;
        end
        default: parsed = PARSE_OTHER;
      endcase
      counted++;
      if (parsed == PARSE_HELD)
        refusals_held[skid_ids.size()] = refusals_held.exists(skid_ids.size()) ? refusals_held[skid_ids.size()] + 1 : 1;
      else
        parse[parsed]++;
      if (`PARSER.state == 3'd0 && `PARSER.token_go && `PARSER.available != 6'd0)
        tokens++;
      if (parsed == PARSE_QUEUE_FULL || parsed == PARSE_LIST_FULL || parsed == PARSE_HELD) begin
        if (`ENGINE.go)
          stall_engine[ENGINE_OUTPUT]++;
        else if (waiting)
          stall_engine[ENGINE_READ_WAIT]++;
        else if (`ENGINE.group_block)
          stall_engine[ENGINE_HIT]++;
        else
          stall_engine[ENGINE_OTHER]++;
      end
    end

    if (`PARSER.state == 3'd0 && `PARSER.pending_valid && !`PARSER.command_ready)
      pending_stall++;
    if (`PARSER.state == 3'd3 && `PARSER.available >= 6'd2 && `PARSER.state_next != 3'd5) begin
      offset_queue.push_back(cycle);
      pending_stall = 0;
    end

    // skid depth, from the parser's command at a full queue and a free list
    if (`ENGINE.queue_count == 3'd4 && !`ENGINE.prefetch_full) begin
      if (`LANE.command_ready)
        skid_room = skid_ids.size() + 1 > skid_room ? skid_ids.size() + 1 : skid_room;
      else if (skid_depth < 0)
        skid_depth = skid_ids.size();
      else if (skid_depth != skid_ids.size())
        mirror_faults++;
    end

    // follow the command moves of this edge, through the skid (always empty in
    // the released engine) into the queue
    begin
      int new_current;
      int new_following;
      bit take;
      bit listed;
      new_current = current_id;
      new_following = following_id;
      take = `LANE.command_valid && `LANE.command_ready;
      listed = take && (`LANE.command_kind == 2'd2 || (`LANE.command_kind == 2'd1 && !`LANE.command_near));
      if (queue_ids.size() != `ENGINE.queue_count || list_ids.size() != 3'(`ENGINE.prefetch_write - `ENGINE.prefetch_read))
        mirror_faults++;
      if (`ENGINE.queue_push != ((skid_ids.size() != 0 || take) && `ENGINE.queue_count != 3'd4)
          || `ENGINE.prefetch_push != listed || queue_ids.size() < `ENGINE.queue_pops)
        mirror_faults++;

      if (`ENGINE.current_from_queue) begin
        new_current = queue_ids[0];
        if (kind_of[new_current] != `ENGINE.queue_kind_0)
          mirror_faults++;
      end else if (`ENGINE.current_from_following)
        new_current = following_id;
      if (`ENGINE.following_from_queue) begin
        new_following = `ENGINE.current_from_queue ? queue_ids[1] : queue_ids[0];
        if (kind_of[new_following] != `ENGINE.following_load_kind)
          mirror_faults++;
      end
      for (int k = 0; k < `ENGINE.queue_pops; k++)
        void'(queue_ids.pop_front());

      if (`ENGINE.prefetch_pop) begin
        if (list_ids.size() == 0 || `ENGINE.end_credit_take != (kind_of[list_ids[0]] == 2'd2))
          mirror_faults++;
        if (!`ENGINE.end_credit_take)
          walk_id = list_ids[0];
        void'(list_ids.pop_front());
      end

      if (take) begin
        kind_of[next_id] = `LANE.command_kind;
        if (`LANE.command_kind == 2'd1) begin
          if (offset_queue.size() == 0)
            mirror_faults++;
          else
            offset_cycle[next_id] = offset_queue.pop_front();
          stall_of[next_id] = pending_stall;
        end
        skid_ids.push_back(next_id);
        if (listed) begin
          list_ids.push_back(next_id);
          entry_cycle[next_id] = cycle;
        end
        next_id++;
      end
      if (`ENGINE.queue_push) begin
        if (skid_ids.size() == 0)
          mirror_faults++;
        else
          queue_ids.push_back(skid_ids.pop_front());
      end
      if (skid_depth >= 0 && skid_ids.size() > skid_depth)
        mirror_faults++;

      current_id = new_current;
      following_id = new_following;
    end

    if (grep_engine_tb.dut.u_sched.lane_assign[LANE])
      assigned++;
    if (`ENGINE.end_go)
      assigned--;
    if (`PARSER.push && `PARSER.command_kind == 2'd2 && `PARSER.command_ready)
      parser_ended++;
    if (`ENGINE.end_go)
      parser_ended--;

    walk_history[3] = walk_history[2];
    walk_history[2] = walk_history[1];
    walk_history[1] = walk;
    state_history[3] = state_history[2];
    state_history[2] = state_history[1];
    state_history[1] = state;
    end_with_word_before = took_end;
    list_empty_before = list_empty;
    entry_history[3] = entry_history[2];
    entry_history[2] = entry_history[1];
    entry_history[1] = walk_entry;
    origin_history[3] = origin_history[2];
    origin_history[2] = origin_history[1];
    origin_history[1] = origin;
    cycle++;
  end

  final begin
    longint sum;
    longint lost;
    longint partial;
    longint lead_issue [$];
    longint lead_entry [$];
    longint issue_bins [LEAD_BINS];
    longint entry_bins [LEAD_BINS];
    longint bin_waits [LEAD_BINS];
    longint matched_waits;
    longint missing;
    longint stalled;
    longint later;
    longint late;
    longint late_stalled;
    longint early_saved;
    cause_t settled;
    string line;

    // settle what was held for the pop rule and the skid depth
    settled = settle(CAUSE_HELD);
    wait_cause[settled] += wait_cause[CAUSE_HELD];
    wait_walk[settled] += wait_walk[CAUSE_HELD];
    wait_now[settled] += wait_now[CAUSE_HELD];
    wait_cause[CAUSE_HELD] = 0;
    wait_walk[CAUSE_HELD] = 0;
    wait_now[CAUSE_HELD] = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      wait_entry[e][settled] += wait_entry[e][CAUSE_HELD];
      wait_entry[e][CAUSE_HELD] = 0;
    end
    foreach (causes_of[id])
      if (causes_of[id][CAUSE_HELD])
        causes_of[id] = (causes_of[id] & ~(1 << CAUSE_HELD)) | (1 << settled);
    if (settled == CAUSE_NOT_LISTED) begin
      foreach (held_late_waits_of[id])
        late_waits_of[id] = (late_waits_of.exists(id) ? late_waits_of[id] : 0) + held_late_waits_of[id];
      foreach (held_gain[id])
        early_gain[id] = held_gain[id];
    end
    foreach (refusals_held[size])
      if (size < skid_room)
        parse[PARSE_LIST_FULL] += refusals_held[size];
      else if (skid_depth >= 0)
        parse[size == skid_depth ? PARSE_QUEUE_FULL : PARSE_LIST_FULL] += refusals_held[size];
      else
        parse[PARSE_OTHER] += refusals_held[size];
    if (skid_depth >= 0 && skid_room > skid_depth)
      mirror_faults++;
    $display("MONITOR lane=%0d mirror faults=%0d skid_depth=%s pop=%s", LANE, mirror_faults,
             skid_depth < 0 ? "unknown" : $sformatf("%0d", skid_depth),
             pop_rule == POP_NEXT_CYCLE ? "next_cycle" : pop_rule == POP_WITH_LAST_WORD ? "with_last_word" : "unknown");

    // far-read waits
    line = $sformatf("MONITOR lane=%0d wait_cause", LANE);
    sum = 0;
    for (int k = 0; k < CAUSES; k++) begin
      line = {line, $sformatf(" %s=%0d", CAUSE_NAME[k], wait_cause[k])};
      sum += wait_cause[k];
    end
    $display("%s total=%0d", line, sum);
    if (sum != read_wait || wait_cause[CAUSE_UNCLASSIFIED] != 0)
      $error("MONITOR FAIL lane %0d: wait causes add up to %0d of %0d read waits, %0d unclassified",
             LANE, sum, read_wait, wait_cause[CAUSE_UNCLASSIFIED]);

    line = $sformatf("MONITOR lane=%0d wait_walk", LANE);
    sum = 0;
    for (int k = 0; k < CAUSES; k++) begin
      line = {line, $sformatf(" %s=%0d", CAUSE_NAME[k], wait_walk[k])};
      sum += wait_walk[k];
    end
    $display("%s total=%0d", line, sum);
    if (sum != read_wait || wait_walk[CAUSE_UNCLASSIFIED] != 0)
      $error("MONITOR FAIL lane %0d: walk states two cycles before add up to %0d of %0d read waits, %0d unclassified",
             LANE, sum, read_wait, wait_walk[CAUSE_UNCLASSIFIED]);

    line = $sformatf("MONITOR lane=%0d wait_now", LANE);
    sum = 0;
    for (int k = 0; k < CAUSES; k++) begin
      line = {line, $sformatf(" %s=%0d", CAUSE_NAME[k], wait_now[k])};
      sum += wait_now[k];
    end
    $display("%s total=%0d", line, sum);
    if (sum != read_wait || wait_now[CAUSE_UNCLASSIFIED] != 0)
      $error("MONITOR FAIL lane %0d: wait states add up to %0d of %0d read waits, %0d unclassified",
             LANE, sum, read_wait, wait_now[CAUSE_UNCLASSIFIED]);

    line = $sformatf("MONITOR lane=%0d wait_entry", LANE);
    sum = 0;
    later = 0;
    foreach (wait_entry[e, k])
      if (k < CAUSES && wait_entry[e][k] != 0) begin
        if (e == ENTRY_LATER)
          later += wait_entry[e][k];
        line = {line, $sformatf(" %s.%s=%0d", ENTRY_NAME[e], CAUSE_NAME[k], wait_entry[e][k])};
        sum += wait_entry[e][k];
      end
    $display("%s total=%0d", line, sum);
    if (sum != read_wait || later != 0)
      $error("MONITOR FAIL lane %0d: blocking entries add up to %0d of %0d read waits", LANE, sum, read_wait);

    // far matches with a wait of each cause, a match counted once for every cause it has
    foreach (causes_of[id])
      for (int k = 0; k < CAUSES; k++)
        matches_of[k] += causes_of[id][k];
    line = $sformatf("MONITOR lane=%0d wait_matches", LANE);
    foreach (matches_of[k])
      line = {line, $sformatf(" %s=%0d", CAUSE_NAME[k], matches_of[k])};
    $display("%s waiting=%0d", line, causes_of.size());

    line = $sformatf("MONITOR lane=%0d walk", LANE);
    foreach (walk_cycles[k])
      line = {line, $sformatf(" %s=%0d", WALK_NAME[k], walk_cycles[k])};
    $display("%s pop_with_word=%0d end_take_with_word=%0d", line, pops_with_word, end_takes_with_word);

    // waits of matches that entered the list late, against an entry at the offset
    late = 0;
    late_stalled = 0;
    early_saved = 0;
    foreach (late_waits_of[id]) begin
      late += late_waits_of[id];
      if (stall_of.exists(id) && stall_of[id] > 0)
        late_stalled += late_waits_of[id];
      if (early_gain.exists(id))
        early_saved += early_gain[id] < late_waits_of[id] ? early_gain[id] : late_waits_of[id];
    end
    $display("MONITOR lane=%0d late_entry waits=%0d parser_held=%0d offset_entry_saves=%0d",
             LANE, late, late_stalled, early_saved);

    // read lead of every far match wanted in the window
    for (int b = 0; b < LEAD_BINS; b++) begin
      issue_bins[b] = 0;
      entry_bins[b] = 0;
      bin_waits[b] = 0;
    end
    matched_waits = 0;
    missing = 0;
    foreach (need_cycle[id]) begin
      longint waited;
      if (!issue_cycle.exists(id) || !entry_cycle.exists(id)) begin
        missing++;
        continue;
      end
      waited = waits_of.exists(id) ? waits_of[id] : 0;
      lead_issue.push_back(need_cycle[id] - issue_cycle[id]);
      lead_entry.push_back(need_cycle[id] - entry_cycle[id]);
      issue_bins[lead_bin(need_cycle[id] - issue_cycle[id])]++;
      entry_bins[lead_bin(need_cycle[id] - entry_cycle[id])]++;
      bin_waits[lead_bin(need_cycle[id] - issue_cycle[id])] += waited;
      matched_waits += waited;
    end
    lead_issue.sort();
    lead_entry.sort();
    line = $sformatf("MONITOR lane=%0d lead_issue matches=%0d", LANE, lead_issue.size());
    for (int b = 0; b < LEAD_BINS; b++)
      line = {line, $sformatf(" %s=%0d/%0d", LEAD_NAME[b], issue_bins[b], bin_waits[b])};
    $display("%s", line);
    line = $sformatf("MONITOR lane=%0d lead_entry matches=%0d", LANE, lead_entry.size());
    for (int b = 0; b < LEAD_BINS; b++)
      line = {line, $sformatf(" %s=%0d", LEAD_NAME[b], entry_bins[b])};
    $display("%s", line);
    if (lead_issue.size() > 0)
      $display("MONITOR lane=%0d lead_quantiles issue_p10=%0d issue_p25=%0d issue_p50=%0d issue_p75=%0d issue_p90=%0d entry_p10=%0d entry_p25=%0d entry_p50=%0d entry_p75=%0d entry_p90=%0d",
               LANE, lead_issue[lead_issue.size() / 10], lead_issue[lead_issue.size() / 4], lead_issue[lead_issue.size() / 2],
               lead_issue[3 * lead_issue.size() / 4], lead_issue[9 * lead_issue.size() / 10],
               lead_entry[lead_entry.size() / 10], lead_entry[lead_entry.size() / 4], lead_entry[lead_entry.size() / 2],
               lead_entry[3 * lead_entry.size() / 4], lead_entry[9 * lead_entry.size() / 10]);
    if (matched_waits != read_wait || missing != 0 || mirror_faults != 0)
      $error("MONITOR FAIL lane %0d: far matches hold %0d of %0d read waits, %0d without entry or issue, %0d command mirror faults",
             LANE, matched_waits, read_wait, missing, mirror_faults);

    // parser cycles
    line = $sformatf("MONITOR lane=%0d parser", LANE);
    sum = 0;
    foreach (parse[k]) begin
      line = {line, $sformatf(" %s=%0d", PARSE_NAME[k], parse[k])};
      sum += parse[k];
    end
    $display("%s cycles=%0d tokens=%0d", line, sum, tokens);
    line = $sformatf("MONITOR lane=%0d parser_stall", LANE);
    foreach (stall_engine[k])
      line = {line, $sformatf(" %s=%0d", ENGINE_NAME[k], stall_engine[k])};
    $display("%s", line);
    stalled = 0;
    foreach (stall_engine[k])
      stalled += stall_engine[k];
    if (sum != counted || parse[PARSE_OTHER] != 0 || stalled != parse[PARSE_QUEUE_FULL] + parse[PARSE_LIST_FULL])
      $error("MONITOR FAIL lane %0d: parser states add up to %0d of %0d cycles, %0d other", LANE, sum, counted, parse[PARSE_OTHER]);

    // partial steps
    partial = 0;
    lost = 0;
    line = $sformatf("MONITOR lane=%0d partial_steps", LANE);
    for (int k = 0; k < STEPS; k++) begin
      line = {line, $sformatf(" %s=%0d/%0d", STEP_NAME[k], step_count[k][0], step_count[k][1])};
      partial += step_count[k][0] + step_count[k][1];
    end
    $display("%s total=%0d", line, partial);
    line = $sformatf("MONITOR lane=%0d partial_lost", LANE);
    for (int k = 0; k < STEPS; k++) begin
      line = {line, $sformatf(" %s=%0d/%0d", STEP_NAME[k], step_lost[k][0], step_lost[k][1])};
      lost += step_lost[k][0] + step_lost[k][1];
    end
    $display("%s total=%0d", line, lost);
    $display("MONITOR lane=%0d match_match near_near=%0d/%0d near_far=%0d/%0d far_near=%0d/%0d far_far=%0d/%0d", LANE,
             pair_count[0][0], pair_lost[0][0], pair_count[0][1], pair_lost[0][1], pair_count[1][0], pair_lost[1][0],
             pair_count[1][1], pair_lost[1][1]);
    if (partial != output_cycles - full_steps || lost != 8 * output_cycles - decoded
        || step_count[STEP_UNCLASSIFIED][0] + step_count[STEP_UNCLASSIFIED][1] != 0)
      $error("MONITOR FAIL lane %0d: partial steps add up to %0d of %0d and %0d of %0d lost bytes", LANE, partial,
             output_cycles - full_steps, lost, 8 * output_cycles - decoded);
  end

endmodule

`undef LANE
`undef ENGINE
`undef PARSER
