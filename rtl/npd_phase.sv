// ============================================================================
// npd_phase.sv : hypothesis phase generator with cosine and sine
// ============================================================================

module npd_phase (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [3:0]         load_index,
  input  logic [1:0]         load_group,
  input  logic               advance,
  output logic               final_step,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // Phase terms count in steps of 64 (delay) and 32 (Doppler) out of 1024
  logic [3:0] index;
  logic [1:0] group;
  logic [3:0] delay_count;
  logic [2:0] doppler_count;
  logic [3:0] delay_phase;
  logic [4:0] doppler_phase;

  logic [3:0] next_delay_count;
  logic [2:0] next_doppler_count;
  logic [3:0] next_delay_phase;
  logic [4:0] next_doppler_phase;
  logic [4:0] doppler_origin;
  logic [4:0] load_origin;

  logic [9:0]         step_phase;
  logic [9:0]         load_phase;
  logic signed [11:0] step_cosine;
  logic signed [11:0] step_sine;
  logic signed [11:0] load_cosine;
  logic signed [11:0] load_sine;

  // Doppler index 0 is v = -2
  assign doppler_origin = 5'd0 - {2'd0, group, 1'b0};
  assign load_origin = 5'd0 - {2'd0, load_group, 1'b0};

  assign final_step = (delay_count == 4'd15) && (doppler_count == 3'd4);

  // Next hypothesis of the running word
  always_comb begin
    next_delay_count = delay_count;
    next_doppler_count = doppler_count;
    next_delay_phase = delay_phase;
    next_doppler_phase = doppler_phase;
    if (advance) begin
      if (doppler_count == 3'd4) begin
        next_delay_count = delay_count + 4'd1;
        next_doppler_count = 3'd0;
        next_delay_phase = delay_phase + index;
        next_doppler_phase = doppler_origin;
      end else begin
        next_doppler_count = doppler_count + 3'd1;
        next_doppler_phase = doppler_phase + {3'd0, group};
      end
    end
  end

  // Tables for the running word and for hypothesis 0 of a new word, so that
  // the late load only selects between them
  assign step_phase = {next_delay_phase, 6'd0} + {next_doppler_phase, 5'd0};
  assign load_phase = {load_origin, 5'd0};

  npd_sincos u_step_sincos (
    .phase  (step_phase),
    .cosine (step_cosine),
    .sine   (step_sine)
  );

  npd_sincos u_load_sincos (
    .phase  (load_phase),
    .cosine (load_cosine),
    .sine   (load_sine)
  );

  // Word and hypothesis state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 4'd0;
      group <= 2'd0;
    end else if (load) begin
      index <= load_index;
      group <= load_group;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_count <= 4'd0;
      doppler_count <= 3'd0;
      delay_phase <= 4'd0;
      doppler_phase <= 5'd0;
      cosine <= 12'sd0;
      sine <= 12'sd0;
    end else if (load) begin
      delay_count <= 4'd0;
      doppler_count <= 3'd0;
      delay_phase <= 4'd0;
      doppler_phase <= load_origin;
      cosine <= load_cosine;
      sine <= load_sine;
    end else begin
      delay_count <= next_delay_count;
      doppler_count <= next_doppler_count;
      delay_phase <= next_delay_phase;
      doppler_phase <= next_doppler_phase;
      cosine <= step_cosine;
      sine <= step_sine;
    end
  end

endmodule
