module metal_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic y
);

  logic high;
  logic low;

  // Both ties are drawn and only one is connected, so that a metal-only
  // change can move the output to the other one.
  TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_L u_low (
    .L (low)
  );

  assign y = VALUE ? high : low;

endmodule
