`timescale 1ns/1ps

// Second top beside the bench. It prints the times that bound the power
// windows and ends the run at +activity_stop_ns, since the simulator records
// activity from a start time to the end of the run.
module power_activity;
  realtime stop_ns;
  bit rail_seen = 0;

  initial begin
    if ($value$plusargs("activity_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACTIVITY stop_ns %0.3f", $realtime);
      $finish;
    end
  end

  always @(posedge grep_engine_tb.rail_req)
    if (!rail_seen)
      $display("ACTIVITY rail_req_rise_ns %0.3f", $realtime);

  always @(posedge grep_engine_tb.rail_ack) begin
    if (!rail_seen)
      $display("ACTIVITY rail_up_ns %0.3f", $realtime);
    rail_seen = 1;
  end

  always @(negedge grep_engine_tb.rail_ack)
    if (rail_seen)
      $display("ACTIVITY rail_down_ns %0.3f", $realtime);

  always @(posedge grep_engine_tb.u_hits.done) begin
    $display("ACTIVITY first_chunk_beat_ns %0.3f", grep_engine_tb.u_memory.first_chunk_beat_time);
    $display("ACTIVITY end_record_ns %0.3f", grep_engine_tb.u_hits.end_time);
  end

  final
    $display("ACTIVITY run_end_ns %0.3f", $realtime);
endmodule
