// ============================================================================
// npd_collect.sv : partition results, threshold and report build
// ============================================================================

module npd_collect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  res_valid,
  input  logic [20:0] res_data0,
  input  logic [20:0] res_data1,
  input  logic [20:0] res_data2,
  input  logic [20:0] res_data3,
  input  logic        window_end,
  input  logic [7:0]  window_number,
  input  logic [15:0] threshold,
  output logic        report_valid,
  output logic [47:0] report
);

  logic [7:0]  sequence_number;
  logic [15:0] window_threshold;
  logic [17:0] window_threshold3;
  logic [3:0]  detected;
  logic [3:0]  grant;
  logic [39:0] fields0;
  logic [39:0] fields1;
  logic [39:0] fields2;
  logic [39:0] fields3;
  logic [39:0] chosen;

  // The window's number and threshold are held from its last fold, since the
  // next window may take a new configuration before the last results arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 8'd0;
      window_threshold <= 16'd0;
      window_threshold3 <= 18'd0;
    end else if (window_end) begin
      sequence_number <= window_number;
      window_threshold <= threshold;
      window_threshold3 <= {2'd0, threshold} + {1'b0, threshold, 1'b0};
    end
  end

  // One deserializer and test per partition
  npd_result u_result0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid[0]),
    .res_data   (res_data0),
    .threshold  (window_threshold),
    .threshold3 (window_threshold3),
    .grant      (grant[0]),
    .detected   (detected[0]),
    .fields     (fields0)
  );

  npd_result u_result1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid[1]),
    .res_data   (res_data1),
    .threshold  (window_threshold),
    .threshold3 (window_threshold3),
    .grant      (grant[1]),
    .detected   (detected[1]),
    .fields     (fields1)
  );

  npd_result u_result2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid[2]),
    .res_data   (res_data2),
    .threshold  (window_threshold),
    .threshold3 (window_threshold3),
    .grant      (grant[2]),
    .detected   (detected[2]),
    .fields     (fields2)
  );

  npd_result u_result3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid[3]),
    .res_data   (res_data3),
    .threshold  (window_threshold),
    .threshold3 (window_threshold3),
    .grant      (grant[3]),
    .detected   (detected[3]),
    .fields     (fields3)
  );

  // One detection per cycle, lowest partition first
  assign grant[0] = detected[0];
  assign grant[1] = detected[1] & ~detected[0];
  assign grant[2] = detected[2] & ~(|detected[1:0]);
  assign grant[3] = detected[3] & ~(|detected[2:0]);

  always_comb begin
    case (grant)
      4'b0001 : chosen = fields0;
      4'b0010 : chosen = fields1;
      4'b0100 : chosen = fields2;
      default : chosen = fields3;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report <= 48'd0;
    end else begin
      report_valid <= |detected;
      report <= {sequence_number, chosen};
    end
  end

endmodule
