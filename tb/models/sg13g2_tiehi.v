// Behavioural stand-in for the tie-high cell in simulation
module sg13g2_tiehi (
  output wire L_HI
);

  assign L_HI = 1'b1;

endmodule
