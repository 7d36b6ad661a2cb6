// ============================================================================
// pll_122m88_model.sv : behavioral model of the 122.88 MHz PLL
// ============================================================================

module pll_122m88 (
  input  logic       REF_CLK,
  input  logic       BYP_CLK,
  input  logic       BYPASS,
  input  logic       EN,
  input  logic [3:0] TRIM,
  output logic       LOCK,
  output logic       CLK_OUT
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOCK_CYCLES = 16;

  real        ref_period = 0.0;
  real        last_rise  = -1.0;
  logic       vco        = 1'b0;
  logic       locked     = 1'b0;
  int         lock_count = 0;
  logic [3:0] held_trim  = 4'd0;

  // Reference period measurement
  always @(posedge REF_CLK) begin
    if (last_rise >= 0.0)
      ref_period = $realtime - last_rise;
    last_rise = $realtime;
  end

  // Four output periods per reference period
  // Each burst starts on a reference rising edge and ends an eighth of a period
  // before the next one, so the output stays phase-aligned to REF_CLK.
  always @(posedge REF_CLK) begin
    if (EN === 1'b1 && ref_period > 0.0) begin
      repeat (3) begin
        vco = 1'b1;
        #(ref_period / 8.0);
        vco = 1'b0;
        #(ref_period / 8.0);
      end
      vco = 1'b1;
      #(ref_period / 8.0);
      vco = 1'b0;
    end
  end

  // Lock counter
  // A trim change restarts the count at once, so LOCK drops while CLK_OUT runs.
  always @(TRIM or EN) begin
    if (EN !== 1'b1 || TRIM !== held_trim) begin
      lock_count = 0;
      locked     = 1'b0;
    end
    held_trim = TRIM;
  end

  always @(posedge REF_CLK) begin
    if (EN === 1'b1 && lock_count < LOCK_CYCLES) begin
      lock_count = lock_count + 1;
      if (lock_count == LOCK_CYCLES)
        locked = 1'b1;
    end
  end

  // Outputs
  assign LOCK    = locked & (EN === 1'b1);
  assign CLK_OUT = (BYPASS === 1'b1) ? BYP_CLK : (vco & (EN === 1'b1));
endmodule
