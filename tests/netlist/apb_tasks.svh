// apb master on pclk, for inclusion inside a bench module that declares
// pclk, paddr, psel, penable, pwrite, pwdata, prdata, pready and pslverr

task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
  int waits;
  @(posedge pclk);
  paddr <= address;
  pwrite <= write;
  pwdata <= data;
  psel <= 1'b1;
  penable <= 1'b0;
  @(posedge pclk);
  penable <= 1'b1;
  waits = 0;
  do begin
    @(posedge pclk);
    waits++;
    if (waits > 200) begin
      $error("CHECK FAIL: apb access to 0x%03h got no pready in 200 cycles", address);
      $finish;
    end
  end while (pready !== 1'b1);
  read_data = prdata;
  error = pslverr;
  psel <= 1'b0;
  penable <= 1'b0;
  pwrite <= 1'b0;
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] unused;
  logic error;
  apb_access(address, 1'b1, data, unused, error);
  if (error !== 1'b0) begin
    $error("CHECK FAIL: apb write of 0x%08h to 0x%03h ended with pslverr %b", data, address, error);
  end
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
  logic error;
  apb_access(address, 1'b0, 32'h0, data, error);
  if (error !== 1'b0) begin
    $error("CHECK FAIL: apb read of 0x%03h ended with pslverr %b", address, error);
  end
endtask
