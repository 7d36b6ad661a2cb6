// ============================================================================
// npd_checks.sv : latency and lane checkers bound into the RTL
// ============================================================================

// The sign-off bench may not reach inside the design, so these checkers are
// built only by tb/run.sh and the checker cases, on RTL.

// Icarus has no bind, so its build runs without these checkers.
`ifndef __ICARUS__

// ============================================================================
// Latency checkers
// ============================================================================

// The modules that these are bound to exist only in RTL, so the netlist and
// mutant runs leave them out. Every checker rests while the bench's checks
// are disarmed, before the first reset and in shift mode, where the chains
// feed the partitions scan data. They sample in the active region of each edge,
// where a register shows what it took on the edge before, so a value
// registered on edge N of the specification's latency table is seen on edge
// N + 1.

// A buffer read on edge 0 reaches the pins of exactly one partition with the
// buffer's word, for its input register to take on edge 3, and all four
// partitions see one word. The check stops at the partition pins, whose
// names the partition's netlist keeps.
module npd_bcast_check (
  input logic        clk,
  input logic        rst_n,
  input logic        read_enable,
  input logic        read_bank,
  input logic [31:0] bank0_data,
  input logic [31:0] bank1_data,
  input logic [3:0]  partition_valid,
  input logic [48:0] south_word,
  input logic [48:0] north_word
);
  localparam int INPUT_EDGE = 3;

  logic [INPUT_EDGE:0] read_seen = '0;
  logic [INPUT_EDGE:0] bank_seen = '0;
  logic [31:0]         tone_seen [0:INPUT_EDGE];

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || !npd_tb.checks_armed) begin
      read_seen = '0;
    end else begin
      read_seen = {read_seen[INPUT_EDGE-1:0], read_enable === 1'b1};
      bank_seen = {bank_seen[INPUT_EDGE-1:0], read_bank === 1'b1};
      for (int i = INPUT_EDGE; i > 0; i--)
        tone_seen[i] = tone_seen[i-1];
      tone_seen[2] = bank_seen[2] ? bank1_data : bank0_data;

      if (south_word !== north_word)
        $error("npd_bcast_check: partitions see different words: south %013h, north %013h", south_word, north_word);
      if (read_seen[INPUT_EDGE]) begin
        if ($countones(partition_valid) != 1)
          $error("npd_bcast_check: buffer read not at one partition's pins for edge %0d (bc_valid %b)",
                 INPUT_EDGE, partition_valid);
        else if (south_word[31:0] !== tone_seen[INPUT_EDGE])
          $error("npd_bcast_check: partition word %08h for edge %0d, buffer read %08h",
                 south_word[31:0], INPUT_EDGE, tone_seen[INPUT_EDGE]);
      end else if (partition_valid != 4'd0 && south_word[46] === 1'b0) begin
        $error("npd_bcast_check: tone word at a partition's pins for edge %0d without a buffer read",
               INPUT_EDGE);
      end
    end
  end
endmodule

bind npd_bcast npd_bcast_check u_bcast_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .read_enable     (dut.read_enable),
  .read_bank       (dut.read_bank),
  .bank0_data      (bank0_data),
  .bank1_data      (bank1_data),
  .partition_valid ({north_valid, south_valid}),
  .south_word      (south_data),
  .north_word      (north_data)
);

// A tone word's first hypothesis is written into the coherent grid on edge
// 8, five edges after the partition input register, where the table allows
// up to eight. The exact count is held so that one added stage shows. Every
// grid write after a read carries that read's word plus the sample,
// saturated, and goes to the read's address two edges later. Reads and
// writes are taken at the macro pins, so that the lane's own registers are
// not part of the expected value. Each coherent bank has its own checker,
// which expects the first write of exactly the tone words that select it.
module npd_lane_check #(
  parameter int BANK = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        word_valid,
  input logic        word_fold,
  input logic        word_bank,
  input logic [8:0]  word_address,
  input logic        write_enable,
  input logic [8:0]  write_address,
  input logic [31:0] write_data,
  input logic        read_enable,
  input logic [8:0]  read_address,
  input logic [31:0] read_data,
  input logic [15:0] sample_i,
  input logic [15:0] sample_q
);
  localparam int WRITE_EDGES = 5;
  localparam int WRITE_LIMIT = 8;

  int         since_word    = -1;
  logic [8:0] first_address = '0;
  logic [1:0] read_seen     = '0;
  logic [8:0] read_at [0:1];
  logic [31:0] read_word;

  function automatic logic [15:0] saturate(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = 17'(signed'(a)) + 17'(signed'(b));
    if (sum > 17'sd32767)
      return 16'h7FFF;
    if (sum < -17'sd32768)
      return 16'h8000;
    return sum[15:0];
  endfunction

  always @(posedge clk) begin
    logic [31:0] expected;
    if (rst_n !== 1'b1 || !npd_tb.checks_armed) begin
      since_word = -1;
      read_seen  = '0;
    end else begin
      // First write after a tone word
      if (since_word >= 0)
        since_word = since_word + 1;
      if (write_enable === 1'b1 && since_word >= 0 && write_address === first_address) begin
        if (since_word > WRITE_LIMIT)
          $error("npd_lane_check: first grid write %0d edges after the partition input register in bank %0d, over the limit of %0d",
                 since_word, BANK, WRITE_LIMIT);
        else if (since_word != WRITE_EDGES)
          $error("npd_lane_check: first grid write %0d edges after the partition input register in bank %0d, expected %0d",
                 since_word, BANK, WRITE_EDGES);
        since_word = -1;
      end
      if (word_valid === 1'b1 && word_fold === 1'b0) begin
        if (since_word >= 0)
          $error("npd_lane_check: no grid write of hypothesis 0 at address %0d in bank %0d before the next word",
                 first_address, BANK);
        since_word = -1;
        if (word_bank === 1'(BANK)) begin
          since_word    = 1;
          first_address = word_address;
        end
      end

      // Accumulate in one cycle
      if (write_enable === 1'b1) begin
        if (read_seen[1]) begin
          expected = {saturate(read_word[31:16], sample_i), saturate(read_word[15:0], sample_q)};
          if (write_address !== read_at[1])
            $error("npd_lane_check: grid write to %0d two edges after a read of %0d in bank %0d",
                   write_address, read_at[1], BANK);
        end else begin
          expected = {sample_i, sample_q};
        end
        if (write_data !== expected)
          $error("npd_lane_check: grid write %08h to %0d in bank %0d, expected %08h",
                 write_data, write_address, BANK, expected);
      end
      if (read_seen[0])
        read_word = read_data;
      read_seen  = {read_seen[0], read_enable === 1'b1};
      read_at[1] = read_at[0];
      read_at[0] = read_address;
    end
  end
endmodule

// One lane checker per coherent bank. The macro pins are named upward from
// the lane, since a port of the bind itself would have to name bank 1, which
// a lane of one bank does not have.
module npd_lane_banks #(
  parameter int BANKS = 1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        word_valid,
  input logic        word_fold,
  input logic        word_bank,
  input logic [8:0]  word_address,
  input logic [15:0] sample_i,
  input logic [15:0] sample_q
);
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_watch
    npd_lane_check #(
      .BANK (bank)
    ) u_check (
      .clk           (clk),
      .rst_n         (rst_n),
      .word_valid    (word_valid),
      .word_fold     (word_fold),
      .word_bank     (word_bank),
      .word_address  (word_address),
      .write_enable  (g_bank[bank].u_coherent.u_macro.A_MEN),
      .write_address (g_bank[bank].u_coherent.u_macro.A_ADDR),
      .write_data    (g_bank[bank].u_coherent.u_macro.A_DIN),
      .read_enable   (g_bank[bank].u_coherent.u_macro.B_MEN),
      .read_address  (g_bank[bank].u_coherent.u_macro.B_ADDR),
      .read_data     (g_bank[bank].u_coherent.u_macro.B_DOUT),
      .sample_i      (sample_i),
      .sample_q      (sample_q)
    );
  end
endmodule

// A grid checker case leaves this one out, since it sees the same write first
`ifndef NPD_NO_LANE_CHECK
bind npd_lane npd_lane_banks #(
  .BANKS (BANKS)
) u_lane_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .word_valid   (word_valid),
  .word_fold    (word_fold),
  .word_bank    (word_bank),
  .word_address (word_address),
  .sample_i     (sample_i),
  .sample_q     (sample_q)
);
`endif

// ============================================================================
// Cell and macro checkers
// ============================================================================

// The clock gate cells and the grid macros keep their names in the netlists
// and in the mutant runs, so these checks run there too.

// No lane clock edge while the bench knows every lane to be idle
module npd_gate_check (
  input logic clk,
  input logic gated_clock
);
  always @(posedge gated_clock)
    if (npd_tb.lanes_idle && clk === 1'b1)
      $error("npd_gate_check: lane clock %m ticks while every lane is idle");
endmodule

bind sg13g2_slgcp_1 npd_gate_check u_gate_check (
  .clk         (CLK),
  .gated_clock (GCLK)
);

// The coherent grid is written only in the update of a tone step. A fold
// step reads it and writes the non-coherent grid five edges after its
// coherent stage, so a coherent write five edges before a non-coherent write
// of the same lane is an error.
module npd_grid_check (
  input logic clk,
  input logic write_enable
);
  localparam int FOLD_EDGES = 5;

  int lane = -1;
  bit coherent;

  initial begin
    string path;
    int    partition;
    int    lane_index;
    path       = $sformatf("%m");
    partition  = -1;
    lane_index = -1;
    coherent   = 1'b0;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_corr" && path[i+6] >= "0" && path[i+6] <= "3")
        partition = path[i+6] - "0";
      if (path.substr(i, i + 6) == "g_lane[" && path[i+7] >= "0" && path[i+7] <= "1")
        lane_index = path[i+7] - "0";
      if (path.substr(i, i + 9) == "u_coherent")
        coherent = 1'b1;
    end
    if (partition >= 0 && lane_index >= 0) begin
      lane = 2 * partition + lane_index;
      npd_tb.grid_checks = npd_tb.grid_checks + 1;
    end
  end

  always @(posedge clk) begin
    int cycle;
    cycle = npd_tb.main_cycle;
    if (lane >= 0 && cycle >= 8 && npd_tb.checks_armed && write_enable === 1'b1) begin
      if (coherent) begin
        npd_tb.coherent_written[lane][cycle % 8] = cycle;
      end else if (npd_tb.coherent_written[lane][(cycle - FOLD_EDGES) % 8] == cycle - FOLD_EDGES) begin
        $error("npd_grid_check: lane %0d wrote its coherent grid during a fold step", lane);
      end
    end
  end
endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist npd_grid_check u_grid_check (
  .clk          (A_CLK),
  .write_enable (A_MEN)
);

`endif
