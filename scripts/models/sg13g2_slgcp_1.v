// ----------------------------------------------------------------
// sg13g2_slgcp_1.v  Clock gate cell model for netlist simulation
// ----------------------------------------------------------------

// The enable latch is transparent while CLK is low and holds from the
// rising edge, so a register on GCLK sees the enable of the cycle before.

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
