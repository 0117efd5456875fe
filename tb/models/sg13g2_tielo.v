// Behavioural stand-in for the tie-low cell in simulation
module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule
