// ============================================================================
// npd_lane.sv : correlator lane with derotation, grids and peak picker
// ============================================================================

module npd_lane #(
  parameter int BANKS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic        word_bank,
  input  logic [48:0] word,
  output logic        result_valid,
  output logic [83:0] result
);

  // Broadcast word fields
  logic [1:0]  word_shift;
  logic        word_fold;
  logic        word_last;
  logic        word_first;
  logic [1:0]  word_group;
  logic [3:0]  word_index;
  logic [5:0]  word_start;
  logic [31:0] word_data;
  logic [2:0]  word_offset;
  logic [8:0]  word_address;

  assign word_shift = word[48:47];
  assign word_fold = word[46];
  assign word_last = word[45];
  assign word_first = word[44];
  assign word_group = word[43:42];
  assign word_index = word[41:38];
  assign word_start = word[37:32];
  assign word_data = word[31:0];
  assign word_offset = 3'(word_start % 6'd6);
  assign word_address = word_fold ? 9'd0 : 9'd80 * 9'(word_offset);

  // Clock gate
  logic lane_clock;
  logic busy;
  logic peak_busy;

  npd_clkgate u_clkgate (
    .clk     (clk),
    .en      (busy | word_valid),
    .test_en (scan_en),
    .gclk    (lane_clock)
  );

  // ==========================================================================
  // Step control and stage flags
  // ==========================================================================

  logic       step_valid;
  logic       step_fold;
  logic       step_first;
  logic       step_last;
  logic       step_bank;
  logic [8:0] step_address;
  logic [1:0] step_shift;
  logic       step_final;
  logic       tone_final;

  logic       product_valid;
  logic       product_fold;
  logic       product_first;
  logic       product_last;
  logic       product_bank;
  logic [8:0] product_address;
  logic [1:0] product_shift;

  logic       rotate_valid;
  logic       rotate_fold;
  logic       rotate_first;
  logic       rotate_last;
  logic       rotate_bank;
  logic [8:0] rotate_address;
  logic [1:0] rotate_shift;

  logic       sample_valid;
  logic       sample_fold;
  logic       sample_first;
  logic       sample_last;
  logic       sample_bank;
  logic [8:0] sample_address;

  logic       square_valid;
  logic       square_first;
  logic       square_last;
  logic       square_bank;
  logic [8:0] square_address;

  logic       pair_valid;
  logic       pair_first;
  logic       pair_last;
  logic       pair_bank;
  logic [8:0] pair_address;

  logic       energy_valid;
  logic       energy_first;
  logic       energy_last;
  logic       energy_bank;
  logic [8:0] energy_address;

  logic       power_valid;
  logic       power_first;
  logic       power_last;
  logic       power_bank;
  logic [8:0] power_address;

  logic       total_valid;
  logic       total_last;
  logic       total_bank;
  logic [8:0] total_address;

  logic [3:0] power_shift;
  logic [5:0] lane_start;

  // 80 hypothesis steps for a tone word, 480 fold steps for a fold word
  assign step_final = step_fold ? (step_address == 9'd479) : tone_final;

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_fold <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_bank <= 1'b0;
      step_address <= 9'd0;
      step_shift <= 2'd0;
    end else if (word_valid) begin
      step_valid <= 1'b1;
      step_fold <= word_fold;
      step_first <= word_first;
      step_last <= word_last;
      step_bank <= word_bank;
      step_address <= word_address;
      step_shift <= word_shift;
    end else if (step_valid) begin
      step_valid <= !step_final;
      step_address <= step_address + 9'd1;
    end
  end

  // Fold settings are held until the next fold word, which comes 480 steps later at the earliest
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      power_shift <= 4'd0;
      lane_start <= 6'd0;
    end else if (word_valid && word_fold) begin
      power_shift <= word_data[3:0];
      lane_start <= word_start;
    end
  end

  // Stages shared by tone and fold steps
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_fold <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_bank <= 1'b0;
      product_address <= 9'd0;
      product_shift <= 2'd0;
      rotate_valid <= 1'b0;
      rotate_fold <= 1'b0;
      rotate_first <= 1'b0;
      rotate_last <= 1'b0;
      rotate_bank <= 1'b0;
      rotate_address <= 9'd0;
      rotate_shift <= 2'd0;
      sample_valid <= 1'b0;
      sample_fold <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      sample_bank <= 1'b0;
      sample_address <= 9'd0;
    end else begin
      product_valid <= step_valid;
      product_fold <= step_fold;
      product_first <= step_first;
      product_last <= step_last;
      product_bank <= step_bank;
      product_address <= step_address;
      product_shift <= step_shift;
      rotate_valid <= product_valid;
      rotate_fold <= product_fold;
      rotate_first <= product_first;
      rotate_last <= product_last;
      rotate_bank <= product_bank;
      rotate_address <= product_address;
      rotate_shift <= product_shift;
      sample_valid <= rotate_valid;
      sample_fold <= rotate_fold;
      sample_first <= rotate_first;
      sample_last <= rotate_last;
      sample_bank <= rotate_bank;
      sample_address <= rotate_address;
    end
  end

  // Fold steps only
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      square_bank <= 1'b0;
      square_address <= 9'd0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_bank <= 1'b0;
      pair_address <= 9'd0;
      energy_valid <= 1'b0;
      energy_first <= 1'b0;
      energy_last <= 1'b0;
      energy_bank <= 1'b0;
      energy_address <= 9'd0;
      power_valid <= 1'b0;
      power_first <= 1'b0;
      power_last <= 1'b0;
      power_bank <= 1'b0;
      power_address <= 9'd0;
      total_valid <= 1'b0;
      total_last <= 1'b0;
      total_bank <= 1'b0;
      total_address <= 9'd0;
    end else begin
      square_valid <= sample_valid && sample_fold;
      square_first <= sample_first;
      square_last <= sample_last;
      square_bank <= sample_bank;
      square_address <= sample_address;
      pair_valid <= square_valid;
      pair_first <= square_first;
      pair_last <= square_last;
      pair_bank <= square_bank;
      pair_address <= square_address;
      energy_valid <= pair_valid;
      energy_first <= pair_first;
      energy_last <= pair_last;
      energy_bank <= pair_bank;
      energy_address <= pair_address;
      power_valid <= energy_valid;
      power_first <= energy_first;
      power_last <= energy_last;
      power_bank <= energy_bank;
      power_address <= energy_address;
      total_valid <= power_valid;
      total_last <= power_last;
      total_bank <= power_bank;
      total_address <= power_address;
    end
  end

  // The last set flag must see one more edge to clear, so it keeps the clock running
  assign busy = step_valid | product_valid | rotate_valid | sample_valid | square_valid
              | pair_valid | energy_valid | power_valid | total_valid | peak_busy;

  // ==========================================================================
  // Phase and derotation
  // ==========================================================================

  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  npd_phase u_phase (
    .clk        (lane_clock),
    .rst_n      (rst_n),
    .load       (word_valid && !word_fold),
    .load_index (word_index),
    .load_group (word_group),
    .advance    (step_valid && !step_fold && !step_final),
    .final_step (tone_final),
    .cosine     (cosine),
    .sine       (sine)
  );

  npd_derotate u_derotate (
    .clk       (lane_clock),
    .rst_n     (rst_n),
    .load      (word_valid && !word_fold),
    .load_tone (word_data),
    .cosine    (cosine),
    .sine      (sine),
    .shift     (rotate_shift),
    .sample_i  (sample_i),
    .sample_q  (sample_q)
  );

  // ==========================================================================
  // Grids
  // ==========================================================================

  logic                   coherent_read;
  logic                   coherent_write;
  logic                   noncoherent_read;
  logic [BANKS-1:0][31:0] coherent_pins;
  logic [BANKS-1:0][31:0] coherent_data;
  logic [BANKS-1:0][31:0] noncoherent_pins;
  logic [BANKS-1:0][31:0] noncoherent_data;
  logic [31:0]            coherent_word;
  logic [31:0]            noncoherent_word;
  logic [31:0]            coherent_sum;
  logic [31:0]            total;

  // Group 0 and the first fold write without reading
  assign coherent_read = product_valid && (product_fold || !product_first);
  assign coherent_write = sample_valid && !sample_fold;
  assign noncoherent_read = pair_valid && !pair_first;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    npd_sram_2p u_coherent (
      .clk           (lane_clock),
      .write_enable  (coherent_write && (sample_bank == 1'(bank))),
      .write_address (sample_address),
      .write_data    (coherent_sum),
      .read_enable   (coherent_read && (product_bank == 1'(bank))),
      .read_address  (product_address),
      .read_data     (coherent_pins[bank])
    );

    npd_sram_2p u_noncoherent (
      .clk           (lane_clock),
      .write_enable  (total_valid && (total_bank == 1'(bank))),
      .write_address (total_address),
      .write_data    (total),
      .read_enable   (noncoherent_read && (pair_bank == 1'(bank))),
      .read_address  (pair_address),
      .read_data     (noncoherent_pins[bank])
    );

    // Read data goes straight into a register, because clock to output takes most of the cycle
    always_ff @(posedge lane_clock or negedge rst_n) begin
      if (!rst_n) begin
        coherent_data[bank] <= 32'd0;
        noncoherent_data[bank] <= 32'd0;
      end else begin
        coherent_data[bank] <= coherent_pins[bank];
        noncoherent_data[bank] <= noncoherent_pins[bank];
      end
    end
  end

  // Bank select
  always_comb begin
    coherent_word = 32'd0;
    noncoherent_word = 32'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (sample_bank == 1'(bank)) begin
        coherent_word = coherent_word | coherent_data[bank];
      end
      if (power_bank == 1'(bank)) begin
        noncoherent_word = noncoherent_word | noncoherent_data[bank];
      end
    end
  end

  // Coherent accumulation
  logic signed [16:0] accumulated_i;
  logic signed [16:0] accumulated_q;
  logic [15:0]        saturated_i;
  logic [15:0]        saturated_q;

  assign accumulated_i = 17'(signed'(coherent_word[31:16])) + 17'(sample_i);
  assign accumulated_q = 17'(signed'(coherent_word[15:0])) + 17'(sample_q);
  assign saturated_i = (accumulated_i[16] != accumulated_i[15]) ? {accumulated_i[16], {15{!accumulated_i[16]}}} : accumulated_i[15:0];
  assign saturated_q = (accumulated_q[16] != accumulated_q[15]) ? {accumulated_q[16], {15{!accumulated_q[16]}}} : accumulated_q[15:0];
  assign coherent_sum = sample_first ? {sample_i, sample_q} : {saturated_i, saturated_q};

  // ==========================================================================
  // Fold and peak
  // ==========================================================================

  npd_fold u_fold (
    .clk         (lane_clock),
    .rst_n       (rst_n),
    .coherent    (coherent_word),
    .shift       (power_shift),
    .first       (power_first),
    .noncoherent (noncoherent_word),
    .total       (total)
  );

  npd_peak u_peak (
    .clk          (lane_clock),
    .rst_n        (rst_n),
    .valid        (total_valid && total_last),
    .value        (total),
    .lane_start   (lane_start),
    .busy         (peak_busy),
    .result_valid (result_valid),
    .result       (result)
  );

  // ==========================================================================
  // Grid hazards
  // ==========================================================================

  always @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      coherent_hazard: assert (!(coherent_read
          && ((rotate_valid && !rotate_fold && rotate_bank == product_bank && rotate_address == product_address)
           || (sample_valid && !sample_fold && sample_bank == product_bank && sample_address == product_address))))
        else $error("npd_lane: coherent word read while its write is pending");
      noncoherent_hazard: assert (!(noncoherent_read
          && ((energy_valid && energy_bank == pair_bank && energy_address == pair_address)
           || (power_valid && power_bank == pair_bank && power_address == pair_address)
           || (total_valid && total_bank == pair_bank && total_address == pair_address))))
        else $error("npd_lane: non-coherent word read while its write is pending");
      word_overrun: assert (!(word_valid && step_valid && !step_final))
        else $error("npd_lane: word arrived before the previous word finished its steps");
    end
  end

endmodule
