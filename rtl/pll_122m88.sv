// ============================================================================
// pll_122m88.sv : PLL port stub for synthesis
// ============================================================================

// The attribute keeps the stub a black box in synthesis, so its tied-off
// CLK_OUT cannot remove the main clock domain.
(* blackbox *)
module pll_122m88 (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       REF_CLK,
  input  logic       BYP_CLK,
  input  logic       BYPASS,
  input  logic       EN,
  input  logic [3:0] TRIM,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       LOCK,
  output logic       CLK_OUT
);

  assign LOCK = 1'b0;
  assign CLK_OUT = 1'b0;

endmodule
