// ============================================================================
// npd_bcast.sv : broadcast registers for the south and north partitions
// ============================================================================

module npd_bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  word_valid,
  input  logic [16:0] word_tag,
  input  logic        word_fold,
  input  logic        word_bank,
  input  logic [3:0]  pshift,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  output logic [1:0]  south_valid,
  output logic [48:0] south_data,
  output logic [1:0]  north_valid,
  output logic [48:0] north_data
);

  logic [31:0] tone;
  logic [48:0] word;

  assign tone = word_bank ? bank1_data : bank0_data;
  assign word = word_fold ? {word_tag, 28'd0, pshift} : {word_tag, tone};

  // Two copies of one register, south at the channel mouth for u_corr0 and
  // u_corr1, north at the cross for u_corr2 and u_corr3. Keep stops synthesis
  // from merging them.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_valid <= 2'd0;
      south_data <= 49'd0;
    end else begin
      south_valid <= word_valid[1:0];
      south_data <= word;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_valid <= 2'd0;
      north_data <= 49'd0;
    end else begin
      north_valid <= word_valid[3:2];
      north_data <= word;
    end
  end

endmodule
