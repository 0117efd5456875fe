// Behavioural stand-in for the gating cell in simulation: a latch open while
// CLK is low, followed by an AND with CLK.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  // The latch is the cell's function, so the linter's latch warning is waived here.
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
