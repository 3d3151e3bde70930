// ============================================================================
// sru_metal_bit.sv
// One metal revision bit from a tie cell pair
// ============================================================================

module sru_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties are kept, the unread one with its output open beside the read
  // one, so that a change of the metal and via layers alone flips the bit.
  (* keep *)
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
