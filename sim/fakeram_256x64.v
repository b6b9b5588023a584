module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  reg        decoder_fault;

  // +sram_fault: reads of 0x10..0x1F return the neighbouring word
  initial begin
    decoder_fault = $test$plusargs("sram_fault");
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (decoder_fault && addr_in[7:4] == 4'h1) begin
        rd_out <= mem[addr_in ^ 8'h01];
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
