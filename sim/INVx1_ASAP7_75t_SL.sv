// Behavioural model of the kit's inverter used in the clock muxes.
module INVx1_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
