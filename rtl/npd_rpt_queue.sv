// ============================================================================
// npd_rpt_queue.sv : report queue and report output register
// ============================================================================

module npd_rpt_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiet,
  input  logic        push,
  input  logic [47:0] report,
  output logic        rpt_valid,
  output logic [47:0] rpt_data,
  input  logic        rpt_ready,
  output logic [15:0] drop_reports
);

  // Fifteen stored entries and the output register hold 16 reports
  localparam int DEPTH = 15;
  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);
  localparam logic [3:0] FULL_COUNT = 4'(DEPTH);

  logic [47:0] entry [0:DEPTH-1];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  count;
  logic        stored;
  logic        full;
  logic        accept;
  logic        load;
  logic        pop;

  assign stored = (count != 4'd0);
  assign full = (count == FULL_COUNT);
  assign accept = push & ~full;

  // rpt_ready is the one input not registered at its pin: it enables the
  // output register and pops the queue in the cycle it is sampled.
  assign load = ~rpt_valid | rpt_ready;
  assign pop = load & stored;

  // Storage
  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= report;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (accept) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
      end
      count <= count + {3'd0, accept} - {3'd0, pop};
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= 48'd0;
    end else begin
      rpt_valid <= (load ? stored : rpt_valid) & ~quiet;
      if (pop) begin
        rpt_data <= entry[read_pointer];
      end
    end
  end

  npd_counter u_drop_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (push & full),
    .count     (drop_reports)
  );

endmodule
