// Behavioural model of the kit's TIEHIx1_ASAP7_75t_L tie cell for the four-state run

module TIEHIx1_ASAP7_75t_L (
  output H
);

  assign H = 1'b1;

endmodule
