// ============================================================================
// npd_res_arb.sv : result arbiter and four-beat result output
// ============================================================================

module npd_res_arb #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES-1:0]        result_valid,
  input  logic [LANES-1:0][83:0]  result,
  output logic                    res_valid,
  output logic [20:0]             res_data
);

  logic [LANES-1:0] waiting;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] granted;
  logic             sending;
  logic [1:0]       beat;
  logic [LANES-1:0] owner;
  logic [83:0]      chosen;
  logic [83:0]      current;

  assign pending = waiting | result_valid;

  // Lane 0 first
  always_comb begin
    granted = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (pending[lane]) begin
        granted = '0;
        granted[lane] = 1'b1;
      end
    end
  end

  always_comb begin
    chosen = '0;
    current = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (granted[lane]) begin
        chosen = chosen | result[lane];
      end
      if (owner[lane]) begin
        current = current | result[lane];
      end
    end
  end

  // Waiting results, one per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (sending) begin
      waiting <= pending;
    end else begin
      waiting <= pending & ~granted;
    end
  end

  // Beats, bits 83:63 first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= 2'd0;
      owner <= '0;
      res_valid <= 1'b0;
      res_data <= 21'd0;
    end else if (sending) begin
      sending <= (beat != 2'd3);
      beat <= beat + 2'd1;
      res_valid <= 1'b1;
      case (beat)
        2'd1    : res_data <= current[62:42];
        2'd2    : res_data <= current[41:21];
        default : res_data <= current[20:0];
      endcase
    end else if (|pending) begin
      sending <= 1'b1;
      beat <= 2'd1;
      owner <= granted;
      res_valid <= 1'b1;
      res_data <= chosen[83:63];
    end else begin
      res_valid <= 1'b0;
    end
  end

  // One waiting result per lane
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      result_overrun: assert ((waiting & result_valid) == '0)
        else $error("npd_res_arb: a lane finished a result while its previous result was waiting");
    end
  end

endmodule
