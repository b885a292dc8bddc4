// simulation model of the IHP SG13G2 kit cell sg13g2_slgcp_1, used only when the
// latency check builds the testbench. The sign-off build takes the cell from the kit.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  // transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;
endmodule
