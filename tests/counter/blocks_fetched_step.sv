module blocks_fetched_step (
  input logic        clk,
  input logic        rst,
  input logic        search_start,
  input logic        first_chunk_sent,
  input logic [22:0] blocks_fetched,
  input logic        decode,
  input logic [11:0] cmd_addr,
  input logic        cmd_write,
  input logic        known,
  input logic [31:0] read_data,
  input logic [31:0] ack_rdata,
  input logic        unknown_q
);

  localparam logic [11:0] ADDRESS_BLOCKS_FETCHED = {10'h013, 2'b00};
  localparam logic [11:0] ADDRESS_NEXT_WORD = {10'h016, 2'b00};

  // No reset is assumed, so the counter starts from any value and its step is
  // checked over all 23 bits.
  logic        past_valid = 1'b0;
  logic        past_clear;
  logic        past_step;
  logic [22:0] past_count;
  logic        past_read;
  logic        past_read_next_word;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_clear <= rst || search_start;
    past_step <= first_chunk_sent;
    past_count <= blocks_fetched;
    past_read <= decode && !cmd_write && (cmd_addr == ADDRESS_BLOCKS_FETCHED);
    past_read_next_word <= decode && (cmd_addr == ADDRESS_NEXT_WORD);
  end

  // counter step
  always_comb begin
    if (past_valid) begin
      if (past_clear) begin
        count_clear: assert (blocks_fetched == 23'd0);
      end else if (past_step) begin
        count_step: assert (blocks_fetched == past_count + 23'd1);
      end else begin
        count_hold: assert (blocks_fetched == past_count);
      end
    end
  end

  // register map
  always_comb begin
    if (cmd_addr == ADDRESS_BLOCKS_FETCHED) begin
      word_known: assert (known);
      word_data: assert (read_data == {9'h0, blocks_fetched});
    end
    if (cmd_addr == ADDRESS_NEXT_WORD) begin
      next_word_unknown: assert (!known);
    end
  end

  // captured read
  always_comb begin
    if (past_valid && past_read) begin
      read_captured: assert (ack_rdata == {9'h0, past_count});
      read_accepted: assert (!unknown_q);
    end
    if (past_valid && past_read_next_word) begin
      next_word_refused: assert (unknown_q);
    end
  end

endmodule

bind engine_regs blocks_fetched_step step (
  .clk,
  .rst,
  .search_start,
  .first_chunk_sent,
  .blocks_fetched,
  .decode (state == DECODE),
  .cmd_addr,
  .cmd_write,
  .known,
  .read_data,
  .ack_rdata,
  .unknown_q
);
