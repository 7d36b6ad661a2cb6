// ============================================================================
// npd_rst_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module npd_rst_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic held_n;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      held_n <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      held_n <= 1'b1;
      rst_n <= held_n;
    end
  end

endmodule
