// ============================================================================
// npd_peak.sv : peak and noise sum per start subcarrier
// ============================================================================

module npd_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [31:0] value,
  input  logic [5:0]  lane_start,
  output logic        busy,
  output logic        result_valid,
  output logic [83:0] result
);

  logic [6:0]  hypothesis;
  logic [2:0]  start_offset;
  logic        running;
  logic        closing;
  logic        finished;
  logic [5:0]  start;
  logic [31:0] peak;
  logic [6:0]  peak_hypothesis;
  logic [38:0] noise;

  logic        better;
  logic [38:0] noise_base;

  // Strictly larger, so the lowest hypothesis wins a tie
  assign better = value > peak;

  // Noise restarts at the first hypothesis of a start
  assign noise_base = running ? noise : 39'd0;

  // Hypothesis and start counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis <= 7'd0;
      start_offset <= 3'd0;
      running <= 1'b0;
      closing <= 1'b0;
    end else if (valid) begin
      hypothesis <= closing ? 7'd0 : hypothesis + 7'd1;
      running <= !closing;
      closing <= (hypothesis == 7'd78);
      if (closing) begin
        start_offset <= (start_offset == 3'd5) ? 3'd0 : start_offset + 3'd1;
      end
    end
  end

  // Running peak and noise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 6'd0;
      peak <= 32'd0;
      peak_hypothesis <= 7'd0;
      noise <= 39'd0;
    end else if (valid) begin
      if (!running) begin
        start <= lane_start + {3'd0, start_offset};
      end
      if (!running || better) begin
        peak <= value;
        peak_hypothesis <= hypothesis;
      end
      noise <= noise_base + {7'd0, value};
    end
  end

  // Result of a finished start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      result_valid <= 1'b0;
      result <= 84'd0;
    end else begin
      finished <= valid && closing;
      result_valid <= finished;
      if (finished) begin
        result <= {start, peak_hypothesis, peak, noise};
      end
    end
  end

  assign busy = finished | result_valid;

endmodule
