// Metal-programmable bit

module hawfinch_metal_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Keep both constants beside each other, so that a change of metal and via layers alone can move the output
  // from one to the other
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
