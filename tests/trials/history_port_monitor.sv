module history_port_monitor (
  input logic clk,
  input logic rst,
  input logic memory_enable,
  input logic memory_write,
  input logic token_taken,
  input logic group_taken,
  input logic [63:0] group_bytes,
  input logic [3:0] group_count,
  input logic group_last
);

  longint reads = 0;
  longint writes = 0;
  longint sequences = 0;

  // decoded stream sum: (256 * position + byte + 1) squared, over every byte of every block
  longint unsigned stream_sum = 0;
  longint unsigned stream_bytes = 0;
  longint unsigned position = 0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (memory_enable && !memory_write) begin
        reads <= reads + 1;
      end
      if (memory_enable && memory_write) begin
        writes <= writes + 1;
      end
      if (token_taken) begin
        sequences <= sequences + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && group_taken) begin
      for (int b = 0; b < 8; b++) begin
        if (b < group_count) begin
          longint unsigned key;
          key = 256 * (position + b) + group_bytes[8 * b +: 8] + 1;
          stream_sum += key * key;
        end
      end
      stream_bytes += group_count;
      position = group_last ? 0 : position + group_count;
    end
  end

  final begin
    $display("TRIAL history %m reads %0d writes %0d sequences %0d stream %0d bytes %0d",
             reads, writes, sequences, stream_sum, stream_bytes);
  end

endmodule

// the parser takes a token, one for each LZ4 sequence, in the cycle it consumes its byte
bind lane history_port_monitor u_history_port_monitor (
  .clk(clk),
  .rst(rst),
  .memory_enable(memory_enable),
  .memory_write(memory_write),
  .token_taken((u_parser.state == 3'd0) & u_parser.token_go & (u_parser.available != 6'd0)),
  .group_taken(group_valid & group_ready),
  .group_bytes(group_bytes),
  .group_count(group_count),
  .group_last(group_last)
);
