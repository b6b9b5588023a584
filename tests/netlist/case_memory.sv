`timescale 1ns/1ps

// answers fetch requests from one case folder, in request order, each
// LATENCY cycles after its handshake at the earliest
module case_memory #(
  parameter int LATENCY = 24
) (
  input  logic         clk,
  input  logic [47:0]  fetch_req,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  output logic [255:0] din_tdata,
  output logic [31:0]  din_tkeep,
  output logic [2:0]   din_tid,
  output logic         din_tlast,
  output logic         din_tvalid,
  input  logic         din_tready
);

  logic [31:0]  config_words [0:16];
  logic [255:0] summary [0:4095];
  logic [95:0]  blocks [0:511];
  logic [7:0]   bytes [0:262143];
  string        folder;

  typedef struct {
    logic [47:0] request;
    longint      due;
  } pending_t;

  pending_t queue[$];
  longint   cycle = 0;
  int       beat = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/small";
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/summary.hex"}, summary);
    $readmemh({folder, "/blocks.hex"}, blocks);
    $readmemh({folder, "/bytes.hex"}, bytes);
    if ($isunknown(config_words[16])) begin
      $error("CHECK FAIL: case %s could not be read", folder);
      $finish;
    end
  end

  assign fetch_ready = 1'b1;

  function automatic int field(logic [47:0] request, int low, int width);
    return int'((request >> low) & ((48'd1 << width) - 1));
  endfunction

  // beat `index` of the response to `request`, and whether it is the last
  task automatic response_beat(input logic [47:0] request, input int index,
                               output logic [255:0] data, output logic [31:0] keep, output logic last);
    int kind = field(request, 46, 2);
    int column = field(request, 27, 16) - int'(config_words[0]);
    int block = field(request, 21, 6);
    int number = field(request, 14, 7);
    data = '0;
    keep = '0;
    last = 1'b1;
    case (kind)
      0: begin
        data = summary[512 * column + 4 * number + index];
        keep = '1;
        last = index == 3;
      end
      1: begin
        logic [95:0] entry = blocks[64 * column + block];
        int offset = int'(entry[63:32]);
        int remaining = int'(entry[31:0]) - 128 * number;
        int count;
        if (remaining > 0) begin
          count = remaining > 128 ? 128 : remaining;
          for (int i = 0; i < 32 && 32 * index + i < count; i++) begin
            data[8 * i +: 8] = bytes[offset + 128 * number + 32 * index + i];
            keep[i] = 1'b1;
          end
          last = 32 * (index + 1) >= count;
        end
      end
      default: begin
        data[13:0] = request[13:0];
      end
    endcase
  endtask

  logic [255:0] data;
  logic [31:0]  keep;
  logic         last;

  initial begin
    din_tvalid = 1'b0;
    din_tdata = '0;
    din_tkeep = '0;
    din_tid = '0;
    din_tlast = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fetch_valid === 1'b1) begin
      queue.push_back('{request: fetch_req, due: cycle + LATENCY});
    end

    if (din_tvalid && din_tready === 1'b1) begin
      if (din_tlast) begin
        void'(queue.pop_front());
        beat = 0;
      end else begin
        beat = beat + 1;
      end
    end

    if (queue.size() > 0 && queue[0].due <= cycle && !(din_tvalid && din_tlast && din_tready === 1'b1)) begin
      response_beat(queue[0].request, beat, data, keep, last);
      din_tvalid <= 1'b1;
      din_tdata <= data;
      din_tkeep <= keep;
      din_tid <= queue[0].request[45:43];
      din_tlast <= last;
    end else begin
      din_tvalid <= 1'b0;
      din_tlast <= 1'b0;
    end
  end

endmodule
