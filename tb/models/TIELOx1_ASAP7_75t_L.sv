// Behavioural model of the kit's TIELOx1_ASAP7_75t_L tie cell for the four-state run

module TIELOx1_ASAP7_75t_L (
  output L
);

  assign L = 1'b0;

endmodule
