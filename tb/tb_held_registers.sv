`timescale 1ns/1ps

module tb_held_registers #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic din_tvalid,
  input  logic [255:0] din_tdata,
  input  logic [31:0] din_tkeep,
  input  logic [2:0] din_tid,
  input  logic din_tlast,
  input  logic in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0] in_keep,
  input  logic [2:0] in_tid,
  input  logic in_last,
  input  logic sum_beat_valid,
  input  logic [LANES-1:0] lane_beat_valid,
  input  logic [255:0] sum_beat_data,
  input  logic [255:0] lane_beat_data,
  input  logic [5:0] lane_beat_bytes,
  input  logic lane_beat_last,
  input  logic lane_beat_first,
  input  logic [LANES*3+5:0] controls
);
  import grep_engine_tb_pkg::*;

  // the first reset edge loads from power-up state, so checks start one edge later
  bit reset_seen = 0;
  bit checking = 0;

  // inputs and registers before the last edge
  logic before_rst;
  logic before_tvalid;
  logic [255:0] before_tdata;
  logic [31:0] before_tkeep;
  logic [2:0] before_tid;
  logic before_tlast;
  logic [255:0] before_data;
  logic [31:0] before_keep;
  logic [2:0] before_in_tid;
  logic before_last;
  logic [255:0] before_beat_data;
  logic [5:0] before_beat_bytes;
  logic before_beat_last;
  logic before_beat_first;

  function automatic void compare(string name, logic [255:0] value, logic [255:0] loaded, logic [255:0] held,
                                  bit load, bit either = 0);
    if (either && value !== loaded && value !== held)
      fail($sformatf("held register %s neither held nor loaded in a reset edge", name));
    else if (!either && load && value !== loaded)
      fail($sformatf("held register %s missed its load", name));
    else if (!either && !load && value !== held)
      fail($sformatf("held register %s changed without a load", name));
  endfunction

  always @(posedge clk) begin
    bit passed;

    // input slice
    if (checking) begin
      compare("in_data", in_data, before_tdata, before_data, before_tvalid);
      compare("in_keep", 256'(in_keep), 256'(before_tkeep), 256'(before_keep), before_tvalid);
      compare("in_tid", 256'(in_tid), 256'(before_tid), 256'(before_in_tid), before_tvalid);
      compare("in_last", 256'(in_last), 256'(before_tlast), 256'(before_last), before_tvalid);
      if (in_valid !== (before_tvalid && !before_rst))
        fail("in_valid did not follow din_tvalid");
    end

    // output slice
    // a beat that meets the synchronous reset edge is still taken into these
    // registers while reset clears its valid, so that edge may hold or load
    if (checking) begin
      passed = sum_beat_valid || (lane_beat_valid != '0);
      compare("sum_beat_data", sum_beat_data, before_data, before_beat_data, passed, before_rst);
      compare("lane_beat_bytes", 256'(lane_beat_bytes), 256'($countones(before_keep)), 256'(before_beat_bytes),
              passed, before_rst);
      compare("lane_beat_last", 256'(lane_beat_last), 256'(before_last), 256'(before_beat_last), passed, before_rst);
      if (!passed && !before_rst && lane_beat_first !== before_beat_first)
        fail("held register lane_beat_first changed without a load");
      if (lane_beat_data !== sum_beat_data)
        fail("lane_beat_data differs from sum_beat_data");
    end

    // in four-state runs a register read before its first load shows here as an unknown
    if (checking && $isunknown(controls))
      fail($sformatf("din_stage control outputs %b unknown after reset", controls));

    if (reset_seen && !checking)
      note("held registers checked from here");
    checking = reset_seen;
    if (rst === 1'b1)
      reset_seen = 1;

    before_rst = rst;
    before_tvalid = din_tvalid;
    before_tdata = din_tdata;
    before_tkeep = din_tkeep;
    before_tid = din_tid;
    before_tlast = din_tlast;
    before_data = in_data;
    before_keep = in_keep;
    before_in_tid = in_tid;
    before_last = in_last;
    before_beat_data = sum_beat_data;
    before_beat_bytes = lane_beat_bytes;
    before_beat_last = lane_beat_last;
    before_beat_first = lane_beat_first;
  end

endmodule

bind din_stage tb_held_registers #(
  .LANES (LANES)
) u_held_registers (
  .clk             (clk),
  .rst             (rst),
  .din_tvalid      (din_tvalid),
  .din_tdata       (din_tdata),
  .din_tkeep       (din_tkeep),
  .din_tid         (din_tid),
  .din_tlast       (din_tlast),
  .in_valid        (in_valid),
  .in_data         (in_data),
  .in_keep         (in_keep),
  .in_tid          (in_tid),
  .in_last         (in_last),
  .sum_beat_valid  (sum_beat_valid),
  .lane_beat_valid (lane_beat_valid),
  .sum_beat_data   (sum_beat_data),
  .lane_beat_data  (lane_beat_data),
  .lane_beat_bytes (lane_beat_bytes),
  .lane_beat_last  (lane_beat_last),
  .lane_beat_first (lane_beat_first),
  .controls        ({din_tready, req_full, flush_busy, sum_beat_valid, sum_resp_done, tag_error,
                     lane_beat_valid, fetch_end, stale_credit})
);
