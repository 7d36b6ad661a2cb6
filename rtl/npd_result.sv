// ============================================================================
// npd_result.sv : result deserializer and serial threshold test
// ============================================================================

module npd_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [20:0] res_data,
  input  logic [15:0] threshold,
  input  logic [17:0] threshold3,
  input  logic        grant,
  output logic        detected,
  output logic [39:0] fields
);

  localparam logic [4:0] LAST_STEP = 5'd19;
  localparam logic [4:0] PEAK_STEPS = 5'd16;

  logic        beat_valid;
  logic [20:0] beat;
  logic [1:0]  beat_count;
  logic [83:0] assembly;
  logic        complete;
  logic        take;
  logic        busy;
  logic        finished;
  logic [4:0]  step;
  logic [5:0]  start;
  logic [6:0]  hypothesis;
  logic [31:0] peak;
  logic [39:0] noise;
  logic [19:0] balance;
  logic        peak_step;
  logic [1:0]  noise_digit;
  logic [1:0]  peak_digit;
  logic [17:0] multiple;
  logic [11:0] penalty;
  logic signed [19:0] sum;
  logic        nonzero;
  logic        pass;
  logic        done;

  // Boundary register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat <= 21'd0;
    end else begin
      beat_valid <= res_valid;
      beat <= res_data;
    end
  end

  // Four beats, bits 83:63 first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      assembly <= 84'd0;
    end else if (beat_valid) begin
      beat_count <= beat_count + 2'd1;
      case (beat_count)
        2'd0    : assembly[83:63] <= beat;
        2'd1    : assembly[62:42] <= beat;
        2'd2    : assembly[41:21] <= beat;
        default : assembly[20:0] <= beat;
      endcase
    end
  end

  // A complete result waits here while the test of the previous one runs
  assign take = complete & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= (beat_valid & (beat_count == 2'd3)) | (complete & ~take);
    end
  end

  // Serial test of 1280 * peak >= threshold * noise
  // The balance is threshold * noise - 1280 * peak - 1, taken two bits of
  // noise and peak per step from the least significant end and divided by 4
  // after each step. Only its sign is kept, and it is negative exactly when
  // the rule holds. The peak rotates for 16 steps and so ends as it began.
  assign peak_step = (step < PEAK_STEPS);
  assign noise_digit = noise[1:0];
  assign peak_digit = peak_step ? peak[1:0] : 2'd0;

  always_comb begin
    case (noise_digit)
      2'd0    : multiple = 18'd0;
      2'd1    : multiple = {2'd0, threshold};
      2'd2    : multiple = {1'b0, threshold, 1'b0};
      default : multiple = threshold3;
    endcase
  end

  always_comb begin
    case (peak_digit)
      2'd0    : penalty = 12'd0;
      2'd1    : penalty = 12'd1280;
      2'd2    : penalty = 12'd2560;
      default : penalty = 12'd3840;
    endcase
  end

  assign sum = balance + {2'd0, multiple} - {8'd0, penalty};
  assign nonzero = (peak != 32'd0);
  assign pass = balance[19] & nonzero;
  assign done = finished & (grant | ~pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finished <= 1'b0;
      step <= 5'd0;
      balance <= 20'd0;
      start <= 6'd0;
      hypothesis <= 7'd0;
      peak <= 32'd0;
      noise <= 40'd0;
    end else if (take) begin
      busy <= 1'b1;
      finished <= 1'b0;
      step <= 5'd0;
      balance <= {20{1'b1}};
      start <= assembly[83:78];
      hypothesis <= assembly[77:71];
      peak <= assembly[70:39];
      noise <= {1'b0, assembly[38:0]};
    end else if (busy && !finished) begin
      step <= step + 5'd1;
      finished <= (step == LAST_STEP);
      balance <= sum >>> 2;
      noise <= {2'd0, noise[39:2]};
      if (peak_step) begin
        peak <= {peak[1:0], peak[31:2]};
      end
    end else if (done) begin
      busy <= 1'b0;
      finished <= 1'b0;
    end
  end

  assign detected = finished & pass;
  assign fields = {start, hypothesis, peak[31:5]};

endmodule
