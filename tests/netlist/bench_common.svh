// ports, design, clocks and the power manager, for inclusion at the top of
// a bench module that sets CLK_HALF_NS and PCLK_HALF_NS

localparam int SCAN_CHAINS = grep_engine_pkg::LANES + 3;

logic                   clk = 1'b0;
logic                   rst_n = 1'b0;
logic [255:0]           din_tdata;
logic [31:0]            din_tkeep;
logic [2:0]             din_tid;
logic                   din_tlast;
logic                   din_tvalid;
logic                   din_tready;
logic [47:0]            fetch_req;
logic                   fetch_valid;
logic                   fetch_ready;
logic [63:0]            hit_tdata;
logic                   hit_tlast;
logic                   hit_tvalid;
logic                   hit_tready = 1'b1;
logic                   pclk = 1'b0;
logic                   presetn = 1'b0;
logic [11:0]            paddr = '0;
logic                   psel = 1'b0;
logic                   penable = 1'b0;
logic                   pwrite = 1'b0;
logic [31:0]            pwdata = '0;
logic [31:0]            prdata;
logic                   pready;
logic                   pslverr;
logic                   rail_req;
logic                   rail_ack = 1'b0;
logic                   scan_en = 1'b0;
logic                   test_mode = 1'b0;
logic [SCAN_CHAINS-1:0] scan_in = '0;
logic [SCAN_CHAINS-1:0] scan_out;
logic [271:0]           pt_in = '0;
logic [271:0]           pt_out;

grep_engine dut (.*);

// memory behind the fetch port, answering from a case folder
case_memory u_memory (
  .clk         (clk),
  .fetch_req   (fetch_req),
  .fetch_valid (fetch_valid),
  .fetch_ready (fetch_ready),
  .din_tdata   (din_tdata),
  .din_tkeep   (din_tkeep),
  .din_tid     (din_tid),
  .din_tlast   (din_tlast),
  .din_tvalid  (din_tvalid),
  .din_tready  (din_tready)
);

always #(CLK_HALF_NS) clk = ~clk;
always #(PCLK_HALF_NS) pclk = ~pclk;

// power manager: the rail follows the request 20 clk cycles later
logic [19:0] rail_delay = '0;
always @(posedge clk) begin
  rail_delay <= {rail_delay[18:0], rail_req === 1'b1};
  rail_ack <= rail_delay[19];
end

`include "apb_tasks.svh"

// both resets for their minimum length, clocks running
task automatic reset_both(input realtime length_ns);
  rst_n = 1'b0;
  presetn = 1'b0;
  #(length_ns);
  rst_n = 1'b1;
  presetn = 1'b1;
endtask
