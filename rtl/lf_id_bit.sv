// One metal-programmable IDCODE bit
//
// Both tie cells are kept and placed side by side, and the bit's net is
// joined to the one that gives VALUE. Moving that connection to the other
// cell changes the bit in the routing layers alone.
module lf_id_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
