// ============================================================================
// sg13g2_slgcp_1.sv : clock gate cell model for the project's own runs
// ============================================================================

// The kit's model takes its inputs through timing-check delayed nets, which
// simulators without specify support leave undriven, so the bench runs of
// tb/run.sh use this model of the same cell instead.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
