// ============================================================================
// scan_shift_tb.sv : pseudo-random flush through every scan chain
// ============================================================================

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
`ifndef SCAN_MAX_LENGTH
  `define SCAN_MAX_LENGTH 3000
`endif
  localparam int  MAX_LENGTH = `SCAN_MAX_LENGTH;
  localparam int  COMPARED   = 1024;
  localparam int  CYCLES     = MAX_LENGTH + COMPARED;
  localparam real PERIOD     = 40.0;

  logic              clock = 1'b0;
  logic              enable = 1'b1;
  logic              mode = 1'b1;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  bit stimulus [CHAINS][CYCLES];
  bit response [CHAINS][CYCLES];

  // ==========================================================================
  // Level under test, in shift mode with the reset held high
  // ==========================================================================

`ifdef SCAN_TOP
  npd_top dut (
    .ref_clk     (clock),
    .test_clk    (clock),
    .rst_n       (1'b1),
    .test_mode   (mode),
    .scan_en     (enable),
    .scan_in     (chain_in),
    .scan_out    (chain_out),
    .tone_valid  (1'b0),
    .tone_first  (1'b0),
    .tone_window (1'b0),
    .tone_data   (32'd0),
    .fe_clk      (),
    .rpt_valid   (),
    .rpt_data    (),
    .rpt_ready   (1'b0),
    .ctl_clk     (),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (16'd0),
    .reg_ack     (),
    .reg_rdata   ()
  );
`else
  npd_corr dut (
    .clk       (clock),
    .rst_n     (1'b1),
    .bc_valid  (1'b0),
    .bc_data   (49'd0),
    .res_valid (),
    .res_data  (),
    .scan_en   (enable),
    .scan_in   (chain_in),
    .scan_out  (chain_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // One xorshift generator for each chain, seeded apart
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    int unsigned value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // Inputs change on the falling edge and outputs are strobed 1 ns before the
  // rising edge, so the strobe at cycle c sees the bit applied at c - length.
  initial begin
    int value;

    if ($value$plusargs("scan_en=%d", value))
      enable = value[0];
    if ($value$plusargs("test_mode=%d", value))
      mode = value[0];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 * (chain + 1) + 32'h7f4a7c15;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain][cycle] = next_bit(chain);
        chain_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain][cycle] = chain_out[chain] === 1'b1;
      #1.0;
      clock = 1'b1;
      #(PERIOD / 2.0);
      clock = 1'b0;
    end

    analyse();
    $finish;
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  // Smallest delay at which the response repeats the stimulus of chain
  // source, over every strobe after the chain has been flushed once.
  function automatic int delay_of(int chain, int source);
    for (int length = 0; length <= MAX_LENGTH; length++) begin
      bit match;
      match = 1'b1;
      for (int cycle = length; cycle < CYCLES && match; cycle++)
        match = response[chain][cycle] == stimulus[source][cycle - length];
      if (match)
        return length;
    end
    return -1;
  endfunction

  task automatic analyse();
    int failed;
    int total;
    int longest;

    failed = 0;
    total = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = delay_of(chain, chain);
      if (length > 0) begin
        $display("SCAN chain %0d length %0d", chain, length);
        total += length;
        longest = length > longest ? length : longest;
      end else if (length == 0) begin
        $display("SCAN chain %0d broken: scan_out[%0d] follows scan_in[%0d] with no flop", chain, chain, chain);
        failed++;
      end else begin
        int ones;
        ones = 0;
        for (int cycle = MAX_LENGTH; cycle < CYCLES; cycle++)
          ones += int'(response[chain][cycle]);
        if (ones == 0 || ones == COMPARED) begin
          $display("SCAN chain %0d broken: scan_out[%0d] stays %0d", chain, chain, ones == 0 ? 0 : 1);
        end else begin
          int other;
          int found;
          found = -1;
          for (int source = 0; source < CHAINS && found < 0; source++) begin
            if (source != chain) begin
              other = delay_of(chain, source);
              if (other >= 0)
                found = source;
            end
          end
          if (found >= 0)
            $display("SCAN chain %0d broken: scan_out[%0d] carries scan_in[%0d] after %0d edges",
                     chain, chain, found, other);
          else
            $display("SCAN chain %0d broken: scan_out[%0d] repeats no input within %0d edges",
                     chain, chain, MAX_LENGTH);
        end
        failed++;
      end
    end
    $display("SCAN chains %0d failed %0d flops %0d longest %0d (scan_en %0d, test_mode %0d, %0d edges)",
             CHAINS, failed, total, longest, enable, mode, CYCLES);
  endtask

endmodule
