// A stand-in for the design whose APB handshake comes from a flop without
// reset. The X check must fail on it.
module grep_engine (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [255:0] din_tdata,
  input  wire [31:0]  din_tkeep,
  input  wire [2:0]   din_tid,
  input  wire         din_tlast,
  input  wire         din_tvalid,
  output wire         din_tready,
  output wire [47:0]  fetch_req,
  output wire         fetch_valid,
  input  wire         fetch_ready,
  output wire [63:0]  hit_tdata,
  output wire         hit_tlast,
  output wire         hit_tvalid,
  input  wire         hit_tready,
  input  wire         pclk,
  input  wire         presetn,
  input  wire [11:0]  paddr,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [31:0]  pwdata,
  output reg  [31:0]  prdata,
  output reg          pready,
  output wire         pslverr,
  output wire         rail_req,
  input  wire         rail_ack,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [6:0]   scan_in,
  output wire [6:0]   scan_out,
  input  wire [271:0] pt_in,
  output wire [271:0] pt_out
);

  assign din_tready = rst_n;
  assign fetch_req = 48'h0;
  assign fetch_valid = 1'b0;
  assign hit_tdata = 64'h0;
  assign hit_tlast = 1'b0;
  assign hit_tvalid = 1'b0;
  assign pslverr = 1'b0;
  assign rail_req = 1'b0;
  assign scan_out = 7'h0;
  assign pt_out = pt_in;

  // pready toggles from an unknown start and never settles
  always @(posedge pclk) begin
    pready <= ~pready;
    prdata <= 32'h4D47_5245;
  end

endmodule
