module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module AND2x2_ASAP7_75t_L (
  Y,
  A,
  B
);

  output Y;
  input  A;
  input  B;

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_L (
  Y,
  A,
  B
);

  output Y;
  input  A;
  input  B;

  assign Y = A | B;

endmodule

module INVx2_ASAP7_75t_L (
  Y,
  A
);

  output Y;
  input  A;

  assign Y = ~A;

endmodule

module TIEHIx1_ASAP7_75t_L (
  H
);

  output H;

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
  L
);

  output L;

  assign L = 1'b0;

endmodule
