// ============================================================================
// npd_fold.sv : coherent power folded into the non-coherent grid
// ============================================================================

module npd_fold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] coherent,
  input  logic [3:0]  shift,
  input  logic        first,
  input  logic [31:0] noncoherent,
  output logic [31:0] total
);

  // Each component is split as x = 256 * high + low, with high signed and low unsigned
  logic signed [7:0] high_i;
  logic signed [8:0] low_i;
  logic signed [7:0] high_q;
  logic signed [8:0] low_q;

  logic [14:0]        high_square_i;
  logic signed [15:0] cross_i;
  logic [15:0]        low_square_i;
  logic [14:0]        high_square_q;
  logic signed [15:0] cross_q;
  logic [15:0]        low_square_q;

  logic [15:0]        high_sum;
  logic signed [16:0] cross_sum;
  logic [16:0]        low_sum;
  logic [31:0]        energy_sum;
  logic [31:0]        energy;
  logic [31:0]        power;
  logic [32:0]        sum;

  assign high_i = coherent[31:24];
  assign low_i = {1'b0, coherent[23:16]};
  assign high_q = coherent[15:8];
  assign low_q = {1'b0, coherent[7:0]};

  // Partial squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_square_i <= 15'd0;
      cross_i <= 16'sd0;
      low_square_i <= 16'd0;
      high_square_q <= 15'd0;
      cross_q <= 16'sd0;
      low_square_q <= 16'd0;
    end else begin
      high_square_i <= 15'(high_i * high_i);
      cross_i <= 16'(high_i * low_i);
      low_square_i <= 16'(low_i * low_i);
      high_square_q <= 15'(high_q * high_q);
      cross_q <= 16'(high_q * low_q);
      low_square_q <= 16'(low_q * low_q);
    end
  end

  // Pair sums of I and Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sum <= 16'd0;
      cross_sum <= 17'sd0;
      low_sum <= 17'd0;
    end else begin
      high_sum <= {1'b0, high_square_i} + {1'b0, high_square_q};
      cross_sum <= 17'(cross_i) + 17'(cross_q);
      low_sum <= {1'b0, low_square_i} + {1'b0, low_square_q};
    end
  end

  // I squared plus Q squared, at most 2^31
  assign energy_sum = 32'(signed'({2'd0, high_sum, 16'd0}) + (34'(cross_sum) <<< 9) + signed'({17'd0, low_sum}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= 32'd0;
    end else begin
      energy <= energy_sum;
    end
  end

  // Programmed shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= 32'd0;
    end else begin
      power <= energy >> shift;
    end
  end

  // Saturating accumulation
  assign sum = {1'b0, noncoherent} + {1'b0, power};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= 32'd0;
    end else if (first) begin
      total <= power;
    end else begin
      total <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

endmodule
