`timescale 1ns/1ps

`define DECODE lane_rate_monitor.g_lane[1].u_decode

module lane_rate_miscount;

  // one cycle of lane 1 counted twice in every split, once the end record is in
  initial begin
    int id;
    wait (grep_engine_tb.u_hits.done);
    `DECODE.wait_cause[`DECODE.CAUSE_IDLE]++;
    `DECODE.wait_walk[`DECODE.CAUSE_IDLE]++;
    `DECODE.wait_now[`DECODE.CAUSE_IN_FLIGHT]++;
    `DECODE.wait_entry[`DECODE.ENTRY_SAME][`DECODE.CAUSE_IDLE]++;
    void'(`DECODE.need_cycle.first(id));
    `DECODE.waits_of[id] = `DECODE.waits_of.exists(id) ? `DECODE.waits_of[id] + 1 : 1;
    `DECODE.parse[`DECODE.PARSE_TOKEN]++;
    `DECODE.step_count[`DECODE.STEP_MATCH_MATCH][0]++;
    `DECODE.step_lost[`DECODE.STEP_MATCH_MATCH][0] += 3;
  end

endmodule

`undef DECODE
