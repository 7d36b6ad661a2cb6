// ============================================================================
// npd_seq.sv : window control and broadcast slot sequencer
// ============================================================================

module npd_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handoff,
  input  logic        handoff_bank,
  input  logic [6:0]  handoff_repetition,
  input  logic        handoff_opens,
  input  logic        handoff_lost,
  output logic        release_bank,
  input  logic [6:0]  repetitions,
  input  logic [1:0]  dshift,
  output logic        fetch,
  input  logic        config_busy,
  output logic        hop_start,
  output logic        hop_advance,
  input  logic        hop_ready,
  input  logic [3:0]  hop_offset,
  output logic        read_enable,
  output logic        read_bank,
  output logic [8:0]  read_address,
  output logic [3:0]  word_valid,
  output logic [16:0] word_tag,
  output logic        word_fold,
  output logic        window_end,
  output logic        window_open,
  output logic [7:0]  window_number,
  output logic [15:0] lost_windows,
  output logic [15:0] windows_done
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CHECK = 3'd1;
  localparam logic [2:0] WAIT_CONFIG = 3'd2;
  localparam logic [2:0] WAIT_HOP = 3'd3;
  localparam logic [2:0] RUN = 3'd4;

  localparam logic [6:0] SLOT_CYCLES = 7'd80;

  logic [2:0] state;
  logic [6:0] repetition;
  logic       opens;
  logic       gap;
  logic [6:0] expected;
  logic [6:0] cycle;
  logic [2:0] start_index;
  logic [1:0] group;
  logic       folding;
  logic       antenna;
  logic       opens_new;
  logic       continues;
  logic       lost;
  logic       slot_end;
  logic       repetition_end;
  logic       final_repetition;
  logic       issue;
  logic [3:0] index_lane0;
  logic [3:0] index_lane1;
  logic [3:0] index_issue;
  logic       valid_issue;
  logic [2:0] lane_issue;
  logic       valid_buffer;
  logic [2:0] lane_buffer;
  logic [1:0] partition_buffer;
  logic       lane_half;
  logic [3:0] index_buffer;
  logic [5:0] start_field;
  logic       first_fold;
  logic       last_fold;

  // Set index of the tone read for lane half l in the current slot
  function automatic logic [3:0] set_index(input logic half, input logic [2:0] local_start, input logic [1:0] symbol_group, input logic [3:0] hop);
    logic [4:0] sum;
    logic [3:0] base;
    logic [3:0] flipped;
    sum = (half ? 5'd6 : 5'd0) + {2'd0, local_start} + {1'b0, hop};
    base = (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
    flipped = (symbol_group == 2'd1 || symbol_group == 2'd2) ? (base ^ 4'd1) : base;
    if (symbol_group[1]) begin
      return (flipped >= 4'd6) ? flipped - 4'd6 : flipped + 4'd6;
    end
    return flipped;
  endfunction

  assign index_lane0 = set_index(1'b0, start_index, group, hop_offset);
  assign index_lane1 = set_index(1'b1, start_index, group, hop_offset);

  // Window decisions on a new bank
  assign opens_new = opens & (repetition == 7'd0);
  assign continues = window_open & ~opens & ~gap & (repetition == expected);
  assign lost = (state == CHECK) & window_open & ~continues;
  assign final_repetition = (repetition == repetitions);

  // Slot position
  assign slot_end = (cycle == SLOT_CYCLES - 7'd1);
  assign repetition_end = (state == RUN) & slot_end & folding & (start_index == 3'd5) & antenna;

  // Handshakes
  assign fetch = (state == CHECK) & opens_new;
  assign hop_start = (state == WAIT_CONFIG) & ~config_busy;
  assign hop_advance = (state == WAIT_HOP) & hop_ready;
  assign release_bank = ((state == CHECK) & ~opens_new & ~continues) | repetition_end;
  assign window_end = (state == RUN) & folding & antenna & (start_index == 3'd0) & (cycle == 7'd0) & final_repetition;

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE : begin
          if (handoff) begin
            state <= CHECK;
          end
        end
        CHECK : begin
          if (opens_new) begin
            state <= WAIT_CONFIG;
          end else if (continues) begin
            state <= WAIT_HOP;
          end else begin
            state <= IDLE;
          end
        end
        WAIT_CONFIG : begin
          if (!config_busy) begin
            state <= RUN;
          end
        end
        WAIT_HOP : begin
          if (hop_ready) begin
            state <= RUN;
          end
        end
        default : begin
          if (repetition_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Bank and window
  // The window number resets to 255, so the first window after a reset is 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      repetition <= 7'd0;
      opens <= 1'b0;
      gap <= 1'b0;
      expected <= 7'd0;
      window_open <= 1'b0;
      window_number <= 8'hFF;
    end else begin
      if (state == IDLE && handoff) begin
        read_bank <= handoff_bank;
        repetition <= handoff_repetition;
        opens <= handoff_opens;
        gap <= handoff_lost;
      end
      if (state == CHECK && opens_new) begin
        window_open <= 1'b1;
        window_number <= window_number + 8'd1;
      end else if (lost) begin
        window_open <= 1'b0;
      end else if (repetition_end && final_repetition) begin
        window_open <= 1'b0;
      end
      if (repetition_end) begin
        expected <= repetition + 7'd1;
      end
    end
  end

  // Slot counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 7'd0;
      start_index <= 3'd0;
      group <= 2'd0;
      folding <= 1'b0;
      antenna <= 1'b0;
    end else if (state == RUN) begin
      cycle <= slot_end ? 7'd0 : cycle + 7'd1;
      if (slot_end) begin
        start_index <= (start_index == 3'd5) ? 3'd0 : start_index + 3'd1;
        if (start_index == 3'd5 && folding) begin
          folding <= 1'b0;
          antenna <= ~antenna;
        end
        if (start_index == 3'd5 && !folding) begin
          group <= group + 2'd1;
          folding <= (group == 2'd3);
        end
      end
    end
  end

  // Issue stage, one word per cycle in the first eight cycles of a slot
  // (partition, lane) = (0,0), (1,0), (2,0), (3,0), (0,1), (1,1), (2,1), (3,1)
  assign issue = (state == RUN) & (cycle < 7'd8) & (~folding | (start_index == 3'd0));
  assign index_issue = cycle[2] ? index_lane1 : index_lane0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= 9'd0;
      valid_issue <= 1'b0;
      lane_issue <= 3'd0;
    end else begin
      read_enable <= issue & ~folding;
      read_address <= 9'({group, antenna}) * 9'd48 + 9'(cycle[1:0]) * 9'd12 + 9'(index_issue);
      valid_issue <= issue;
      lane_issue <= cycle[2:0];
    end
  end

  // Buffer stage, the macro takes the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_buffer <= 1'b0;
      lane_buffer <= 3'd0;
    end else begin
      valid_buffer <= valid_issue;
      lane_buffer <= lane_issue;
    end
  end

  // Tag stage, beside the buffer read register
  assign partition_buffer = lane_buffer[1:0];
  assign lane_half = lane_buffer[2];
  assign index_buffer = lane_half ? index_lane1 : index_lane0;
  assign start_field = 6'(partition_buffer) * 6'd12 + (lane_half ? 6'd6 : 6'd0) + 6'(start_index);
  assign first_fold = (repetition == 7'd0) & ~antenna;
  assign last_fold = final_repetition & antenna;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 4'd0;
      word_tag <= 17'd0;
      word_fold <= 1'b0;
    end else begin
      word_valid <= valid_buffer ? (4'd1 << partition_buffer) : 4'd0;
      word_fold <= folding;
      if (folding) begin
        word_tag <= {2'd0, 1'b1, last_fold, first_fold, 2'd0, 4'd0, start_field};
      end else begin
        word_tag <= {dshift, 1'b0, 1'b0, group == 2'd0, group, index_buffer, start_field};
      end
    end
  end

  // Counters
  npd_counter u_lost_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (lost),
    .count     (lost_windows)
  );

  npd_counter u_done_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (repetition_end & final_repetition),
    .count     (windows_done)
  );

endmodule
