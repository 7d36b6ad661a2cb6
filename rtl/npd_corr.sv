// ============================================================================
// npd_corr.sv : correlator partition with lanes, grids and result port
// ============================================================================

module npd_corr #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [48:0] bc_data,
  output logic        res_valid,
  output logic [20:0] res_data,
  input  logic        scan_en,
  // Chains are stitched into the netlist by the flow, so scan_in stays unread here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Broadcast input register
  logic        broadcast_valid;
  logic [48:0] broadcast_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_word <= 49'd0;
    end else begin
      broadcast_valid <= bc_valid;
      broadcast_word <= bc_data;
    end
  end

  // Half of the set: starts 0 to 5 or 6 to 11
  logic half;

  assign half = 1'((broadcast_word[37:32] / 6'd6) % 6'd2);

  // Lanes
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][83:0] result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic word_valid;
    logic word_bank;

    if (LANES == 1) begin : g_shared
      assign word_valid = broadcast_valid;
      assign word_bank = half;
    end else begin : g_split
      assign word_valid = broadcast_valid && (half == 1'(lane));
      assign word_bank = 1'b0;
    end

    npd_lane #(
      .BANKS (2 / LANES)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .word_valid   (word_valid),
      .word_bank    (word_bank),
      .word         (broadcast_word),
      .result_valid (result_valid[lane]),
      .result       (result[lane])
    );
  end

  // Result port
  npd_res_arb #(
    .LANES (LANES)
  ) u_res_arb (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result       (result),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  assign scan_out = 4'd0;

endmodule
