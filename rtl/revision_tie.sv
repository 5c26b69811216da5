// Revision bit
module revision_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Draw both ties, so that a metal change can move the bit to the other one
  sg13g2_tiehi u_high (
    .L_HI(high)
  );

  sg13g2_tielo u_low (
    .L_LO(low)
  );

  assign value = VALUE ? high : low;

endmodule
