// ============================================================================
// npd_derotate.sv : complex derotation of a tone with shift and saturation
// ============================================================================

module npd_derotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [31:0]        load_tone,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  input  logic [1:0]         shift,
  output logic signed [15:0] sample_i,
  output logic signed [15:0] sample_q
);

  logic signed [15:0] tone_i;
  logic signed [15:0] tone_q;

  // Each product is split on the coefficient, a signed upper and an unsigned
  // lower six bits, so that a stage holds one short multiplier
  logic signed [5:0] cosine_high;
  logic signed [6:0] cosine_low;
  logic signed [5:0] sine_high;
  logic signed [6:0] sine_low;

  logic signed [21:0] partial_ic_high;
  logic signed [21:0] partial_ic_low;
  logic signed [21:0] partial_qs_high;
  logic signed [21:0] partial_qs_low;
  logic signed [21:0] partial_qc_high;
  logic signed [21:0] partial_qc_low;
  logic signed [21:0] partial_is_high;
  logic signed [21:0] partial_is_low;

  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;
  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;

  assign cosine_high = cosine[11:6];
  assign cosine_low = {1'b0, cosine[5:0]};
  assign sine_high = sine[11:6];
  assign sine_low = {1'b0, sine[5:0]};

  // Tone held for the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_i <= 16'sd0;
      tone_q <= 16'sd0;
    end else if (load) begin
      tone_i <= load_tone[31:16];
      tone_q <= load_tone[15:0];
    end
  end

  // Partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_ic_high <= 22'sd0;
      partial_ic_low <= 22'sd0;
      partial_qs_high <= 22'sd0;
      partial_qs_low <= 22'sd0;
      partial_qc_high <= 22'sd0;
      partial_qc_low <= 22'sd0;
      partial_is_high <= 22'sd0;
      partial_is_low <= 22'sd0;
    end else begin
      partial_ic_high <= 22'(tone_i * cosine_high);
      partial_ic_low <= 22'(tone_i * cosine_low);
      partial_qs_high <= 22'(tone_q * sine_high);
      partial_qs_low <= 22'(tone_q * sine_low);
      partial_qc_high <= 22'(tone_q * cosine_high);
      partial_qc_low <= 22'(tone_q * cosine_low);
      partial_is_high <= 22'(tone_i * sine_high);
      partial_is_low <= 22'(tone_i * sine_low);
    end
  end

  // Rotated sums, floor shifted by 11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= 17'sd0;
      rotated_q <= 17'sd0;
    end else begin
      rotated_i <= 17'((((28'(partial_ic_high) + 28'(partial_qs_high)) <<< 6) + 28'(partial_ic_low) + 28'(partial_qs_low)) >>> 11);
      rotated_q <= 17'((((28'(partial_qc_high) - 28'(partial_is_high)) <<< 6) + 28'(partial_qc_low) - 28'(partial_is_low)) >>> 11);
    end
  end

  // Programmed shift and saturation
  assign scaled_i = rotated_i >>> shift;
  assign scaled_q = rotated_q >>> shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= 16'sd0;
      sample_q <= 16'sd0;
    end else begin
      sample_i <= (scaled_i[16] != scaled_i[15]) ? {scaled_i[16], {15{!scaled_i[16]}}} : scaled_i[15:0];
      sample_q <= (scaled_q[16] != scaled_q[15]) ? {scaled_q[16], {15{!scaled_q[16]}}} : scaled_q[15:0];
    end
  end

endmodule
