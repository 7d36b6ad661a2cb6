// ============================================================================
// npd_tone_in.sv : tone input, bank filling and swapping
// ============================================================================

module npd_tone_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiet,
  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic        tone_window,
  input  logic [31:0] tone_data,
  input  logic        release_bank,
  output logic        write_enable,
  output logic        write_bank,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        handoff,
  output logic        handoff_bank,
  output logic [6:0]  handoff_repetition,
  output logic        handoff_opens,
  output logic        handoff_lost,
  output logic [15:0] drop_tones,
  output logic [15:0] framing_errors
);

  localparam logic [1:0] IGNORE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] AWAIT = 2'd2;
  localparam logic [1:0] DROP = 2'd3;

  localparam logic [8:0] LAST_ADDRESS = 9'd383;

  logic       valid;
  logic       first;
  logic       window;
  logic [1:0] mode;
  logic [8:0] count;
  logic       fill_bank;
  logic       fill_full;
  logic       sequencer_busy;
  logic [6:0] repetition;
  logic       opens;
  logic [6:0] full_repetition;
  logic       full_opens;
  logic       loss;
  logic       full_lost;
  logic       swap;
  logic       space;
  logic       start;
  logic       store;
  logic       last;
  logic       drop;
  logic       framing;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
      window <= 1'b0;
      write_data <= 32'd0;
    end else begin
      valid <= tone_valid & ~quiet;
      first <= tone_first;
      window <= tone_window;
      write_data <= tone_data;
    end
  end

  // Bank availability
  // A full fill bank swaps as soon as the sequencer frees the other bank, and
  // a tone arriving on that cycle already goes to the new fill bank.
  assign swap = fill_full & ~sequencer_busy;
  assign space = ~fill_full | ~sequencer_busy;

  // Tone decisions
  assign start = valid & first & space;
  assign store = start | (valid & ~first & (mode == FILL));
  assign last = valid & ~first & (mode == FILL) & (count == LAST_ADDRESS);
  assign framing = valid & first & (mode == FILL);
  assign drop = valid & ((first & ~space) | (~first & (mode == DROP)) | (~first & (mode == AWAIT) & ~space));

  // Buffer write
  assign write_enable = store;
  assign write_bank = fill_bank ^ swap;
  assign write_address = first ? 9'd0 : count;

  // Repetition index and window mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repetition <= 7'd0;
      opens <= 1'b0;
    end else if (valid && first) begin
      repetition <= window ? 7'd0 : repetition + 7'd1;
      opens <= window;
    end
  end

  // Repetition lost since the last stored one
  // A dropped or discarded repetition, marked or not, is flagged on the next
  // stored bank. The repetition index alone misses a lost marked repetition
  // when the next one carries t = 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss <= 1'b0;
    end else if (framing || (valid && first && !space)) begin
      loss <= 1'b1;
    end else if (last) begin
      loss <= 1'b0;
    end
  end

  // Input mode and write position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IGNORE;
      count <= 9'd0;
    end else begin
      if (valid && first) begin
        mode <= space ? FILL : DROP;
      end else if (last) begin
        mode <= AWAIT;
      end else if (drop) begin
        mode <= DROP;
      end
      if (start) begin
        count <= 9'd1;
      end else if (store) begin
        count <= count + 9'd1;
      end
    end
  end

  // Banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      fill_full <= 1'b0;
      sequencer_busy <= 1'b0;
      full_repetition <= 7'd0;
      full_opens <= 1'b0;
      full_lost <= 1'b0;
    end else begin
      if (last) begin
        fill_full <= 1'b1;
        full_repetition <= repetition;
        full_opens <= opens;
        full_lost <= loss;
      end else if (swap) begin
        fill_full <= 1'b0;
      end
      if (swap) begin
        fill_bank <= ~fill_bank;
        sequencer_busy <= 1'b1;
      end else if (release_bank) begin
        sequencer_busy <= 1'b0;
      end
    end
  end

  // Hand-off to the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff <= 1'b0;
      handoff_bank <= 1'b0;
      handoff_repetition <= 7'd0;
      handoff_opens <= 1'b0;
      handoff_lost <= 1'b0;
    end else begin
      handoff <= swap;
      if (swap) begin
        handoff_bank <= fill_bank;
        handoff_repetition <= full_repetition;
        handoff_opens <= full_opens;
        handoff_lost <= full_lost;
      end
    end
  end

  // Counters
  npd_counter u_drop_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (drop),
    .count     (drop_tones)
  );

  npd_counter u_framing_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (framing),
    .count     (framing_errors)
  );

endmodule
