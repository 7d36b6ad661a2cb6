// ============================================================================
// npd_sincos.sv : cosine and sine of a 10-bit phase
// ============================================================================

module npd_sincos (
  input  logic [9:0]         phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic [9:0]  cosine_phase;
  logic [8:0]  sine_index;
  logic [8:0]  cosine_index;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;

  assign cosine_phase = phase + 10'd256;

  // Quarter-wave folding
  assign sine_index = phase[8] ? 9'd256 - {1'b0, phase[7:0]} : {1'b0, phase[7:0]};
  assign cosine_index = cosine_phase[8] ? 9'd256 - {1'b0, cosine_phase[7:0]} : {1'b0, cosine_phase[7:0]};

  npd_sine_rom u_sine_rom (
    .index     (sine_index),
    .magnitude (sine_magnitude)
  );

  npd_sine_rom u_cosine_rom (
    .index     (cosine_index),
    .magnitude (cosine_magnitude)
  );

  assign sine = phase[9] ? 12'd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine = cosine_phase[9] ? 12'd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

endmodule
