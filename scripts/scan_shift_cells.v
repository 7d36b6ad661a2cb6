// ============================================================================
// scan_shift_cells.v : clock gate cells that read_liberty leaves out
// ============================================================================

// Yosys builds every other cell of the kit from its Liberty function, but a
// clock-gating cell is given only as a state table, so these two follow the
// kit's own models: a latch open while CLK is low, and GCLK = CLK and latch.

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input  CLK;
  input  GATE;

  reg enable;

  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
