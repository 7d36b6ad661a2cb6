// ============================================================================
// npd_pll_ctl.sv : PLL enable and trim registers
// ============================================================================

module npd_pll_ctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic       main_reset,
  input  logic       enable_data,
  input  logic [3:0] trim_data,
  output logic       enable,
  output logic [3:0] trim
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      trim <= 4'd8;
    end else if (write) begin
      // A disable takes effect only while STATUS.MAIN_RESET reads 1, which
      // the host brings about by a soft reset before it stops the PLL.
      enable <= enable_data | (enable & ~main_reset);
      trim <= trim_data;
    end
  end

endmodule
