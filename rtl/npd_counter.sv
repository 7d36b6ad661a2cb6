// ============================================================================
// npd_counter.sv : 16-bit saturating event counter
// ============================================================================

module npd_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [15:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (increment && !(&count)) begin
      count <= count + 16'd1;
    end
  end

endmodule
