// ============================================================================
// npd_tb.sv : self-checking top-level testbench of npd_top
// ============================================================================

module npd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STIM_WORDS   = 1 << 20;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam int RX_WORDS     = 1 << 16;
  localparam int REG_CHECKS   = 64;
  localparam int FINAL_CHECK  = 256;

  localparam logic [51:0] NO_WORD = {4'hE, 48'h0};

  localparam logic [3:0] OP_TONE       = 4'd0;
  localparam logic [3:0] OP_IDLE       = 4'd1;
  localparam logic [3:0] OP_REG_WRITE  = 4'd2;
  localparam logic [3:0] OP_SOFT_RESET = 4'd3;
  localparam logic [3:0] OP_LOCK_LOSS  = 4'd4;
  localparam logic [3:0] OP_DRAIN      = 4'd5;
  localparam logic [3:0] OP_CHECK      = 4'd6;
  localparam logic [3:0] OP_END        = 4'd15;

  localparam logic [3:0] KIND_REPORT     = 4'd0;
  localparam logic [3:0] KIND_CHECKPOINT = 4'd1;
  localparam logic [3:0] KIND_REGISTER   = 4'd2;
  localparam logic [3:0] KIND_END        = 4'd15;

  // A CHECK of this checkpoint is followed by a chip reset, for which the
  // case leaves an IDLE.
  localparam int CHIP_RESET_CHECKPOINT = 200;

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h01;
  localparam logic [7:0] ADDR_STATUS         = 8'h02;
  localparam logic [7:0] ADDR_PLL_CONTROL    = 8'h03;
  localparam logic [7:0] ADDR_REPETITIONS    = 8'h04;
  localparam logic [7:0] ADDR_SHIFTS         = 8'h05;
  localparam logic [7:0] ADDR_CELL_ID        = 8'h06;
  localparam logic [7:0] ADDR_THRESHOLD      = 8'h07;
  localparam logic [7:0] ADDR_COMMIT         = 8'h08;
  localparam logic [7:0] ADDR_REVISION       = 8'h09;
  localparam logic [7:0] ADDR_DROP_TONES     = 8'h10;
  localparam logic [7:0] ADDR_FRAMING_ERRORS = 8'h11;
  localparam logic [7:0] ADDR_LOST_WINDOWS   = 8'h12;
  localparam logic [7:0] ADDR_DROP_REPORTS   = 8'h13;
  localparam logic [7:0] ADDR_WINDOWS_DONE   = 8'h14;

  localparam logic [15:0] ID_VALUE       = 16'h4E50;
  localparam logic [15:0] REVISION_VALUE = 16'h0002;

  localparam int STATUS_MAIN_RESET  = 0;
  localparam int STATUS_PLL_LOCK    = 1;
  localparam int STATUS_RESET_SEEN  = 2;
  localparam int STATUS_WINDOW_OPEN = 3;

  localparam int TONES_PER_REPETITION = 384;
  localparam int QUEUE_REPORTS        = 16;

  // Register port timing in clk_ref edges, counted from the edge after the
  // host drives. reg_ack rises 2 to 4 edges after the edge that samples
  // reg_req, and after a chip reset that edge is the third or fourth one.
  localparam int ACK_MIN       = 3;
  localparam int ACK_MAX       = 5;
  localparam int FIRST_ACK_MIN = 4;
  localparam int FIRST_ACK_MAX = 7;

  // Shadows follow the main domain within 32 clk_ref cycles, plus one read
  localparam int SHADOW_CYCLES = 32 + 2 * ACK_MAX;

  // Time-outs in clk_ref cycles, except where noted
  localparam int POLL_LIMIT      = 200;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int QUIET_MAIN      = 20000;   // clk_main cycles with no new report
  localparam int SETTLE_MAIN     = 2000;    // clk_main cycles before the last read-back

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        ref_clk     = 1'b0;
  logic        test_clk    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [8:0]  scan_in     = 9'd0;
  wire  [8:0]  scan_out;
  logic        tone_valid  = 1'b0;
  logic        tone_first  = 1'b0;
  logic        tone_window = 1'b0;
  logic [31:0] tone_data   = 32'd0;
  wire         fe_clk;
  wire         rpt_valid;
  wire  [47:0] rpt_data;
  logic        rpt_ready   = 1'b1;
  wire         ctl_clk;
  logic        reg_req     = 1'b0;
  logic        reg_we      = 1'b0;
  logic [7:0]  reg_addr    = 8'd0;
  logic [15:0] reg_wdata   = 16'd0;
  wire         reg_ack;
  wire  [15:0] reg_rdata;

  npd_top dut (
    .ref_clk     (ref_clk),
    .test_clk    (test_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tone_valid  (tone_valid),
    .tone_first  (tone_first),
    .tone_window (tone_window),
    .tone_data   (tone_data),
    .fe_clk      (fe_clk),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (rpt_ready),
    .ctl_clk     (ctl_clk),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  real ref_period_ns = 32.552;
  real given_period_ns;

  // The partition's configuration passes the main clock's period, and the
  // top's passes the reference's. The PLL makes the main clock at a quarter
  // of the reference period, so a period under 16 ns is taken as the main one.
  initial begin
    if ($value$plusargs("period_ns=%f", given_period_ns)) begin
      if (given_period_ns < 16.0)
        ref_period_ns = 4.0 * given_period_ns;
      else
        ref_period_ns = given_period_ns;
    end
    forever begin
      #(ref_period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  always #20.0 test_clk = ~test_clk;

  int ref_cycle  = 0;
  int main_cycle = 0;

  always @(posedge ref_clk)
    ref_cycle <= ref_cycle + 1;

  always @(posedge fe_clk)
    main_cycle <= main_cycle + 1;

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name    = "";
  string       case_folder  = "tests/cases";
  bit          ready_random = 1'b0;
  int          ready_seed   = 1;
  logic [31:0] ready_state  = 32'd1;

  logic [51:0] stim_mem   [0:STIM_WORDS-1];
  logic [51:0] expect_mem [0:EXPECT_WORDS-1];

  int          stim_count = 0;
  int          exp_count  = 0;
  logic [47:0] exp_report [0:EXPECT_WORDS-1];
  int          exp_check  [0:EXPECT_WORDS-1];
  int          group_count = 0;
  int          group_first [0:EXPECT_WORDS-1];
  int          group_last  [0:EXPECT_WORDS-1];
  int          check_end     [0:FINAL_CHECK];
  bit          check_defined [0:FINAL_CHECK];
  int          reg_count = 0;
  logic [7:0]  reg_check_addr  [0:REG_CHECKS-1];
  logic [15:0] reg_check_value [0:REG_CHECKS-1];
  int          candidate_first = 0;

  int          rx_count = 0;
  logic [47:0] rx_report [0:RX_WORDS-1];
  int          rx_cycle  [0:RX_WORDS-1];
  int          rx_last_cycle   = 0;
  int          groups_verified = 0;

  // Read by the bound checkers below
  bit lanes_idle            = 1'b0;
  int grid_checks           = 0;
  int coherent_written [0:7][0:7];

  int op_index         = 0;
  int progress_ref     = 0;
  bit checks_armed     = 1'b0;
  bit reset_op_active  = 1'b1;
  bit main_reset_known = 1'b0;
  int ack_ref          = 0;
  int ack_main         = 0;
  int restart_offset   = 0;
  bit main_run_seen    = 1'b0;

  // ==========================================================================
  // Failure and progress
  // ==========================================================================

  // BENCH FAIL is printed before $error because Verilator stops at the first
  // $error.
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (case %s, op %0d, clk_main cycle %0d, %0.1f ns)",
             reason, test_name, op_index, main_cycle, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  task automatic progress();
    progress_ref = ref_cycle;
  endtask

  always @(posedge ref_clk)
    if (ref_cycle - progress_ref > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no progress for %0d clk_ref cycles", WATCHDOG_CYCLES));

  // fe_clk may stop only where the bench clears PLL_CONTROL.ENABLE itself
  bit pll_stop_allowed = 1'b0;
  int main_seen        = 0;
  int main_still       = 0;

  always @(posedge ref_clk) begin
    #2.0;
    if (!checks_armed || pll_stop_allowed || main_cycle != main_seen)
      main_still = 0;
    else
      main_still = main_still + 1;
    main_seen = main_cycle;
    if (main_still > 2)
      fail("fe_clk stopped for 3 clk_ref cycles while the bench keeps the PLL enabled");
  end

  function automatic string report_text(input logic [47:0] report);
    return $sformatf("%012h (seq %0d start %0d hyp %0d peak %07h)",
                     report, report[47:40], report[39:34], report[33:27], report[26:0]);
  endfunction

  // ==========================================================================
  // Report monitor
  // ==========================================================================

  // rpt_valid and rpt_data are valid 3.738 ns after the edge of ctl_clk and
  // rpt_ready must be valid 4.4 ns after it, so both happen on the falling
  // edge. A report seen there with the new rpt_ready high is taken on the
  // next rising edge.
  bit          held_pending  = 1'b0;
  logic [47:0] held_data     = 48'd0;
  int          ready_hold    = 0;
  logic        ready_level   = 1'b1;
  bit          ready_low     = 1'b0;
  int          ready_release = 0;
  int          release_delay = -1;
  bit          ready_sparse  = 1'b0;

  // Random runs of rpt_ready from an xorshift32: high for 1 to 64 cycles,
  // low for 1 to 64 or, one time in eight, for up to 512, long enough to fill
  // the queue while results arrive.
  function automatic logic next_ready();
    logic [31:0] x;
    if (ready_hold == 0) begin
      x = ready_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      ready_state = x;
      ready_level = x[31];
      if (!ready_level && x[30:29] == 2'b00)
        ready_hold = 1 + int'(x[8:0]);
      else
        ready_hold = 1 + int'(x[5:0]);
    end
    ready_hold = ready_hold - 1;
    return ready_level;
  endfunction

  always @(negedge ctl_clk) begin
    if (checks_armed) begin
      if ($isunknown(rpt_valid))
        fail("rpt_valid is unknown after reset");
      if (rpt_valid === 1'b1 && $isunknown(rpt_data))
        fail("rpt_data is unknown while rpt_valid is high");
      if (rpt_valid === 1'b1 && (rst_n === 1'b0 || main_reset_known))
        fail("rpt_valid is high while the main domain is in reset");
      if (held_pending && !reset_op_active && (rpt_valid !== 1'b1 || rpt_data !== held_data))
        fail($sformatf("report %012h withdrawn or changed before its transfer", held_data));
    end

    if (ready_low && ready_release != 0 && main_cycle >= ready_release) begin
      ready_low     = 1'b0;
      ready_release = 0;
    end
    if (ready_low)
      rpt_ready = 1'b0;
    else if (ready_sparse)
      rpt_ready = (main_cycle % 8 == 0);
    else if (ready_random)
      rpt_ready = next_ready();
    else
      rpt_ready = 1'b1;

    // Outputs before the first reset are random in gate runs, so a report
    // counts only once the checks are armed after that reset.
    if (checks_armed && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      if (rx_count >= RX_WORDS)
        fail("more reports than the bench can hold");
      rx_report[rx_count] = rpt_data;
      rx_cycle[rx_count]  = main_cycle + 1;
      rx_count            = rx_count + 1;
      rx_last_cycle       = main_cycle + 1;
      figure_report(rpt_data[47:40], main_cycle + 1);
      progress();
    end

    held_pending = checks_armed && (rpt_valid === 1'b1) && (rpt_ready !== 1'b1);
    held_data    = rpt_data;
  end

  // ==========================================================================
  // Throughput figure
  // ==========================================================================

  // The bench numbers windows as the block does (0 after every main-domain
  // reset) and keeps, per window, the sampling edge of the last tone of its
  // final repetition and the edge of its last accepted report.
  int committed_repetitions = 1;
  int staged_repetitions    = 1;
  int window_seq            = 0;
  int window_next           = 0;
  int window_repetitions    = 1;
  int window_t              = 0;
  bit window_open           = 1'b0;
  int repetition_tones      = 0;
  int last_window_op        = -1;
  int last_window_reps      = 0;

  int figure_tone_cycle   [0:255];
  bit figure_tone_valid   [0:255];
  int figure_report_cycle [0:255];
  bit figure_report_valid [0:255];
  int figure_max      = -1;
  bit figure_unmapped = 1'b0;

  function automatic void figure_report(input logic [7:0] seq, input int cycle);
    figure_report_cycle[seq] = cycle;
    figure_report_valid[seq] = 1'b1;
  endfunction

  function automatic void figure_fold();
    for (int s = 0; s < 256; s++) begin
      if (figure_report_valid[s]) begin
        if (figure_tone_valid[s] && figure_report_cycle[s] > figure_tone_cycle[s]) begin
          if (figure_report_cycle[s] - figure_tone_cycle[s] > figure_max)
            figure_max = figure_report_cycle[s] - figure_tone_cycle[s];
        end else begin
          figure_unmapped = 1'b1;
        end
      end
      figure_report_valid[s] = 1'b0;
      figure_tone_valid[s]   = 1'b0;
    end
  endfunction

  function automatic void figure_main_reset();
    figure_fold();
    window_next      = 0;
    window_open      = 1'b0;
    repetition_tones = 0;
  endfunction

  function automatic void figure_tone(input logic first, input logic window, input int cycle);
    if (first) begin
      if (window && op_index < stim_count) begin
        last_window_op   = op_index;
        last_window_reps = committed_repetitions;
      end
      if (window) begin
        window_seq         = window_next;
        window_next        = (window_next + 1) % 256;
        window_repetitions = committed_repetitions;
        window_t           = 0;
        window_open        = 1'b1;
      end else begin
        window_t = window_t + 1;
      end
      repetition_tones = 0;
    end
    repetition_tones = repetition_tones + 1;
    if (window_open && repetition_tones == TONES_PER_REPETITION && window_t == window_repetitions - 1) begin
      figure_tone_cycle[window_seq] = cycle;
      figure_tone_valid[window_seq] = 1'b1;
    end
  endfunction

  function automatic void figure_register(input logic [7:0] addr, input logic [15:0] data);
    if (addr == ADDR_REPETITIONS)
      staged_repetitions = int'(data[6:0]) + 1;
    if (addr == ADDR_COMMIT && data[0])
      committed_repetitions = staged_repetitions;
  endfunction

  // ==========================================================================
  // Register host
  // ==========================================================================

  // reg_* inputs must be valid 16.0 ns after the edge of clk_ref and reg_ack
  // and reg_rdata are valid 16.552 ns after it, so the host drives 1 ns after
  // a rising edge and samples three quarters of a period after it.
  task automatic host_drive_point();
    @(posedge ref_clk);
    #1.0;
  endtask

  // The clk_main edge that falls on the sampling clk_ref edge is counted
  // 1 ns after it, clear of the race between the two clocks.
  int sample_main = 0;

  task automatic host_sample_point();
    @(posedge ref_clk);
    #1.0;
    sample_main = main_cycle;
    #(0.75 * ref_period_ns - 1.0);
  endtask

  task automatic reg_raise(input logic we, input logic [7:0] addr, input logic [15:0] wdata);
    if (reg_ack !== 1'b0 && checks_armed)
      fail($sformatf("reg_ack is %b before a new request", reg_ack));
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    if (release_delay >= 0) begin
      ready_release = main_cycle + release_delay;
      release_delay = -1;
    end
  endtask

  task automatic reg_finish(output logic [15:0] rdata, input int ack_min, input int ack_max);
    int waited;
    waited = 0;
    do begin
      host_sample_point();
      waited = waited + 1;
      if (waited > ack_max)
        fail($sformatf("no reg_ack within %0d clk_ref edges for a %s of address %02h",
                       ack_max, reg_we ? "write" : "read", reg_addr));
    end while (reg_ack !== 1'b1);
    if (waited < ack_min)
      fail($sformatf("reg_ack after %0d clk_ref edges for address %02h, earlier than the port allows",
                     waited, reg_addr));

    rdata    = reg_rdata;
    ack_ref  = ref_cycle;
    ack_main = sample_main;
    if (restart_offset > 0) begin
      restart_at(ack_main + restart_offset);
      restart_offset = 0;
    end
    if (!reg_we && reg_addr == ADDR_STATUS && rdata[STATUS_MAIN_RESET] === 1'b0)
      main_run_seen = 1'b1;
    if ($isunknown(rdata))
      fail($sformatf("reg_rdata unknown at address %02h", reg_addr));
    if (reg_we && rdata !== 16'd0)
      fail($sformatf("reg_rdata is %04h for a write, not 0", rdata));

    host_drive_point();
    reg_req = 1'b0;
    waited  = 0;
    do begin
      host_sample_point();
      waited = waited + 1;
      if (waited > ACK_MAX)
        fail($sformatf("reg_ack stays high %0d clk_ref edges after reg_req fell at address %02h",
                       ACK_MAX, reg_addr));
    end while (reg_ack !== 1'b0);
    progress();
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] rdata;
    host_drive_point();
    reg_raise(1'b1, addr, data);
    reg_finish(rdata, ACK_MIN, ACK_MAX);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    host_drive_point();
    reg_raise(1'b0, addr, 16'd0);
    reg_finish(data, ACK_MIN, ACK_MAX);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [15:0] mask,
                             input logic [15:0] value, input string what);
    logic [15:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: address %02h reads %04h, expected %04h under mask %04h",
                     what, addr, data, value, mask));
  endtask

  task automatic poll_main_reset(input logic level, input string what);
    logic [15:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls = polls + 1;
      if (polls > POLL_LIMIT)
        fail($sformatf("%s: STATUS.MAIN_RESET never read %0d", what, level));
    end while (data[STATUS_MAIN_RESET] !== level);
    if (level == 1'b0 && data[STATUS_RESET_SEEN] !== 1'b1)
      fail($sformatf("%s: STATUS.RESET_SEEN is 0 after a main-domain reset (STATUS %04h)", what, data));
  endtask

  // Polls a register until it reads value under mask, within cycles clk_ref
  // cycles of the call
  task automatic poll_register(input logic [7:0] addr, input logic [15:0] mask,
                               input logic [15:0] value, input int cycles, input string what);
    logic [15:0] data;
    int          start;
    start = ref_cycle;
    do begin
      reg_read(addr, data);
      if (ref_cycle - start > cycles)
        fail($sformatf("%s: address %02h reads %04h, not %04h under mask %04h, after %0d clk_ref cycles",
                       what, addr, data, value, mask, cycles));
    end while ((data & mask) !== (value & mask));
  endtask

  // ==========================================================================
  // Tone driver
  // ==========================================================================

  // tone_* must be valid 3.3 ns after the edge of fe_clk, so tones change
  // 1 ns after a rising edge and the block takes them on the next one.
  task automatic tone_point();
    @(posedge fe_clk);
    #1.0;
  endtask

  task automatic tone_cycle(input logic valid, input logic first, input logic window,
                            input logic [31:0] data);
    tone_point();
    tone_valid  = valid;
    tone_first  = valid & first;
    tone_window = valid & window;
    tone_data   = valid ? data : 32'd0;
    if (valid)
      figure_tone(first, window, main_cycle + 1);
  endtask

  task automatic tone_quiet();
    if (tone_valid)
      tone_cycle(1'b0, 1'b0, 1'b0, 32'd0);
  endtask

  // A partial repetition with large tones. The block must ignore it, or the
  // next repetition would count a framing error.
  task automatic junk_tone(input int index);
    tone_valid  = 1'b1;
    tone_first  = (index == 0);
    tone_window = 1'b0;
    tone_data   = 32'h7FF0_8010 ^ (index << 4);
  endtask

  task automatic tone_off();
    tone_valid  = 1'b0;
    tone_first  = 1'b0;
    tone_window = 1'b0;
    tone_data   = 32'd0;
  endtask

  // ==========================================================================
  // Background tone bursts
  // ==========================================================================

  // Bursts that run beside a register poll. Verilator fails on fork in the
  // sign-off build, so a separate process serves them.
  bit junk_armed    = 1'b0;
  int junk_from     = 0;
  int junk_until    = 0;
  int junk_index    = 0;
  int junk_sent     = 0;
  bit partial_armed = 1'b0;
  int partial_count = 0;
  int partial_index = 0;

  always @(posedge fe_clk) begin
    #1.0;
    if (junk_armed) begin
      if (ref_cycle >= junk_until) begin
        tone_off();
        main_reset_known = 1'b0;
        junk_armed       = 1'b0;
        junk_sent        = junk_index;
        junk_index       = 0;
      end else if (ref_cycle >= junk_from) begin
        main_reset_known = 1'b1;
        junk_tone(junk_index);
        junk_index = junk_index + 1;
      end
    end

    // A repetition starts on the first fe_clk edge after a read shows
    // MAIN_RESET low. Each one is cut short by the next tone_first, so the
    // framing errors count exactly the repetitions that the block took.
    if (partial_armed && main_run_seen) begin
      if (partial_index < 8 * (partial_count + 1)) begin
        tone_valid    = 1'b1;
        tone_first    = (partial_index % 8 == 0);
        tone_window   = (partial_index == 0);
        tone_data     = 32'h0100_0300 + 32'(partial_index);
        partial_index = partial_index + 1;
      end else begin
        tone_off();
        partial_armed = 1'b0;
        partial_index = 0;
      end
    end
  end

  task automatic partial_repetitions(input int count);
    main_run_seen = 1'b0;
    partial_count = count;
    partial_armed = 1'b1;
  endtask

  task automatic wait_partial();
    while (partial_armed)
      tone_point();
  endtask

  // ==========================================================================
  // Window stream
  // ==========================================================================

  // Sends the case's last window in the background, one tone per clk_main
  // edge and the usual gap after each repetition. A restart names the
  // clk_main edge that must take the window's first tone, the first edge
  // after a reset releases. The edges before it carry a stray tone_first
  // with tone_window, which the block must ignore while in reset. Were the
  // reset released one edge earlier, the last stray would open a repetition
  // and the real tone_first would count a framing error. Were it released
  // later, the window would be lost. Either shows in the phase's checks.
  localparam int RESTART_STRAYS = 16;

  bit stream_armed   = 1'b0;
  int stream_op      = 0;
  int stream_tones   = 0;
  int stream_gap     = 0;
  int restart_edge   = 0;
  int restart_from   = 0;
  int restart_strays = 0;
  int restart_rx     = 0;

  always @(posedge fe_clk) begin
    #1.0;
    if (restart_edge != 0 && main_cycle + 1 >= restart_from) begin
      if (main_cycle + 1 < restart_edge) begin
        stream_armed     = 1'b0;
        main_reset_known = 1'b1;
        tone_valid       = 1'b1;
        tone_first       = 1'b1;
        tone_window      = 1'b1;
        tone_data        = 32'h7FF0_8010 ^ 32'(main_cycle);
        restart_strays   = restart_strays + 1;
      end else begin
        if (main_cycle + 1 != restart_edge)
          fail($sformatf("the stream missed clk_main edge %0d", restart_edge));
        if (restart_strays == 0)
          fail($sformatf("no stray tone_first before clk_main edge %0d", restart_edge));
        main_reset_known = 1'b0;
        ready_low        = 1'b0;
        ready_sparse     = 1'b0;
        restart_rx       = rx_count;
        restart_edge     = 0;
        stream_start();
      end
    end

    if (stream_armed) begin
      if (stream_gap > 0) begin
        tone_off();
        stream_gap = stream_gap - 1;
      end else if (stream_tones == last_window_reps * TONES_PER_REPETITION) begin
        tone_off();
        stream_armed = 1'b0;
      end else begin
        while (stim_mem[stream_op][51:48] != OP_TONE)
          stream_op = stream_op + 1;
        tone_valid   = 1'b1;
        tone_first   = stim_mem[stream_op][32];
        tone_window  = stim_mem[stream_op][33];
        tone_data    = stim_mem[stream_op][31:0];
        stream_op    = stream_op + 1;
        stream_tones = stream_tones + 1;
        if (stream_tones % TONES_PER_REPETITION == 0 && stream_tones < last_window_reps * TONES_PER_REPETITION)
          stream_gap = 5400;
      end
    end
  end

  function automatic void stream_start();
    stream_op    = last_window_op;
    stream_tones = 0;
    stream_gap   = 0;
    stream_armed = 1'b1;
  endfunction

  task automatic restart_at(input int edge_number);
    if (main_cycle + 2 > edge_number)
      fail($sformatf("restart at clk_main edge %0d asked at edge %0d, too late", edge_number, main_cycle));
    restart_strays = 0;
    restart_from   = edge_number - RESTART_STRAYS;
    restart_edge   = edge_number;
  endtask

  task automatic wait_stream();
    while (stream_armed || restart_edge != 0)
      tone_point();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A chip reset in mid-run first abandons an access whose reg_ack is high.
  // During the reset a write request and tones must be ignored. Then a read of
  // ID is raised on the first clk_ref edge after rst_n rises.
  task automatic chip_reset(input int cycles);
    logic [15:0] data;
    int          waited;
    int          running_from;
    bit          midrun;

    midrun = checks_armed;
    tone_quiet();
    reset_op_active = 1'b1;
    figure_main_reset();
    committed_repetitions = 1;
    staged_repetitions    = 1;

    if (midrun) begin
      host_drive_point();
      reg_raise(1'b0, ADDR_ID, 16'd0);
      waited = 0;
      do begin
        host_sample_point();
        waited = waited + 1;
        if (waited > ACK_MAX)
          fail("no reg_ack for the access before the chip reset");
      end while (reg_ack !== 1'b1);
    end

    host_drive_point();
    rst_n        = 1'b0;
    running_from = main_cycle;
    #0.5;
    if (midrun && (reg_ack !== 1'b0 || rpt_valid !== 1'b0))
      fail($sformatf("reg_ack %b and rpt_valid %b do not fall with rst_n", reg_ack, rpt_valid));

    host_drive_point();
    reg_req = 1'b0;
    host_drive_point();
    reg_raise(1'b1, ADDR_THRESHOLD, 16'h1234);
    tone_valid  = 1'b1;
    tone_first  = 1'b1;
    tone_window = 1'b1;
    tone_data   = 32'h7FFF_7FFF;
    repeat (2) host_drive_point();
    reg_req = 1'b0;
    tone_off();
    repeat (cycles) host_drive_point();
    if (midrun && main_cycle - running_from < 4 * cycles)
      fail($sformatf("fe_clk ran %0d cycles during the chip reset", main_cycle - running_from));

    host_drive_point();
    rst_n = 1'b1;
    host_drive_point();
    reg_raise(1'b0, ADDR_ID, 16'd0);
    reg_finish(data, FIRST_ACK_MIN, FIRST_ACK_MAX);
    if (data !== ID_VALUE)
      fail($sformatf("first access after chip reset: ID reads %04h, expected %04h", data, ID_VALUE));
    checks_armed = 1'b1;

    expect_read(ADDR_CONTROL,        16'hFFFF, 16'h0000, "CONTROL after chip reset");
    expect_read(ADDR_STATUS,         16'hFFFC, 16'h0004, "STATUS after chip reset");
    expect_read(ADDR_PLL_CONTROL,    16'hFFFF, 16'h0081, "PLL_CONTROL after chip reset");
    expect_read(ADDR_REPETITIONS,    16'hFFFF, 16'h0000, "REPETITIONS after chip reset");
    expect_read(ADDR_SHIFTS,         16'hFFFF, 16'h0003, "SHIFTS after chip reset");
    expect_read(ADDR_CELL_ID,        16'hFFFF, 16'h0000, "CELL_ID after chip reset");
    expect_read(ADDR_THRESHOLD,      16'hFFFF, 16'h0030, "THRESHOLD after chip reset (write during reset)");
    expect_read(ADDR_COMMIT,         16'hFFFF, 16'h0000, "COMMIT after chip reset");
    expect_read(ADDR_REVISION,       16'hFFFF, REVISION_VALUE, "REVISION after chip reset");
    expect_read(ADDR_DROP_TONES,     16'hFFFF, 16'h0000, "DROP_TONES after chip reset");
    expect_read(ADDR_FRAMING_ERRORS, 16'hFFFF, 16'h0000, "FRAMING_ERRORS after chip reset");
    expect_read(ADDR_LOST_WINDOWS,   16'hFFFF, 16'h0000, "LOST_WINDOWS after chip reset");
    expect_read(ADDR_DROP_REPORTS,   16'hFFFF, 16'h0000, "DROP_REPORTS after chip reset");
    expect_read(ADDR_WINDOWS_DONE,   16'hFFFF, 16'h0000, "WINDOWS_DONE after chip reset");

    wait_main_ready("chip reset");
    reset_op_active = 1'b0;
  endtask

  task automatic wait_main_ready(input string what);
    logic [15:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls = polls + 1;
      if (polls > POLL_LIMIT)
        fail($sformatf("%s: main domain not ready, STATUS %04h", what, data));
    end while (data[STATUS_MAIN_RESET] !== 1'b0 || data[STATUS_PLL_LOCK] !== 1'b1);
  endtask

  task automatic soft_reset();
    tone_quiet();
    reset_op_active = 1'b1;
    reg_write(ADDR_CONTROL, 16'h0001);
    poll_main_reset(1'b1, "soft reset");
    main_reset_known = 1'b1;
    figure_main_reset();

    for (int i = 0; i < 48; i++) begin
      tone_point();
      junk_tone(i);
    end
    tone_cycle(1'b0, 1'b0, 1'b0, 32'd0);
    main_reset_known = 1'b0;

    reg_write(ADDR_CONTROL, 16'h0000);
    poll_main_reset(1'b0, "soft reset");
    reset_op_active = 1'b0;
    $display("soft reset at clk_main cycle %0d, 48 tones sent in reset", main_cycle);
  endtask

  // The trim write drops LOCK no later than its acknowledge, and LOCK stays
  // low for 16 clk_ref cycles, so junk tones from 3 to 10 cycles after the
  // acknowledge fall inside the main-domain reset. The status poll runs
  // meanwhile, because it must see the short reset.
  task automatic lock_loss();
    logic [15:0] data;
    tone_quiet();
    reset_op_active = 1'b1;
    reg_read(ADDR_PLL_CONTROL, data);
    reg_write(ADDR_PLL_CONTROL, data ^ 16'h0010);
    junk_from  = ack_ref + 3;
    junk_until = ack_ref + 10;
    junk_armed = 1'b1;
    poll_main_reset(1'b1, "lock loss");
    while (junk_armed)
      tone_point();
    figure_main_reset();
    poll_main_reset(1'b0, "lock loss");
    reset_op_active = 1'b0;
    $display("lock loss at clk_main cycle %0d, %0d tones sent in reset", main_cycle, junk_sent);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_case();
    int          fd;
    logic [3:0]  kind;
    logic [47:0] value;
    int          pending;
    int          checkpoint;
    bit          named;

    for (int i = 0; i < STIM_WORDS; i++)
      stim_mem[i] = NO_WORD;
    for (int i = 0; i < EXPECT_WORDS; i++)
      expect_mem[i] = NO_WORD;
    for (int k = 0; k <= FINAL_CHECK; k++) begin
      check_end[k]     = 0;
      check_defined[k] = 1'b0;
    end

    fd = $fopen({case_folder, "/", test_name, ".stim"}, "r");
    if (fd == 0)
      fail({"missing ", case_folder, "/", test_name, ".stim"});
    $fclose(fd);
    fd = $fopen({case_folder, "/", test_name, ".expect"}, "r");
    if (fd == 0)
      fail({"missing ", case_folder, "/", test_name, ".expect"});
    $fclose(fd);

    $readmemh({case_folder, "/", test_name, ".stim"}, stim_mem);
    $readmemh({case_folder, "/", test_name, ".expect"}, expect_mem);

    stim_count = 0;
    while (stim_count < STIM_WORDS && stim_mem[stim_count][51:48] != OP_END) begin
      if (stim_mem[stim_count] === NO_WORD || $isunknown(stim_mem[stim_count]))
        fail($sformatf("stimulus word %0d is missing or not hexadecimal (no END?)", stim_count));
      stim_count = stim_count + 1;
    end
    if (stim_count == STIM_WORDS)
      fail("stimulus has no END");

    exp_count = 0;
    reg_count = 0;
    pending   = 0;
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      if (expect_mem[i] === NO_WORD || $isunknown(expect_mem[i]))
        fail($sformatf("expect word %0d is missing or not hexadecimal (no END?)", i));
      kind  = expect_mem[i][51:48];
      value = expect_mem[i][47:0];
      if (kind == KIND_END)
        break;
      case (kind)
        KIND_REPORT: begin
          exp_report[exp_count] = value;
          exp_check[exp_count]  = FINAL_CHECK;
          exp_count             = exp_count + 1;
        end
        KIND_CHECKPOINT: begin
          checkpoint = int'(value[7:0]);
          if (check_defined[checkpoint])
            fail($sformatf("checkpoint %0d defined twice", checkpoint));
          for (int j = pending; j < exp_count; j++)
            exp_check[j] = checkpoint;
          pending                   = exp_count;
          check_end[checkpoint]     = exp_count;
          check_defined[checkpoint] = 1'b1;
        end
        KIND_REGISTER: begin
          if (reg_count == REG_CHECKS)
            fail("too many REGISTER entries");
          reg_check_addr[reg_count]  = value[39:32];
          reg_check_value[reg_count] = value[15:0];
          reg_count                  = reg_count + 1;
        end
        default:
          fail($sformatf("expect word %0d has unknown kind %0d", i, kind));
      endcase
      if (i == EXPECT_WORDS - 1)
        fail("expect file has no END");
    end
    check_end[FINAL_CHECK]     = exp_count;
    check_defined[FINAL_CHECK] = 1'b1;

    // Windows: runs of equal checkpoint and seq
    group_count = 0;
    for (int i = 0; i < exp_count; i++) begin
      if (i == 0 || exp_check[i] != exp_check[i-1] || exp_report[i][47:40] != exp_report[i-1][47:40]) begin
        group_first[group_count] = i;
        group_count              = group_count + 1;
      end
      group_last[group_count-1] = i;
    end

    // Checkpoints that no CHECK names hold candidates when rpt_ready is random
    candidate_first = exp_count;
    if (ready_random) begin
      for (int i = exp_count - 1; i >= 0; i--) begin
        named = 1'b0;
        for (int j = 0; j < stim_count && !named; j++)
          if (stim_mem[j][51:48] == OP_CHECK && int'(stim_mem[j][7:0]) == exp_check[i])
            named = 1'b1;
        if (named)
          break;
        candidate_first = i;
      end
    end

    $display("case %s: %0d stimulus words, %0d expected reports in %0d windows, %0d registers",
             test_name, stim_count, exp_count, group_count, reg_count);
  endtask

  // ==========================================================================
  // Report comparison
  // ==========================================================================

  // Compares received reports against every expected window that ends before
  // expected report number upto. Windows are taken in order, and the reports
  // inside one window as a multiset.
  function automatic int compare_windows(input int upto, input string where);
    int errors;
    int first;
    int last;
    bit used [];
    bit found;
    errors = 0;
    while (groups_verified < group_count && group_last[groups_verified] < upto && errors == 0) begin
      first = group_first[groups_verified];
      last  = group_last[groups_verified];
      if (rx_count <= last) begin
        errors = errors + 1;
        $display("MISMATCH %s: window seq %0d of checkpoint %0d has %0d of %0d reports",
                 where, exp_report[first][47:40], exp_check[first],
                 (rx_count > first) ? rx_count - first : 0, last - first + 1);
        for (int j = first; j <= last && j < first + 8; j++)
          $display("  expected %s", report_text(exp_report[j]));
        break;
      end
      used = new[last - first + 1];
      for (int r = first; r <= last; r++) begin
        found = 1'b0;
        for (int j = first; j <= last && !found; j++) begin
          if (!used[j - first] && exp_report[j] === rx_report[r]) begin
            used[j - first] = 1'b1;
            found           = 1'b1;
          end
        end
        if (!found) begin
          errors = errors + 1;
          if (errors <= 4)
            $display("MISMATCH %s: report %0d at clk_main cycle %0d, %s, is not expected in window seq %0d of checkpoint %0d",
                     where, r, rx_cycle[r], report_text(rx_report[r]),
                     exp_report[first][47:40], exp_check[first]);
        end
      end
      if (errors != 0) begin
        for (int j = first; j <= last; j++)
          if (!used[j - first])
            $display("  missing %s", report_text(exp_report[j]));
      end
      groups_verified = groups_verified + 1;
    end
    return errors;
  endfunction

  task automatic check_reports(input int upto, input bit exact, input string where);
    int errors;
    errors = compare_windows(upto, where);
    if (errors == 0 && rx_count < upto) begin
      errors = 1;
      $display("MISMATCH %s: %0d reports received, %0d expected", where, rx_count, upto);
    end
    if (errors == 0 && exact && rx_count > upto) begin
      errors = 1;
      $display("MISMATCH %s: %0d reports received, %0d expected, first extra:", where, rx_count, upto);
      $display("  received %s at clk_main cycle %0d", report_text(rx_report[upto]), rx_cycle[upto]);
    end
    if (errors != 0)
      fail({"reports differ at ", where});
  endtask

  task automatic wait_reports(input int target, input string where);
    int start;
    start = main_cycle;
    while (rx_count < target) begin
      @(negedge ctl_clk);
      if (main_cycle - ((rx_last_cycle > start) ? rx_last_cycle : start) > QUIET_MAIN) begin
        $display("%s: %0d of %0d reports after %0d quiet clk_main cycles", where, rx_count, target, QUIET_MAIN);
        check_reports(target, 1'b0, where);
      end
      if (main_cycle % 1024 == 0)
        progress();
    end
  endtask

  function automatic int next_check_target(input int from);
    for (int i = from; i < stim_count; i++)
      if (stim_mem[i][51:48] == OP_CHECK)
        return check_end[int'(stim_mem[i][7:0])];
    return exp_count;
  endfunction

  // ==========================================================================
  // End of the case
  // ==========================================================================

  logic [15:0] reg_read_value [0:REG_CHECKS-1];

  task automatic read_checked_registers(output int errors);
    logic [15:0] data;
    errors = 0;
    for (int i = 0; i < reg_count; i++) begin
      reg_read(reg_check_addr[i], data);
      reg_read_value[i] = data;
      if (data !== reg_check_value[i])
        errors = errors + 1;
    end
  endtask

  // The counters settle only when the last window has been processed, which
  // for a case without reports is the only sign that it is over.
  task automatic end_of_case();
    int start;
    int errors;

    tone_quiet();
    wait_reports(candidate_first, "END");

    start = main_cycle;
    do
      read_checked_registers(errors);
    while (errors != 0 && main_cycle - start < QUIET_MAIN);

    // Every window is done and every report out, so no lane clock may run
    lanes_idle = 1'b1;
    repeat (SETTLE_MAIN) @(negedge ctl_clk);
    lanes_idle = 1'b0;
    read_checked_registers(errors);
    for (int i = 0; i < reg_count; i++)
      if (reg_read_value[i] !== reg_check_value[i])
        $display("MISMATCH END: register %02h reads %04h, expected %04h",
                 reg_check_addr[i], reg_read_value[i], reg_check_value[i]);
    if (errors != 0)
      fail("registers differ at END");

    if (candidate_first == exp_count)
      check_reports(exp_count, 1'b1, "END");
    else
      check_candidates();
  endtask

  // With rpt_ready at random the queue may drop reports. Reports of the
  // checkpoints that no CHECK names are candidates: each may arrive once, and
  // those received plus DROP_REPORTS must equal their number.
  task automatic check_candidates();
    logic [15:0] dropped;
    bit          used [];
    bit          found;
    int          errors;
    check_reports(candidate_first, 1'b0, "END");
    reg_read(ADDR_DROP_REPORTS, dropped);
    used   = new[exp_count - candidate_first];
    errors = 0;
    for (int r = candidate_first; r < rx_count; r++) begin
      found = 1'b0;
      for (int j = candidate_first; j < exp_count && !found; j++) begin
        if (!used[j - candidate_first] && exp_report[j] === rx_report[r]) begin
          used[j - candidate_first] = 1'b1;
          found                     = 1'b1;
        end
      end
      if (!found) begin
        errors = errors + 1;
        $display("MISMATCH END: report %0d at clk_main cycle %0d, %s, is no candidate or came twice",
                 r, rx_cycle[r], report_text(rx_report[r]));
      end
    end
    if (rx_count - candidate_first + int'(dropped) != exp_count - candidate_first) begin
      errors = errors + 1;
      $display("MISMATCH END: %0d candidate reports received and DROP_REPORTS %0d, expected %0d in all",
               rx_count - candidate_first, dropped, exp_count - candidate_first);
    end
    if (errors != 0)
      fail("candidate reports differ at END");
    $display("candidates: %0d received, %0d dropped, of %0d", rx_count - candidate_first, dropped,
             exp_count - candidate_first);
  endtask

  // ==========================================================================
  // Replays of the last window
  // ==========================================================================

  // The last window of the case is sent again after a soft reset, which
  // brings its seq back to 0, with the committed set that the case left.
  task automatic replay_last_window();
    int tones;
    int op;
    tones = 0;
    op    = last_window_op;
    while (tones < last_window_reps * TONES_PER_REPETITION) begin
      if (stim_mem[op][51:48] == OP_TONE) begin
        tone_cycle(1'b1, stim_mem[op][32], stim_mem[op][33], stim_mem[op][31:0]);
        tones = tones + 1;
        if (tones % TONES_PER_REPETITION == 0)
          repeat (5400) tone_cycle(1'b0, 1'b0, 1'b0, 32'd0);
      end
      op = op + 1;
    end
  endtask

  task automatic check_replay();
    for (int i = stim_count - 1; i > last_window_op; i--)
      if (stim_mem[i][51:48] == OP_REG_WRITE && stim_mem[i][39:32] == ADDR_COMMIT)
        fail("the last window cannot be sent again, a commit follows it");
    if (last_window_op < 0 || last_window_reps > 4)
      fail("the case has no short last window to send again");
  endtask

  task automatic wait_window_done(input logic [15:0] done_before, input string what);
    logic [15:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_WINDOWS_DONE, data);
      polls = polls + 1;
      if (polls > POLL_LIMIT)
        fail($sformatf("%s: WINDOWS_DONE stays %04h", what, data));
    end while (data === done_before);
    repeat (400) @(negedge ctl_clk);
  endtask

  task automatic soft_reset_quiet();
    reset_op_active = 1'b1;
    reg_write(ADDR_CONTROL, 16'h0001);
    poll_main_reset(1'b1, "soft reset before a replay");
    reg_write(ADDR_CONTROL, 16'h0000);
    poll_main_reset(1'b0, "soft reset before a replay");
    reset_op_active = 1'b0;
  endtask

  // In the reset cases the window is sent twice. The first pass gives its
  // reports. In the second they wait in the queue with rpt_ready low, and the
  // reset of the run's kind comes as rpt_ready rises. Every report taken then
  // must be one of the first pass, taken once, and none may follow the reset.
  // rpt_ready rises a set number of clk_main cycles after the request of the
  // write that asks for the reset, so that the queue empties just as the
  // request reaches clk_main.
  int release_cycles = 14;

  task automatic reset_with_reports(input bit lock);
    logic [47:0] reference [0:63];
    bit          taken     [0:63];
    logic [15:0] done_before;
    logic [15:0] data;
    int          count;
    int          first;
    int          quiet_from;
    bit          found;

    check_replay();

    // Reference pass
    soft_reset_quiet();
    reg_read(ADDR_WINDOWS_DONE, done_before);
    first = rx_count;
    replay_last_window();
    wait_window_done(done_before, "reference pass");
    count = rx_count - first;
    if (count == 0 || count > 64)
      fail($sformatf("reference pass gave %0d reports", count));
    for (int i = 0; i < count; i++) begin
      reference[i] = rx_report[first + i];
      taken[i]     = 1'b0;
    end

    // Queued pass
    soft_reset_quiet();
    reg_read(ADDR_WINDOWS_DONE, done_before);
    ready_low = 1'b1;
    first     = rx_count;
    replay_last_window();
    wait_window_done(done_before, "queued pass");
    @(negedge ctl_clk);
    if (rpt_valid !== 1'b1)
      fail("no report waits in the queue with rpt_ready low");

    // Reset while reports leave
    reset_op_active = 1'b1;
    if (lock) begin
      reg_read(ADDR_PLL_CONTROL, data);
      release_delay = release_cycles;
      reg_write(ADDR_PLL_CONTROL, data ^ 16'h0010);
    end else begin
      release_delay = release_cycles;
      reg_write(ADDR_CONTROL, 16'h0001);
    end
    poll_main_reset(1'b1, "reset with reports queued");
    quiet_from = rx_count;
    if (!lock)
      reg_write(ADDR_CONTROL, 16'h0000);
    poll_main_reset(1'b0, "reset with reports queued");
    repeat (1000) @(negedge ctl_clk);
    reset_op_active = 1'b0;
    if (ready_low)
      fail("rpt_ready was never released");

    for (int r = first; r < rx_count; r++) begin
      found = 1'b0;
      for (int j = 0; j < count && !found; j++) begin
        if (!taken[j] && reference[j] === rx_report[r]) begin
          taken[j] = 1'b1;
          found    = 1'b1;
        end
      end
      if (!found)
        fail($sformatf("report %s taken around a reset is not one of the window's or came twice",
                       report_text(rx_report[r])));
    end
    if (rx_count != quiet_from)
      fail($sformatf("%0d reports taken after STATUS.MAIN_RESET read 1", rx_count - quiet_from));
    if (lock)
      $display("lock loss with reports queued: %0d of %0d taken", rx_count - first, count);
    else
      $display("soft reset with reports queued: %0d of %0d taken", rx_count - first, count);
  endtask

  // With rpt_ready held low a window of more than 16 detections leaves 16
  // reports in the queue, counting the one on rpt_data, and drops the rest.
  task automatic queue_capacity();
    logic [7:0]  seq;
    logic [47:0] window [0:63];
    bit          taken  [0:63];
    logic [15:0] done_before;
    int          count;
    int          first;
    bit          found;

    check_replay();
    seq   = exp_report[exp_count - 1][47:40];
    count = 0;
    for (int i = 0; i < exp_count; i++) begin
      if (exp_report[i][47:40] == seq && count < 64) begin
        window[count] = exp_report[i];
        taken[count]  = 1'b0;
        count         = count + 1;
      end
    end
    if (count <= QUEUE_REPORTS)
      fail($sformatf("the last window has %0d detections, too few to fill the queue", count));

    soft_reset_quiet();
    reg_read(ADDR_WINDOWS_DONE, done_before);
    ready_low = 1'b1;
    first     = rx_count;
    replay_last_window();
    wait_window_done(done_before, "full queue");
    poll_register(ADDR_DROP_REPORTS, 16'hFFFF, 16'(count - QUEUE_REPORTS), SHADOW_CYCLES,
                  "DROP_REPORTS with the queue full");
    if (rx_count != first)
      fail("a report was taken with rpt_ready low");
    ready_low = 1'b0;
    repeat (400) @(negedge ctl_clk);

    if (rx_count - first != QUEUE_REPORTS)
      fail($sformatf("%0d reports left the full queue, expected %0d", rx_count - first, QUEUE_REPORTS));
    for (int r = first; r < rx_count; r++) begin
      found = 1'b0;
      for (int j = 0; j < count && !found; j++) begin
        if (!taken[j] && window[j][39:0] === rx_report[r][39:0] && rx_report[r][47:40] === 8'd0) begin
          taken[j] = 1'b1;
          found    = 1'b1;
        end
      end
      if (!found)
        fail($sformatf("report %s from the full queue is not one of the window's or came twice",
                       report_text(rx_report[r])));
    end
    expect_read(ADDR_DROP_REPORTS, 16'hFFFF, 16'(count - QUEUE_REPORTS), "DROP_REPORTS after the queue emptied");
    $display("full queue: %0d of %0d reports kept, %0d dropped", QUEUE_REPORTS, count, count - QUEUE_REPORTS);
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  // Each reset kind is asserted in four situations of the case's last
  // window, which runs on the reset values of the committed set. The same
  // window then starts on the first clk_main edge after the release, and a
  // register access is made at the first clk_ref edge that the port takes.
  localparam int RESET_SOFT = 0;
  localparam int RESET_LOCK = 1;
  localparam int RESET_CHIP = 2;

  localparam int DURING_TONES    = 0;
  localparam int DURING_LANES    = 1;
  localparam int DURING_HELD     = 2;
  localparam int DURING_TOGGLING = 3;

  // Release edges, in clk_main edges after the clk_main edge that falls on
  // the clk_ref edge of the acknowledge (soft reset, lock loss), or after
  // the one before rst_n rises (chip reset). The window's first tone goes on
  // the edge after, and the strays before it prove the count.
  localparam int SOFT_RELEASE = 5;
  localparam int LOCK_RELEASE = 68;
  localparam int CHIP_RELEASE = 7;

  // The clk_ref edge that takes the request may fall at most three clk_main
  // edges after the release edge.
  localparam int MAIN_PER_REF = 4;

  localparam int WINDOW_POLLS = 600;

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_SOFT: return "soft reset";
      RESET_LOCK: return "lock loss";
      default:    return "chip reset";
    endcase
  endfunction

  function automatic string situation_name(input int situation);
    case (situation)
      DURING_TONES: return "tones stream";
      DURING_LANES: return "the lanes accumulate";
      DURING_HELD:  return "a report is held with rpt_ready low";
      default:      return "a report is held with rpt_ready toggling";
    endcase
  endfunction

  logic [47:0] midrun_window [0:63];
  bit          midrun_taken  [0:63];
  int          midrun_count  = 0;

  // A report of the window not yet taken: its fields and, unless seq is
  // negative, its seq
  function automatic int window_match(input logic [47:0] report, input int seq);
    for (int j = 0; j < midrun_count; j++)
      if (!midrun_taken[j] && midrun_window[j][39:0] === report[39:0] && (seq < 0 || int'(report[47:40]) == seq))
        return j;
    return -1;
  endfunction

  task automatic midrun_reset(input int kind, input int situation);
    logic [15:0] data;
    logic [15:0] pll;
    logic [15:0] done_before;
    int          count;
    int          first;
    int          old_seq;
    int          release_edge;
    int          polls;
    int          start;
    int          index;
    string       what;

    what = $sformatf("%s while %s", reset_name(kind), situation_name(situation));
    count = 0;
    for (int i = group_first[group_count - 1]; i <= group_last[group_count - 1]; i++) begin
      midrun_window[count] = exp_report[i];
      midrun_taken[count]  = 1'b0;
      count                = count + 1;
    end
    midrun_count = count;
    if (count == 0 || count > QUEUE_REPORTS)
      fail($sformatf("%s: the last window has %0d reports", what, count));

    // Window before the reset
    reg_read(ADDR_WINDOWS_DONE, done_before);
    first = rx_count;
    if (situation == DURING_HELD)
      ready_low = 1'b1;
    if (situation == DURING_TOGGLING)
      ready_sparse = 1'b1;
    stream_start();
    case (situation)
      DURING_TONES: begin
        while (stream_tones < 100)
          tone_point();
      end
      DURING_LANES: begin
        wait_stream();
        repeat (1000) tone_point();
        expect_read(ADDR_STATUS, 16'h0008, 16'h0008, {what, ": WINDOW_OPEN before the reset"});
      end
      DURING_HELD: begin
        wait_stream();
        start = ref_cycle;
        do begin
          reg_read(ADDR_WINDOWS_DONE, data);
          if (ref_cycle - start > 4 * WINDOW_POLLS)
            fail({what, ": the window before the reset does not complete"});
        end while (data === done_before);
        repeat (400) @(negedge ctl_clk);
      end
      default: begin
        start = main_cycle;
        do begin
          @(negedge ctl_clk);
          if (main_cycle - start > 12000)
            fail({what, ": no report of the window waits before the reset"});
        end while (rx_count < first + 2 || rpt_valid !== 1'b1 || rpt_ready !== 1'b0);
      end
    endcase
    if (situation != DURING_TONES && stream_armed)
      fail({what, ": the window is still being sent"});
    if (situation == DURING_HELD) begin
      @(negedge ctl_clk);
      if (rpt_valid !== 1'b1)
        fail({what, ": no report waits on rpt_data"});
    end
    if (situation != DURING_TOGGLING && rx_count != first)
      fail({what, ": a report left before the reset"});

    // Reset
    reset_op_active = 1'b1;
    case (kind)
      RESET_SOFT: begin
        reg_write(ADDR_CONTROL, 16'h0001);
        if (situation == DURING_TONES && !(stream_armed && stream_tones < TONES_PER_REPETITION - 16))
          fail({what, ": the repetition ended before the request"});
        poll_main_reset(1'b1, what);
        restart_offset = SOFT_RELEASE;
        reg_write(ADDR_CONTROL, 16'h0000);
        release_edge = ack_main + SOFT_RELEASE;

        // The write's handshake ends after the release, so the next access
        // is the first that the port can take.
        reg_read(ADDR_STATUS, data);
        if ((data & 16'hFFF6) !== 16'h0006)
          fail($sformatf("%s: first access after the reset reads STATUS %04h", what, data));
      end
      RESET_LOCK: begin
        reg_read(ADDR_PLL_CONTROL, pll);
        restart_offset = LOCK_RELEASE;
        reg_write(ADDR_PLL_CONTROL, pll ^ 16'h0010);
        release_edge = ack_main + LOCK_RELEASE;
        if (situation == DURING_TONES && !(stream_armed && stream_tones < TONES_PER_REPETITION - 16))
          fail({what, ": the repetition ended before the request"});

        // Request raised on the clk_ref edge before the release, so that the
        // next clk_ref edge takes it
        while (main_cycle + MAIN_PER_REF < release_edge)
          host_drive_point();
        if (main_cycle >= release_edge)
          fail({what, ": the access after the release comes late"});
        reg_raise(1'b0, ADDR_STATUS, 16'd0);
        reg_finish(data, ACK_MIN, ACK_MAX);
        if ((data & 16'hFFF4) !== 16'h0004)
          fail($sformatf("%s: first access after the reset reads STATUS %04h", what, data));
        expect_read(ADDR_PLL_CONTROL, 16'hFFFF, pll ^ 16'h0010, {what, ": PLL_CONTROL"});
      end
      default: begin
        host_drive_point();
        rst_n = 1'b0;
        main_reset_known = 1'b1;
        if (situation == DURING_TONES && !(stream_armed && stream_tones < TONES_PER_REPETITION))
          fail({what, ": the repetition ended before the reset"});
        #0.5;
        if (rpt_valid !== 1'b0 || reg_ack !== 1'b0)
          fail($sformatf("%s: rpt_valid %b and reg_ack %b do not fall with rst_n", what, rpt_valid, reg_ack));
        host_drive_point();
        reg_raise(1'b1, ADDR_CELL_ID, 16'h0055);
        repeat (2) host_drive_point();
        release_edge = main_cycle + CHIP_RELEASE;
        restart_at(release_edge);
        rst_n = 1'b1;

        // The write raised in reset is served from the third or fourth clk_ref
        // edge after rst_n rises, and acknowledged two to four edges later.
        reg_finish(data, 5, 8);
        figure_main_reset();
        committed_repetitions = 1;
        staged_repetitions    = 1;
        expect_read(ADDR_CELL_ID,     16'hFFFF, 16'h0055, {what, ": CELL_ID written across the release"});
        expect_read(ADDR_THRESHOLD,   16'hFFFF, 16'h0030, {what, ": THRESHOLD"});
        expect_read(ADDR_PLL_CONTROL, 16'hFFFF, 16'h0081, {what, ": PLL_CONTROL"});
      end
    endcase
    wait_stream();

    // Reports until the release: none, or once each of the window before it
    old_seq = -1;
    for (int r = first; r < restart_rx; r++) begin
      index = window_match(rx_report[r], old_seq);
      if (situation != DURING_TOGGLING || index < 0)
        fail($sformatf("%s: report %s before the release is not due or came twice", what,
                       report_text(rx_report[r])));
      midrun_taken[index] = 1'b1;
      old_seq      = int'(rx_report[r][47:40]);
    end

    // The new window gives every report once, with seq 0
    polls = 0;
    do begin
      reg_read(ADDR_WINDOWS_DONE, data);
      polls = polls + 1;
      if (polls > WINDOW_POLLS)
        fail($sformatf("%s: the window from clk_main edge %0d never completes (first tone ignored?)",
                       what, release_edge));
    end while (data === 16'd0);
    repeat (400) @(negedge ctl_clk);
    for (int j = 0; j < count; j++)
      midrun_taken[j] = 1'b0;
    for (int r = restart_rx; r < rx_count; r++) begin
      index = window_match(rx_report[r], 0);
      if (index < 0)
        fail($sformatf("%s: report %s after the release is not the new window's or came twice", what,
                       report_text(rx_report[r])));
      midrun_taken[index] = 1'b1;
    end
    if (rx_count - restart_rx != count)
      fail($sformatf("%s: %0d reports after the release, expected %0d", what, rx_count - restart_rx, count));
    expect_read(ADDR_FRAMING_ERRORS, 16'hFFFF, 16'h0000,
                {what, ": FRAMING_ERRORS (a stray tone_first taken before the release edge?)"});
    expect_read(ADDR_DROP_TONES,     16'hFFFF, 16'h0000, {what, ": DROP_TONES"});
    expect_read(ADDR_LOST_WINDOWS,   16'hFFFF, 16'h0000, {what, ": LOST_WINDOWS"});
    expect_read(ADDR_DROP_REPORTS,   16'hFFFF, 16'h0000, {what, ": DROP_REPORTS"});
    expect_read(ADDR_WINDOWS_DONE,   16'hFFFF, 16'h0001, {what, ": WINDOWS_DONE"});
    poll_main_reset(1'b0, what);
    reg_write(ADDR_STATUS, 16'h0004);
    expect_read(ADDR_STATUS, 16'hFFFF, 16'h0002, {what, ": STATUS after clearing RESET_SEEN"});
    reset_op_active = 1'b0;
    $display("%s: window restarted on clk_main edge %0d after %0d strays, %0d of %0d reports",
             what, release_edge, restart_strays, rx_count - restart_rx, count);
  endtask

  task automatic midrun_resets(input int kind);
    for (int situation = DURING_TONES; situation <= DURING_TOGGLING; situation++)
      midrun_reset(kind, situation);
  endtask

  // ==========================================================================
  // Register port rules
  // ==========================================================================

  always @(negedge ref_clk)
    if (rst_n === 1'b0 && $realtime > 2.0 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b while rst_n is low", reg_ack));

  // reg_rdata must hold while reg_ack is high, so that a read gives one value
  // wherever the host samples it. A register read twice in one access shows
  // here when its value changes in between, as the shadows do during a burst.
  bit          ack_held  = 1'b0;
  logic [15:0] ack_rdata = 16'd0;

  always @(posedge ref_clk) begin
    #(0.75 * ref_period_ns);
    if (checks_armed && rst_n === 1'b1 && reg_ack === 1'b1 && ack_held && reg_rdata !== ack_rdata)
      fail($sformatf("reg_rdata changes from %04h to %04h while reg_ack is high at address %02h",
                     ack_rdata, reg_rdata, reg_addr));
    ack_held  = (rst_n === 1'b1) && (reg_ack === 1'b1);
    ack_rdata = reg_rdata;
  end

  // Counters clear in a main-domain reset, and only the framing errors of the
  // partial repetitions follow.
  task automatic expect_counters(input logic [15:0] framing, input string what);
    logic [15:0] values [0:4];
    logic [15:0] data;
    int          start;
    start = ref_cycle;
    do begin
      for (int i = 0; i < 5; i++) begin
        reg_read(ADDR_DROP_TONES + 8'(i), data);
        values[i] = data;
      end
      if (ref_cycle - start > SHADOW_CYCLES + 5 * 2 * ACK_MAX)
        fail($sformatf("%s: counters %04h %04h %04h %04h %04h, expected 0 %04h 0 0 0",
                       what, values[0], values[1], values[2], values[3], values[4], framing));
    end while (values[0] !== 16'd0 || values[1] !== framing || values[2] !== 16'd0 ||
               values[3] !== 16'd0 || values[4] !== 16'd0);
  endtask

  localparam int FRAMING_BURST = 1000;

  // Checks run after the case so that they cannot change its results.
  task automatic register_rules();
    logic [15:0] data;
    logic [15:0] pll;
    logic [15:0] counters [0:4];

    // Unlisted addresses and read-only registers
    for (int i = 0; i < 5; i++) begin
      reg_read(ADDR_DROP_TONES + 8'(i), data);
      counters[i] = data;
    end
    expect_read(ADDR_REVISION, 16'hFFFF, REVISION_VALUE, "REVISION");
    expect_read(8'h0A, 16'hFFFF, 16'h0000, "unlisted address");
    expect_read(8'h0F, 16'hFFFF, 16'h0000, "unlisted address");
    expect_read(8'h15, 16'hFFFF, 16'h0000, "unlisted address");
    expect_read(8'h80, 16'hFFFF, 16'h0000, "unlisted address");
    reg_write(ADDR_REVISION, 16'hFFFF);
    reg_write(8'h0A, 16'hFFFF);
    reg_write(8'hFF, 16'hFFFF);
    expect_read(ADDR_REVISION, 16'hFFFF, REVISION_VALUE, "REVISION after a write");
    expect_read(8'h0A, 16'hFFFF, 16'h0000, "unlisted address after a write");
    expect_read(8'hFF, 16'hFFFF, 16'h0000, "unlisted address after a write");
    reg_write(ADDR_ID, 16'h0000);
    expect_read(ADDR_ID, 16'hFFFF, ID_VALUE, "ID after a write");
    reg_write(ADDR_WINDOWS_DONE, ~counters[4]);
    reg_write(ADDR_DROP_TONES, ~counters[0]);
    expect_read(ADDR_WINDOWS_DONE, 16'hFFFF, counters[4], "WINDOWS_DONE after a write");
    expect_read(ADDR_DROP_TONES, 16'hFFFF, counters[0], "DROP_TONES after a write");
    reg_write(ADDR_COMMIT, 16'h0000);
    expect_read(ADDR_COMMIT, 16'hFFFF, 16'h0000, "COMMIT read");

    // Field widths of the staged set
    reg_write(ADDR_REPETITIONS, 16'hFFFF);
    reg_write(ADDR_SHIFTS,      16'hFFFF);
    reg_write(ADDR_CELL_ID,     16'hFFFF);
    reg_write(ADDR_THRESHOLD,   16'hFFFF);
    reg_write(ADDR_CONTROL,     16'hFFFE);
    expect_read(ADDR_REPETITIONS, 16'hFFFF, 16'h007F, "REPETITIONS field");
    expect_read(ADDR_SHIFTS,      16'hFFFF, 16'h0F03, "SHIFTS fields");
    expect_read(ADDR_CELL_ID,     16'hFFFF, 16'h01FF, "CELL_ID field");
    expect_read(ADDR_THRESHOLD,   16'hFFFF, 16'hFFFF, "THRESHOLD field");
    expect_read(ADDR_CONTROL,     16'hFFFF, 16'h0000, "CONTROL field");
    reg_write(ADDR_REPETITIONS, 16'h0A55);
    reg_write(ADDR_CELL_ID,     16'h0EAA);
    reg_write(ADDR_THRESHOLD,   16'h5AA5);
    expect_read(ADDR_REPETITIONS, 16'hFFFF, 16'h0055, "REPETITIONS field");
    expect_read(ADDR_CELL_ID,     16'hFFFF, 16'h00AA, "CELL_ID field");
    expect_read(ADDR_THRESHOLD,   16'hFFFF, 16'h5AA5, "THRESHOLD field");
    reg_read(ADDR_PLL_CONTROL, pll);
    reg_write(ADDR_PLL_CONTROL, (pll & 16'h00F1) | 16'hFF0E);
    expect_read(ADDR_PLL_CONTROL, 16'hFFFF, pll & 16'h00F1, "PLL_CONTROL fields");

    // A window of two repetitions that is left open
    reg_write(ADDR_REPETITIONS, 16'h0001);
    reg_write(ADDR_COMMIT, 16'h0001);
    for (int i = 0; i < TONES_PER_REPETITION; i++)
      tone_cycle(1'b1, i == 0, i == 0, 32'h0040_FFC0 ^ 32'(i));
    tone_cycle(1'b0, 1'b0, 1'b0, 32'd0);
    poll_register(ADDR_STATUS, 16'h0008, 16'h0008, SHADOW_CYCLES, "WINDOW_OPEN during a window");

    // RESET_SEEN is cleared by writing 1 and only then
    reg_read(ADDR_STATUS, data);
    if (data !== 16'h000A && data !== 16'h000E)
      fail($sformatf("STATUS reads %04h during a window", data));
    reg_write(ADDR_STATUS, 16'hFFFB);
    expect_read(ADDR_STATUS, 16'hFFFF, data, "STATUS after writing 0 to RESET_SEEN");
    reg_write(ADDR_STATUS, 16'h0004);
    expect_read(ADDR_STATUS, 16'hFFFF, data & 16'hFFFB, "STATUS after clearing RESET_SEEN");
  endtask

  // Resets and a framing burst, after the register rules
  task automatic reset_rules();
    logic [15:0] data;
    logic [15:0] pll;
    logic [15:0] counters [0:4];
    int          previous;
    int          polls;

    // Soft reset: shadows hold, RESET_SEEN sets and sticks, the window is
    // abandoned, counters clear, and a repetition right after is taken
    for (int i = 0; i < 5; i++) begin
      reg_read(ADDR_DROP_TONES + 8'(i), data);
      counters[i] = data;
    end
    reset_op_active = 1'b1;
    reg_write(ADDR_CONTROL, 16'h0001);
    poll_main_reset(1'b1, "soft reset after the case");
    main_reset_known = 1'b1;
    expect_read(ADDR_CONTROL, 16'hFFFF, 16'h0001, "CONTROL during soft reset");
    for (int i = 0; i < 5; i++)
      expect_read(ADDR_DROP_TONES + 8'(i), 16'hFFFF, counters[i], "shadow during soft reset");
    reg_write(ADDR_STATUS, 16'h0004);
    expect_read(ADDR_STATUS, 16'hFFFF, 16'h000F, "STATUS during soft reset");
    expect_read(ADDR_ID, 16'hFFFF, ID_VALUE, "ID during soft reset");
    main_reset_known = 1'b0;
    partial_repetitions(1);
    reg_write(ADDR_CONTROL, 16'h0000);
    poll_main_reset(1'b0, "soft reset after the case");
    wait_partial();
    reset_op_active = 1'b0;
    poll_register(ADDR_STATUS, 16'hFFFF, 16'h0006, SHADOW_CYCLES, "STATUS after soft reset");
    reg_write(ADDR_STATUS, 16'h0004);
    expect_read(ADDR_STATUS, 16'hFFFF, 16'h0002, "STATUS after clearing RESET_SEEN");
    expect_counters(16'd1, "soft reset after the case");

    // Lock loss: the same, with two partial repetitions
    reset_op_active = 1'b1;
    reg_read(ADDR_PLL_CONTROL, pll);
    reg_write(ADDR_PLL_CONTROL, pll ^ 16'h0010);
    poll_main_reset(1'b1, "lock loss after the case");
    partial_repetitions(2);
    poll_main_reset(1'b0, "lock loss after the case");
    wait_partial();
    reset_op_active = 1'b0;
    expect_read(ADDR_PLL_CONTROL, 16'hFFFF, pll ^ 16'h0010, "PLL_CONTROL after lock loss");
    expect_counters(16'd2, "lock loss after the case");

    // Without a clock: the main domain held in reset, then the PLL disabled.
    // fe_clk and ctl_clk stop low and the register port keeps its timing.
    reset_op_active = 1'b1;
    reg_write(ADDR_CONTROL, 16'h0001);
    poll_main_reset(1'b1, "soft reset before disabling the PLL");
    reg_read(ADDR_PLL_CONTROL, pll);
    pll_stop_allowed = 1'b1;
    reg_write(ADDR_PLL_CONTROL, pll & 16'hFFFE);
    poll_register(ADDR_STATUS, 16'h0003, 16'h0001, SHADOW_CYCLES, "STATUS with the PLL disabled");
    for (int i = 0; i < 32; i++) begin
      #(ref_period_ns / 7.0);
      if (fe_clk !== 1'b0 || ctl_clk !== 1'b0)
        fail("fe_clk or ctl_clk runs with the PLL disabled");
    end
    expect_read(ADDR_ID, 16'hFFFF, ID_VALUE, "ID with the PLL disabled");
    expect_read(ADDR_PLL_CONTROL, 16'hFFFF, pll & 16'hFFFE, "PLL_CONTROL with the PLL disabled");
    reg_write(ADDR_PLL_CONTROL, pll);
    poll_register(ADDR_STATUS, 16'h0003, 16'h0003, 16 + SHADOW_CYCLES, "STATUS after enabling the PLL");
    pll_stop_allowed = 1'b0;
    reg_write(ADDR_CONTROL, 16'h0000);
    poll_main_reset(1'b0, "soft reset after enabling the PLL");
    reset_op_active = 1'b0;

    // Framing errors at one every eight cycles while FRAMING_ERRORS is read
    // without a pause. Every read must lie between the one before and the
    // final count, which must be exact.
    partial_repetitions(FRAMING_BURST);
    poll_main_reset(1'b0, "framing burst");
    previous = 0;
    polls    = 0;
    while (partial_armed) begin
      if (polls > 2 * FRAMING_BURST)
        fail("the framing burst does not end");
      reg_read(ADDR_FRAMING_ERRORS, data);
      if (data < 16'(previous) || data > 16'(FRAMING_BURST))
        fail($sformatf("FRAMING_ERRORS reads %0d after %0d during a burst of %0d", data, previous, FRAMING_BURST));
      previous = int'(data);
      polls    = polls + 1;
    end
    poll_register(ADDR_FRAMING_ERRORS, 16'hFFFF, 16'(FRAMING_BURST), SHADOW_CYCLES, "FRAMING_ERRORS after a burst");
    $display("framing burst: %0d errors counted, %0d reads during the burst", FRAMING_BURST, polls);
  endtask

  // ==========================================================================
  // PLL disable interlock
  // ==========================================================================

  // LOCK_WAIT exceeds the PLL's lock time of 16 clk_ref cycles, so a PLL
  // that restarted would show within it.
  localparam int LOCK_WAIT  = 24;
  localparam int RACE_STEPS = 16;

  // A disable write while the main domain runs keeps ENABLE at 1, and
  // neither LOCK nor the main domain may notice it.
  task automatic ignored_disable(input string what);
    logic [15:0] pll;
    reg_write(ADDR_STATUS, 16'h0004);
    expect_read(ADDR_STATUS, 16'h0007, 16'h0002, {what, ": STATUS before the disable write"});
    reg_read(ADDR_PLL_CONTROL, pll);
    reg_write(ADDR_PLL_CONTROL, pll & 16'hFFFE);
    expect_read(ADDR_PLL_CONTROL, 16'hFFFF, pll, {what, ": PLL_CONTROL after a disable write"});
    repeat (LOCK_WAIT) host_drive_point();
    expect_read(ADDR_STATUS, 16'h0007, 16'h0002,
                {what, ": STATUS after a disable write (LOCK lost or main domain reset?)"});
  endtask

  // With ENABLE at 0, LOCK, fe_clk and ctl_clk stay low well past the lock
  // time, and STATUS keeps the given MAIN_RESET and PLL_LOCK.
  task automatic pll_stopped(input logic [15:0] status, input string what);
    int from;
    poll_register(ADDR_STATUS, 16'h0003, status, SHADOW_CYCLES, {what, ": STATUS with the PLL disabled"});
    from = main_cycle;
    for (int i = 0; i < 5 * 2 * LOCK_WAIT; i++) begin
      #(ref_period_ns / 5.0);
      if (fe_clk !== 1'b0 || ctl_clk !== 1'b0)
        fail({what, ": fe_clk or ctl_clk runs with the PLL disabled"});
    end
    if (main_cycle != from)
      fail({what, ": fe_clk ran with the PLL disabled"});
    expect_read(ADDR_STATUS, 16'h0003, status, {what, ": STATUS past the lock time"});
  endtask

  // Sends the case's last window again after a main-domain reset and checks
  // that it gives every report of the expected window once, with seq 0. With
  // interlock set, disable writes are made while its tones stream and while
  // its lanes accumulate.
  task automatic window_after(input string what, input bit interlock);
    logic [15:0] data;
    int          count;
    int          first;
    int          index;
    int          polls;

    check_replay();
    count = 0;
    for (int i = group_first[group_count - 1]; i <= group_last[group_count - 1]; i++) begin
      midrun_window[count] = exp_report[i];
      midrun_taken[count]  = 1'b0;
      count                = count + 1;
    end
    midrun_count = count;
    if (count == 0 || count > QUEUE_REPORTS)
      fail($sformatf("%s: the last window has %0d reports", what, count));

    poll_register(ADDR_WINDOWS_DONE, 16'hFFFF, 16'h0000, SHADOW_CYCLES, {what, ": WINDOWS_DONE before the window"});
    first = rx_count;
    stream_start();
    if (interlock) begin
      while (stream_tones < 100)
        tone_point();
      ignored_disable({what, ", tones streaming"});
    end
    wait_stream();
    if (interlock) begin
      repeat (1000) tone_point();
      expect_read(ADDR_STATUS, 16'h0008, 16'h0008, {what, ": WINDOW_OPEN"});
      ignored_disable({what, ", lanes accumulating"});
    end

    polls = 0;
    do begin
      reg_read(ADDR_WINDOWS_DONE, data);
      polls = polls + 1;
      if (polls > WINDOW_POLLS)
        fail({what, ": the window never completes"});
    end while (data === 16'd0);
    repeat (400) @(negedge ctl_clk);
    for (int r = first; r < rx_count; r++) begin
      index = window_match(rx_report[r], 0);
      if (index < 0)
        fail($sformatf("%s: report %s is not the window's or came twice", what, report_text(rx_report[r])));
      midrun_taken[index] = 1'b1;
    end
    if (rx_count - first != count)
      fail($sformatf("%s: %0d reports, expected %0d", what, rx_count - first, count));
    expect_read(ADDR_FRAMING_ERRORS, 16'hFFFF, 16'h0000, {what, ": FRAMING_ERRORS"});
    expect_read(ADDR_DROP_TONES,     16'hFFFF, 16'h0000, {what, ": DROP_TONES"});
    expect_read(ADDR_LOST_WINDOWS,   16'hFFFF, 16'h0000, {what, ": LOST_WINDOWS"});
    expect_read(ADDR_DROP_REPORTS,   16'hFFFF, 16'h0000, {what, ": DROP_REPORTS"});
    expect_read(ADDR_WINDOWS_DONE,   16'hFFFF, 16'h0001, {what, ": WINDOWS_DONE"});
    $display("window %s: %0d of %0d reports", what, rx_count - first, count);
  endtask

  // A disable write that carries a new TRIM while the main domain runs. ENABLE
  // stays 1 and TRIM is written, which drops LOCK for the lock time, so the
  // main domain goes through one lock-loss reset with its clock running.
  task automatic disable_new_trim();
    logic [15:0] pll;
    logic [15:0] written;
    string       what;

    what = "disable write with a new TRIM";
    reg_read(ADDR_PLL_CONTROL, pll);
    written = (pll ^ 16'h0030) & 16'hFFFE;
    reset_op_active = 1'b1;
    reg_write(ADDR_PLL_CONTROL, written);
    poll_main_reset(1'b1, what);
    poll_main_reset(1'b0, what);
    reset_op_active = 1'b0;
    expect_read(ADDR_PLL_CONTROL, 16'hFFFF, written | 16'h0001, {what, ": PLL_CONTROL"});
    expect_read(ADDR_STATUS, 16'h0003, 16'h0002, {what, ": STATUS"});
    window_after("after a disable write with a new TRIM", 1'b1);
  endtask

  // Disable in a soft reset, then enable. A second disable is then ended by
  // a chip reset, which must restart the PLL.
  task automatic disable_in_soft_reset();
    logic [15:0] pll;
    string       what;

    what = "disable in a soft reset";
    reset_op_active = 1'b1;
    reg_write(ADDR_CONTROL, 16'h0001);
    poll_main_reset(1'b1, what);
    main_reset_known = 1'b1;
    reg_read(ADDR_PLL_CONTROL, pll);
    pll_stop_allowed = 1'b1;
    reg_write(ADDR_PLL_CONTROL, pll & 16'hFFFE);
    expect_read(ADDR_PLL_CONTROL, 16'hFFFF, pll & 16'hFFFE, {what, ": PLL_CONTROL"});
    pll_stopped(16'h0001, what);
    reg_write(ADDR_PLL_CONTROL, pll);
    poll_register(ADDR_STATUS, 16'h0003, 16'h0003, LOCK_WAIT + SHADOW_CYCLES, {what, ": STATUS after the enable"});
    pll_stop_allowed = 1'b0;
    expect_read(ADDR_PLL_CONTROL, 16'hFFFF, pll, {what, ": PLL_CONTROL after the enable"});
    expect_read(ADDR_CONTROL, 16'hFFFF, 16'h0001, {what, ": CONTROL after the enable"});
    main_reset_known = 1'b0;
    reg_write(ADDR_CONTROL, 16'h0000);
    poll_main_reset(1'b0, what);
    expect_read(ADDR_STATUS, 16'h0003, 16'h0002, {what, ": STATUS after the soft reset"});
    reset_op_active = 1'b0;
    window_after("after a disable in a soft reset", 1'b1);

    what = "chip reset with the PLL disabled";
    reset_op_active = 1'b1;
    reg_write(ADDR_CONTROL, 16'h0001);
    poll_main_reset(1'b1, what);
    pll_stop_allowed = 1'b1;
    reg_write(ADDR_PLL_CONTROL, 16'h0050);
    expect_read(ADDR_PLL_CONTROL, 16'hFFFF, 16'h0050, {what, ": PLL_CONTROL"});
    pll_stopped(16'h0001, what);
    chip_reset(8);
    pll_stop_allowed = 1'b0;
    window_after("after a chip reset with the PLL disabled", 1'b0);
  endtask

  // Disable while a lock loss holds the main domain in reset, then enable.
  // The main domain leaves reset by itself once LOCK returns.
  task automatic disable_in_lock_loss();
    logic [15:0] pll;
    logic [15:0] trimmed;
    string       what;

    what = "disable in a lock loss";
    reset_op_active = 1'b1;
    reg_read(ADDR_PLL_CONTROL, pll);
    trimmed = pll ^ 16'h0010;
    reg_write(ADDR_PLL_CONTROL, trimmed);
    poll_main_reset(1'b1, what);
    pll_stop_allowed = 1'b1;
    reg_write(ADDR_PLL_CONTROL, trimmed & 16'hFFFE);
    expect_read(ADDR_PLL_CONTROL, 16'hFFFF, trimmed & 16'hFFFE, {what, ": PLL_CONTROL"});
    pll_stopped(16'h0001, what);
    expect_read(ADDR_CONTROL, 16'hFFFF, 16'h0000, {what, ": CONTROL"});
    reg_write(ADDR_PLL_CONTROL, trimmed);
    poll_main_reset(1'b0, {what, ", then enabled"});
    pll_stop_allowed = 1'b0;
    expect_read(ADDR_STATUS, 16'h0003, 16'h0002, {what, ": STATUS after the enable"});
    reset_op_active = 1'b0;
    window_after("after a disable in a lock loss", 1'b1);
    lock_loss_race();
    window_after("after disable writes at the end of a lock loss", 1'b0);
  endtask

  // Disable writes that meet the end of a lock loss, each one clk_ref cycle
  // later than the one before. The early ones are taken and the late ones
  // ignored. A write that lands after the main domain left reset but before
  // MAIN_RESET reads 0 stops it running, and the main domain must then be
  // reset once the PLL runs again.
  task automatic lock_loss_race();
    logic [15:0] pll;
    logic [15:0] trimmed;
    logic [15:0] data;
    int          taken;
    int          ignored;
    int          running;
    string       what;

    taken   = 0;
    ignored = 0;
    running = 0;
    for (int step = 0; step < RACE_STEPS; step++) begin
      what = $sformatf("disable %0d clk_ref cycles after the lock-loss write", step);
      reset_op_active = 1'b1;
      reg_read(ADDR_PLL_CONTROL, pll);
      trimmed = pll ^ 16'h0010;
      reg_write(ADDR_PLL_CONTROL, trimmed);
      repeat (step) host_drive_point();
      pll_stop_allowed = 1'b1;
      reg_write(ADDR_PLL_CONTROL, trimmed & 16'hFFFE);
      reg_read(ADDR_PLL_CONTROL, data);
      if (data === (trimmed & 16'hFFFE)) begin
        if (ignored > 0)
          fail({what, ": taken after an earlier one was ignored"});
        taken = taken + 1;
        repeat (SHADOW_CYCLES) host_drive_point();
        reg_read(ADDR_STATUS, data);
        $display("%s: taken, STATUS %04h", what, data);
        if (data[STATUS_MAIN_RESET] === 1'b0) begin
          running = running + 1;
          pll_stopped(16'h0000, what);
          reg_write(ADDR_STATUS, 16'h0004);
          expect_read(ADDR_STATUS, 16'h0007, 16'h0000, {what, ": STATUS with the main domain stopped"});
        end else begin
          pll_stopped(16'h0001, what);
        end
        reg_write(ADDR_PLL_CONTROL, trimmed);
      end else if (data === trimmed) begin
        ignored          = ignored + 1;
        pll_stop_allowed = 1'b0;
        $display("%s: ignored", what);
      end else begin
        fail($sformatf("%s: PLL_CONTROL reads %04h", what, data));
      end
      wait_main_ready(what);
      expect_read(ADDR_STATUS, 16'h0004, 16'h0004, {what, ": RESET_SEEN"});
      pll_stop_allowed = 1'b0;
      reset_op_active  = 1'b0;
    end
    if (taken == 0 || ignored == 0)
      fail($sformatf("disables after a lock loss: %0d taken and %0d ignored, the steps miss its end", taken, ignored));
    $display("disables after a lock loss: %0d taken, %0d of them with the main domain stopped running, %0d ignored",
             taken, running, ignored);
  endtask

  // ==========================================================================
  // Revision register
  // ==========================================================================

  // REVISION reads its value whatever is written to it, in a soft reset too,
  // and a write to it or to 0x0A reaches no other register.
  task automatic revision_rules();
    logic [15:0] data;
    logic [15:0] kept    [0:8];
    logic [15:0] written [0:3];

    written[0] = 16'hFFFF;
    written[1] = 16'h0000;
    written[2] = 16'hFFFE;
    written[3] = 16'h5AA5;
    for (int i = 0; i <= 8; i++) begin
      if (i != 2) begin
        reg_read(8'(i), data);
        kept[i] = data;
      end
    end
    expect_read(ADDR_REVISION, 16'hFFFF, REVISION_VALUE, "REVISION");
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_REVISION, written[i]);
      expect_read(ADDR_REVISION, 16'hFFFF, REVISION_VALUE, $sformatf("REVISION after writing %04h", written[i]));
      reg_write(8'h0A, written[i]);
      expect_read(8'h0A, 16'hFFFF, 16'h0000, $sformatf("0x0A after writing %04h", written[i]));
    end
    for (int i = 0; i <= 8; i++)
      if (i != 2)
        expect_read(8'(i), 16'hFFFF, kept[i], "register after writes to REVISION and 0x0A");

    reset_op_active = 1'b1;
    reg_write(ADDR_CONTROL, 16'h0001);
    poll_main_reset(1'b1, "REVISION in a soft reset");
    expect_read(ADDR_REVISION, 16'hFFFF, REVISION_VALUE, "REVISION in a soft reset");
    reg_write(ADDR_REVISION, 16'h0000);
    expect_read(ADDR_REVISION, 16'hFFFF, REVISION_VALUE, "REVISION written in a soft reset");
    reg_write(ADDR_CONTROL, 16'h0000);
    poll_main_reset(1'b0, "REVISION in a soft reset");
    reset_op_active = 1'b0;
    $display("REVISION reads %04h", REVISION_VALUE);
  endtask

  // ==========================================================================
  // Short LOCK dips
  // ==========================================================================

  // With +lock_dips=N the PLL model drops LOCK N times, starting from the
  // relock that follows a TRIM change. Dip k starts DIP_FIRST + k *
  // DIP_SPACING clk_ref periods after the relock, plus (37k mod 64 + 0.5) / 64
  // of a period, and lasts 1 + k mod 3 clk_main periods. These figures must
  // match the model's.
  localparam int DIP_FIRST   = 160;
  localparam int DIP_SPACING = 256;
  localparam int DIP_RELOCK  = 16;
  localparam int DIP_SETTLE  = 16;

  // The bench cannot see LOCK, so it places the relock DIP_RELOCK edges, the
  // lock time, after the acknowledge of the TRIM write. The model relocks an
  // edge later if TRIM follows the write one edge late, so the bench clears
  // RESET_SEEN at least two edges early and looks again DIP_SETTLE edges
  // after the dip's edge.
  task automatic lock_dips();
    logic [15:0] pll;
    logic [15:0] data;
    int          dips;
    int          origin;
    int          due;
    int          width;
    int          missed [1:3];
    int          tried  [1:3];
    real         offset;
    string       what;

    if (!$value$plusargs("lock_dips=%d", dips) || dips <= 0)
      fail("lock_dips runs only with +lock_dips=N");
    for (int w = 1; w <= 3; w++) begin
      missed[w] = 0;
      tried[w]  = 0;
    end

    // Relock that starts the schedule
    reset_op_active = 1'b1;
    reg_read(ADDR_PLL_CONTROL, pll);
    reg_write(ADDR_PLL_CONTROL, pll ^ 16'h0010);
    origin = ack_ref + DIP_RELOCK;
    poll_main_reset(1'b1, "TRIM change before the LOCK dips");
    poll_main_reset(1'b0, "TRIM change before the LOCK dips");

    for (int k = 0; k < dips; k++) begin
      due    = origin + DIP_FIRST + DIP_SPACING * k;
      width  = 1 + k % 3;
      offset = ((37 * k) % 64 + 0.5) / 64.0 * ref_period_ns;
      what   = $sformatf("LOCK dip %0d, %0d clk_main cycles from %0.3f ns after a clk_ref edge", k, width, offset);

      // A framing error that the dip's reset must clear
      tone_cycle(1'b1, 1'b1, 1'b1, 32'h0100_0300);
      tone_cycle(1'b1, 1'b1, 1'b0, 32'h0100_0301);
      tone_cycle(1'b0, 1'b0, 1'b0, 32'd0);
      poll_register(ADDR_FRAMING_ERRORS, 16'hFFFF, 16'h0001, SHADOW_CYCLES, {what, ": FRAMING_ERRORS before the dip"});

      // RESET_SEEN cleared before the dip
      reg_write(ADDR_STATUS, 16'h0004);
      expect_read(ADDR_STATUS, 16'h0007, 16'h0002, {what, ": STATUS before the dip"});
      if (ref_cycle + 2 > due)
        fail($sformatf("%s: RESET_SEEN cleared at clk_ref edge %0d, too late for the dip at edge %0d",
                       what, ref_cycle, due));

      // Out of reset again
      while (ref_cycle < due + DIP_SETTLE)
        host_drive_point();
      wait_main_ready(what);
      reg_read(ADDR_STATUS, data);
      tried[width] = tried[width] + 1;
      if (data[STATUS_RESET_SEEN] !== 1'b1) begin
        missed[width] = missed[width] + 1;
        $display("MISMATCH %s: STATUS reads %04h, RESET_SEEN is 0 after the reset", what, data);
      end
      poll_register(ADDR_FRAMING_ERRORS, 16'hFFFF, 16'h0000, SHADOW_CYCLES,
                    {what, ": FRAMING_ERRORS after the dip (no main-domain reset?)"});
    end
    reset_op_active = 1'b0;

    for (int w = 1; w <= 3; w++)
      $display("LOCK dips of %0d clk_main cycles: RESET_SEEN set after %0d of %0d", w, tried[w] - missed[w], tried[w]);
    if (missed[1] + missed[2] + missed[3] != 0)
      fail($sformatf("%0d of %0d LOCK dips reset the main domain without setting RESET_SEEN",
                     missed[1] + missed[2] + missed[3], dips));
    window_after("after the LOCK dips", 1'b0);
  endtask

  // ==========================================================================
  // Counter saturation
  // ==========================================================================

  // Repetitions of one tone each, every one cut by the next tone_first, give
  // a framing error per cycle, so FRAMING_ERRORS reaches its limit and must
  // stay there.
  task automatic framing_saturation();
    for (int i = 0; i < 65536 + 64; i++) begin
      tone_cycle(1'b1, 1'b1, i == 0, 32'h0200_0400 ^ 32'(i));
      if (i % 1024 == 0)
        progress();
    end
    tone_cycle(1'b0, 1'b0, 1'b0, 32'd0);
    poll_register(ADDR_FRAMING_ERRORS, 16'hFFFF, 16'hFFFF, SHADOW_CYCLES, "FRAMING_ERRORS at its limit");
    repeat (64)
      tone_cycle(1'b1, 1'b1, 1'b0, 32'h0200_0400);
    tone_cycle(1'b0, 1'b0, 1'b0, 32'd0);
    repeat (SHADOW_CYCLES) host_drive_point();
    expect_read(ADDR_FRAMING_ERRORS, 16'hFFFF, 16'hFFFF, "FRAMING_ERRORS past its limit");
    $display("FRAMING_ERRORS saturates at 65535");
  endtask

  // ==========================================================================
  // Shift mode clocks
  // ==========================================================================

  // With test_mode and scan_en high the PLL is bypassed, and fe_clk and
  // ctl_clk must carry test_clk. rst_n stays high, as the mode requires. The
  // main domain runs on test_clk from here on, so the report checks stop.
  localparam int SHIFT_PERIODS = 32;

  // The design's own assertions describe functional operation. On a
  // scan-inserted netlist the shifting registers feed the partitions scan
  // data, so the assertions are switched off first.
  task automatic shift_clocks();
    tone_quiet();
    checks_armed = 1'b0;
    // Icarus does not know $assertoff, so its build leaves the call out.
`ifndef __ICARUS__
    $assertoff;
`endif
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    @(posedge test_clk);
    for (int i = 0; i < SHIFT_PERIODS; i++) begin
      #10.0;
      if (fe_clk !== 1'b1 || ctl_clk !== 1'b1)
        fail($sformatf("shift mode: fe_clk %b and ctl_clk %b while test_clk is high", fe_clk, ctl_clk));
      #20.0;
      if (fe_clk !== 1'b0 || ctl_clk !== 1'b0)
        fail($sformatf("shift mode: fe_clk %b and ctl_clk %b while test_clk is low", fe_clk, ctl_clk));
      @(posedge test_clk);
    end
    $display("shift mode: fe_clk and ctl_clk follow test_clk for %0d periods", SHIFT_PERIODS);
  endtask

  // ==========================================================================
  // Case execution
  // ==========================================================================

  task automatic run_case();
    logic [51:0] word;
    logic [3:0]  op;
    int          checkpoint;
    for (op_index = 0; op_index < stim_count; op_index++) begin
      word = stim_mem[op_index];
      op   = word[51:48];
      case (op)
        OP_TONE:
          tone_cycle(1'b1, word[32], word[33], word[31:0]);
        OP_IDLE: begin
          for (int unsigned i = 0; i < word[31:0]; i++) begin
            tone_cycle(1'b0, 1'b0, 1'b0, 32'd0);
            if (i % 1024 == 0)
              progress();
          end
        end
        OP_REG_WRITE: begin
          tone_quiet();
          reg_write(word[39:32], word[15:0]);
          figure_register(word[39:32], word[15:0]);
        end
        OP_SOFT_RESET:
          soft_reset();
        OP_LOCK_LOSS:
          lock_loss();
        OP_DRAIN: begin
          tone_quiet();
          wait_reports(next_check_target(op_index + 1), $sformatf("DRAIN at op %0d", op_index));
        end
        OP_CHECK: begin
          checkpoint = int'(word[7:0]);
          if (!check_defined[checkpoint])
            fail($sformatf("CHECK names checkpoint %0d, which the expect file lacks", checkpoint));
          check_reports(check_end[checkpoint], 1'b0, $sformatf("checkpoint %0d", checkpoint));
          $display("checkpoint %0d: %0d reports match at clk_main cycle %0d",
                   checkpoint, check_end[checkpoint], main_cycle);
          if (checkpoint == CHIP_RESET_CHECKPOINT) begin
            if (op_index + 1 >= stim_count || stim_mem[op_index + 1][51:48] != OP_IDLE)
              fail("CHECK 200 is not followed by an IDLE");
            chip_reset(4);
          end
        end
        default:
          fail($sformatf("unknown stimulus op %0d", op));
      endcase
      progress();
    end
  endtask

  // ==========================================================================
  // Steps of a case
  // ==========================================================================

  // The sequencer below starts each step of a case in a process of its own
  // and waits for it to end. Verilator inlines every task and makes one C++
  // coroutine of each process, and with the whole case inside the
  // sequencer's loop the compiler had not finished after 45 minutes.
  // A step starts a few delta cycles after the one before ends, which could
  // miss an fe_clk edge that falls at the end of a register access, so no
  // step begins by sending tones. The handshake waits on changes of step,
  // since a wait on an expression made the Verilator runs 70% slower.
  localparam int STEP_NONE           = 0;
  localparam int STEP_CASE_FILE      = 1;
  localparam int STEP_CASE_END       = 2;
  localparam int STEP_REGISTER_RULES = 3;
  localparam int STEP_RESET_RULES    = 4;
  localparam int STEP_SOFT_RESET     = 5;
  localparam int STEP_LOCK_LOSS      = 6;
  localparam int STEP_CHIP_RESET     = 7;
  localparam int STEP_QUEUE          = 8;
  localparam int STEP_NEW_TRIM       = 9;
  localparam int STEP_SOFT_DISABLE   = 10;
  localparam int STEP_LOCK_DISABLE   = 11;
  localparam int STEP_REVISION       = 12;
  localparam int STEP_LOCK_DIPS      = 13;

  int step = STEP_NONE;

  task automatic run_step(input int which);
    step = which;
    while (step != STEP_NONE)
      @(step);
  endtask

  // Case file
  always begin
    while (step != STEP_CASE_FILE)
      @(step);
    if ($value$plusargs("cases=%s", case_folder))
      $display("case files from %s", case_folder);
    if ($value$plusargs("seed=%d", ready_seed))
      ready_random = 1'b1;
    if (test_name == "ready_random")
      ready_random = 1'b1;
    ready_state = (ready_seed == 0) ? 32'h1234_5678 : 32'(ready_seed);
    if (ready_random)
      $display("test %s, clk_ref period %0.3f ns, rpt_ready random with seed %0d",
               test_name, ref_period_ns, ready_seed);
    else
      $display("test %s, clk_ref period %0.3f ns, rpt_ready high", test_name, ref_period_ns);

    load_case();

    #1.0;
    chip_reset(8);
    run_case();
    op_index = stim_count;
    step     = STEP_NONE;
  end

  // End of the case file and the figure
  always begin
    while (step != STEP_CASE_END)
      @(step);
    end_of_case();
    $display("case %s: %0d reports and %0d registers match", test_name, exp_count, reg_count);

    // The figure is defined on the workload, which has a preamble on the last
    // start of every window. Other runs print the same measure as a note.
    figure_fold();
    if (test_name == "workload") begin
      if (ready_random || figure_max < 0 || figure_unmapped)
        fail("repetition_cycles could not be measured");
      $display("FIGURE repetition_cycles %0d", figure_max);
    end else if (!ready_random && figure_max >= 0 && !figure_unmapped) begin
      $display("repetition cycles %0d", figure_max);
    end
    step = STEP_NONE;
  end

  // Register port rules
  always begin
    while (step != STEP_REGISTER_RULES)
      @(step);
    register_rules();
    step = STEP_NONE;
  end

  // Reset rules, saturation and shift mode
  always begin
    while (step != STEP_RESET_RULES)
      @(step);
    reset_rules();
    $display("register port rules hold");
    if (test_name == "framing")
      framing_saturation();
    $display("grid write checks on %0d macros", grid_checks);
    shift_clocks();
    step = STEP_NONE;
  end

  // Sequences of one case each
  always begin
    while (step != STEP_SOFT_RESET)
      @(step);
    reset_with_reports(1'b0);
    midrun_resets(RESET_SOFT);
    step = STEP_NONE;
  end

  always begin
    while (step != STEP_LOCK_LOSS)
      @(step);
    reset_with_reports(1'b1);
    midrun_resets(RESET_LOCK);
    step = STEP_NONE;
  end

  always begin
    while (step != STEP_CHIP_RESET)
      @(step);
    midrun_resets(RESET_CHIP);
    step = STEP_NONE;
  end

  always begin
    while (step != STEP_QUEUE)
      @(step);
    queue_capacity();
    step = STEP_NONE;
  end

  always begin
    while (step != STEP_NEW_TRIM)
      @(step);
    disable_new_trim();
    step = STEP_NONE;
  end

  always begin
    while (step != STEP_SOFT_DISABLE)
      @(step);
    disable_in_soft_reset();
    step = STEP_NONE;
  end

  always begin
    while (step != STEP_LOCK_DISABLE)
      @(step);
    disable_in_lock_loss();
    step = STEP_NONE;
  end

  always begin
    while (step != STEP_REVISION)
      @(step);
    revision_rules();
    step = STEP_NONE;
  end

  always begin
    while (step != STEP_LOCK_DIPS)
      @(step);
    lock_dips();
    step = STEP_NONE;
  end

  function automatic int sequence_step(input string name);
    if (name == "soft_reset")
      return STEP_SOFT_RESET;
    if (name == "lock_loss")
      return STEP_LOCK_LOSS;
    if (name == "chip_reset")
      return STEP_CHIP_RESET;
    if (name == "ready_random")
      return STEP_QUEUE;
    if (name == "pll_interlock")
      return STEP_NEW_TRIM;
    if (name == "pll_disable")
      return STEP_SOFT_DISABLE;
    if (name == "pll_disable_lock_loss")
      return STEP_LOCK_DISABLE;
    if (name == "revision")
      return STEP_REVISION;
    if (name == "lock_dips")
      return STEP_LOCK_DIPS;
    return STEP_NONE;
  endfunction

  // ==========================================================================
  // Case sequence
  // ==========================================================================

  // +test= names one case, or several separated by colons that run in turn.
  // A colon passes unchanged where a run's plusargs are split at spaces or
  // commas.
  localparam int MAX_CASES = 16;

  string case_names [0:MAX_CASES-1];
  int    case_count = 0;

  task automatic read_case_names();
    string list;
    int    from;
    if (!$value$plusargs("test=%s", list))
      fail("no +test=NAME");
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ":") begin
        if (i == from)
          fail({"an empty case name in +test=", list});
        if (case_count == MAX_CASES)
          fail($sformatf("more than %0d cases in +test=%s", MAX_CASES, list));
        case_names[case_count] = list.substr(from, i - 1);
        case_count = case_count + 1;
        from       = i + 1;
      end
    end
  endtask

  function automatic void clear_tables();
    for (int lane = 0; lane < 8; lane++)
      for (int i = 0; i < 8; i++)
        coherent_written[lane][i] = -1;
    for (int s = 0; s < 256; s++) begin
      figure_tone_cycle[s]   = 0;
      figure_tone_valid[s]   = 1'b0;
      figure_report_cycle[s] = 0;
      figure_report_valid[s] = 1'b0;
    end
  endfunction

  // Start values of the bench's state, as declared. The case files reload
  // in load_case.
  task automatic clear_bench_state();
    clear_tables();

    // Ports
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 9'd0;
    rpt_ready   = 1'b1;
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = 8'd0;
    reg_wdata   = 16'd0;
    tone_off();

    // Run state
    ready_random     = 1'b0;
    ready_seed       = 1;
    ready_state      = 32'd1;
    rx_count         = 0;
    rx_last_cycle    = 0;
    groups_verified  = 0;
    lanes_idle       = 1'b0;
    op_index         = 0;
    progress_ref     = 0;
    checks_armed     = 1'b0;
    reset_op_active  = 1'b1;
    main_reset_known = 1'b0;
    ack_ref          = 0;
    ack_main         = 0;
    restart_offset   = 0;
    main_run_seen    = 1'b0;
    pll_stop_allowed = 1'b0;
    main_seen        = 0;
    main_still       = 0;
    sample_main      = 0;
    release_cycles   = 14;
    midrun_count     = 0;

    // Report and register port monitors
    held_pending  = 1'b0;
    held_data     = 48'd0;
    ready_hold    = 0;
    ready_level   = 1'b1;
    ready_low     = 1'b0;
    ready_release = 0;
    release_delay = -1;
    ready_sparse  = 1'b0;
    ack_held      = 1'b0;
    ack_rdata     = 16'd0;

    // Throughput figure
    committed_repetitions = 1;
    staged_repetitions    = 1;
    window_seq            = 0;
    window_next           = 0;
    window_repetitions    = 1;
    window_t              = 0;
    window_open           = 1'b0;
    repetition_tones      = 0;
    last_window_op        = -1;
    last_window_reps      = 0;
    figure_max            = -1;
    figure_unmapped       = 1'b0;

    // Background tones
    junk_armed     = 1'b0;
    junk_from      = 0;
    junk_until     = 0;
    junk_index     = 0;
    junk_sent      = 0;
    partial_armed  = 1'b0;
    partial_count  = 0;
    partial_index  = 0;
    stream_armed   = 1'b0;
    stream_op      = 0;
    stream_tones   = 0;
    stream_gap     = 0;
    restart_edge   = 0;
    restart_from   = 0;
    restart_strays = 0;
    restart_rx     = 0;
  endtask

  // Between two cases of one run the chip returns to the state in which a
  // run starts. A chip reset ends shift mode, and the PLL is then stopped in
  // a soft reset, since it has neither clock nor lock before the first reset
  // of a run. The bench's state and cycle counts start again on a falling
  // edge of clk_ref, as at time 0. Note that Verilator, unlike Icarus, starts
  // the PLL model's output one clk_ref edge later at time 0, before the model
  // has measured the period, so a later case of a Verilator run counts four
  // more clk_main edges during its first reset.
  task automatic restart_bench();
    logic [15:0] data;

    // Chip reset out of shift mode
    host_drive_point();
    rst_n     = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
`ifndef __ICARUS__
    $asserton;
`endif
    repeat (8) host_drive_point();
    rst_n = 1'b1;

    // PLL stopped
    host_drive_point();
    reg_raise(1'b1, ADDR_CONTROL, 16'h0001);
    reg_finish(data, FIRST_ACK_MIN, FIRST_ACK_MAX);
    poll_main_reset(1'b1, "soft reset between cases");
    reg_write(ADDR_PLL_CONTROL, 16'h0080);
    expect_read(ADDR_PLL_CONTROL, 16'hFFFF, 16'h0080, "PLL_CONTROL stopped between cases");
    poll_register(ADDR_STATUS, 16'h0003, 16'h0001, SHADOW_CYCLES, "STATUS with the PLL stopped between cases");

    // Bench state
    clear_bench_state();
    @(negedge ref_clk);
    ref_cycle  <= 0;
    main_cycle <= 0;
  endtask

  initial begin
    clear_tables();
    read_case_names();
    for (int index = 0; index < case_count; index++) begin
      test_name = case_names[index];
      if (index > 0)
        restart_bench();
      run_step(STEP_CASE_FILE);
      run_step(STEP_CASE_END);
      if ($value$plusargs("release=%d", release_cycles))
        $display("rpt_ready rises %0d clk_main cycles after the reset request", release_cycles);
      if (sequence_step(test_name) != STEP_NONE)
        run_step(sequence_step(test_name));
      run_step(STEP_REGISTER_RULES);
      run_step(STEP_RESET_RULES);
      $display("case %s passed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
