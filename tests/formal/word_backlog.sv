module word_backlog #(
  parameter int BOUND = 4
) (
  input logic clk,
  input logic rst,
  input logic [3:0] words_pending
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // words_pending is unknown until the first reset edge, so the bound is checked from then on
  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (words_pending <= 4'(BOUND));
    end
  end

endmodule

bind lane_copy_engine word_backlog #(.BOUND(`BACKLOG_BOUND)) backlog (.clk, .rst, .words_pending);
