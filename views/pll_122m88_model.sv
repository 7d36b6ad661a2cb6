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

  // LOCK dips, in REF_CLK periods from the relock that follows a TRIM change
  localparam int DIP_FIRST   = 160;
  localparam int DIP_SPACING = 256;

  real        ref_period = 0.0;
  real        last_rise  = -1.0;
  logic       vco        = 1'b0;
  logic       locked     = 1'b0;
  int         lock_count = 0;
  logic [3:0] held_trim  = 4'd0;
  logic       retrimmed  = 1'b0;
  logic       relocked   = 1'b0;
  logic       dip        = 1'b0;
  int         dips       = 0;
  real        dip_origin = 0.0;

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
    if (EN === 1'b1 && TRIM !== held_trim && locked === 1'b1)
      retrimmed = 1'b1;
    if (EN !== 1'b1 || TRIM !== held_trim) begin
      lock_count = 0;
      locked     = 1'b0;
    end
    held_trim = TRIM;
  end

  always @(posedge REF_CLK) begin
    if (EN === 1'b1 && lock_count < LOCK_CYCLES) begin
      lock_count = lock_count + 1;
      if (lock_count == LOCK_CYCLES) begin
        locked = 1'b1;
        if (retrimmed)
          relocked = 1'b1;
      end
    end
  end

  // Test dips of LOCK
  // With +lock_dips=N the first relock after a TRIM change starts N dips,
  // each DIP_SPACING REF_CLK periods after the one before. Dip k lies
  // (37k mod 64 + 0.5) / 64 of a period after its REF_CLK edge, so it never
  // starts on a CLK_OUT edge, and lasts 1 + k mod 3 CLK_OUT periods while
  // CLK_OUT runs on. The testbench computes the same schedule.
  initial begin
    if ($value$plusargs("lock_dips=%d", dips)) begin
      @(posedge relocked);
      dip_origin = $realtime;
      for (int k = 0; k < dips; k++) begin
        #(dip_origin + ref_period * (DIP_FIRST + DIP_SPACING * k + ((37 * k) % 64 + 0.5) / 64.0) - $realtime);
        dip = 1'b1;
        #(ref_period * (1 + k % 3) / 4.0);
        dip = 1'b0;
      end
    end
  end

  // Outputs
  assign LOCK    = locked & (EN === 1'b1) & ~dip;
  assign CLK_OUT = (BYPASS === 1'b1) ? BYP_CLK : (vco & (EN === 1'b1));
endmodule
