// ============================================================================
// npd_hop.sv : Gold sequence and repetition hop offset
// ============================================================================

module npd_hop (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [8:0] cell_id,
  input  logic       advance,
  output logic       ready,
  output logic [3:0] offset
);

  localparam logic [10:0] WARMUP_STEPS = 11'd1600;

  logic [30:0] x1;
  logic [30:0] x2;
  logic [10:0] warmup;
  logic [3:0]  phase;
  logic [3:0]  residue;
  logic [3:0]  hop;
  logic        primed;
  logic        running;
  logic        step;
  logic        collect;
  logic        chip;
  logic [3:0]  weight;
  logic [4:0]  residue_sum;
  logic [3:0]  residue_next;
  logic [4:0]  hop_sum;
  logic [3:0]  hop_next;

  // Gold sequence steps
  // The generator runs one step per cycle from the window start and stops
  // once f(t) of the next repetition is ready. Repetition 0 has offset 0 and
  // repetition t the offset f(t), as in TS 36.211 clause 10.1.6.1.
  assign step = running & ~ready;
  assign collect = step & (warmup == 11'd0);
  assign chip = x1[0] ^ x2[0];

  // Weight of c(10t + phase) in the sum, 2^(phase - 1) mod 11
  always_comb begin
    case (phase)
      4'd1    : weight = 4'd1;
      4'd2    : weight = 4'd2;
      4'd3    : weight = 4'd4;
      4'd4    : weight = 4'd8;
      4'd5    : weight = 4'd5;
      4'd6    : weight = 4'd10;
      4'd7    : weight = 4'd9;
      4'd8    : weight = 4'd7;
      4'd9    : weight = 4'd3;
      default : weight = 4'd0;
    endcase
  end

  // f(t) = (f(t-1) + sum mod 11 + 1) mod 12
  assign residue_sum = {1'b0, residue} + (chip ? {1'b0, weight} : 5'd0);
  assign residue_next = (residue_sum >= 5'd11) ? 4'(residue_sum - 5'd11) : residue_sum[3:0];
  assign hop_sum = {1'b0, hop} + {1'b0, residue_next} + 5'd1;
  assign hop_next = (hop_sum >= 5'd12) ? 4'(hop_sum - 5'd12) : hop_sum[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= 31'd0;
      x2 <= 31'd0;
      warmup <= 11'd0;
      phase <= 4'd0;
      residue <= 4'd0;
      hop <= 4'd0;
      primed <= 1'b0;
      running <= 1'b0;
      ready <= 1'b0;
      offset <= 4'd0;
    end else if (start) begin
      x1 <= 31'd1;
      x2 <= {22'd0, cell_id};
      warmup <= WARMUP_STEPS;
      phase <= 4'd0;
      residue <= 4'd0;
      hop <= 4'd0;
      primed <= 1'b0;
      running <= 1'b1;
      ready <= 1'b0;
      offset <= 4'd0;
    end else begin
      if (step) begin
        x1 <= {x1[3] ^ x1[0], x1[30:1]};
        x2 <= {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
      end
      if (step && warmup != 11'd0) begin
        warmup <= warmup - 11'd1;
      end
      if (collect) begin
        phase <= (phase == 4'd9) ? 4'd0 : phase + 4'd1;
        residue <= (phase == 4'd9) ? 4'd0 : residue_next;
      end
      if (collect && phase == 4'd9) begin
        hop <= hop_next;
        primed <= 1'b1;
        ready <= primed;
      end
      if (advance) begin
        offset <= hop;
        ready <= 1'b0;
      end
    end
  end

endmodule
