// One bit of the layout revision, from a pair of tie cells

module mctf_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both cells are kept and placed beside the bit's load, so that a later
  // metal-only change can move the bit to the other cell.
  (* keep *)
  TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_L u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
