// ============================================================================
// npd_xprop_tb.sv : four-state check of control outputs after reset
// ============================================================================

module npd_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings, from an optional stimulus file (+stim=FILE)
  // ==========================================================================

  real    ref_period   = 32.552;
  real    test_period  = 40.0;
  real    reset_ns     = 650.0;
  int     idle_cycles  = 400;
  int     poll_limit   = 100;
  real    limit_ns     = 200000.0;
  bit     bad_stimulus = 0;

  // Input left floating during the idle cycles
  localparam int FLOAT_NONE    = 0;
  localparam int FLOAT_REQUEST = 1;
  localparam int FLOAT_READY   = 2;
  localparam int FLOAT_TONE    = 3;

  int floating = FLOAT_NONE;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        ref_clk = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        tone_valid = 1'b0;
  logic        tone_first = 1'b0;
  logic        tone_window = 1'b0;
  logic [31:0] tone_data = '0;
  logic        fe_clk;
  logic        rpt_valid;
  logic [47:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic        ctl_clk;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  npd_top dut (.*);

  always #(ref_period / 2.0) ref_clk = ~ref_clk;
  always #(test_period / 2.0) test_clk = ~test_clk;

  // ==========================================================================
  // Watched signals
  // ==========================================================================

  // Phase 1 is the chip reset, 2 the wait for the main domain, 3 after it
  localparam int SIGNALS = 28;

  logic [SIGNALS-1:0] watched;
  int                 from_phase [SIGNALS];

  assign watched = {
    reg_ack,
    rpt_valid,
    dut.u_pll.EN,
    dut.u_pll.TRIM,
    scan_out,
    dut.u_corr0.res_valid, dut.u_corr1.res_valid, dut.u_corr2.res_valid, dut.u_corr3.res_valid,
    dut.u_corr0.bc_valid, dut.u_corr1.bc_valid, dut.u_corr2.bc_valid, dut.u_corr3.bc_valid,
    dut.u_corr0.rst_n, dut.u_corr1.rst_n, dut.u_corr2.rst_n, dut.u_corr3.rst_n
  };

  // Names in the order of the concatenation, from its most significant bit
  function automatic string signal_name(int index);
    int position;
    position = SIGNALS - 1 - index;
    if (position == 0)
      return "reg_ack";
    if (position == 1)
      return "rpt_valid";
    if (position == 2)
      return "u_pll/EN";
    if (position < 7)
      return $sformatf("u_pll/TRIM[%0d]", 6 - position);
    if (position < 16)
      return $sformatf("scan_out[%0d]", 15 - position);
    if (position < 20)
      return $sformatf("u_corr%0d/res_valid", position - 16);
    if (position < 24)
      return $sformatf("u_corr%0d/bc_valid", position - 20);
    return $sformatf("u_corr%0d/rst_n", position - 24);
  endfunction

  initial begin
    for (int index = 0; index < SIGNALS; index++)
      from_phase[index] = (SIGNALS - 1 - index) < 7 ? 1 : 3;
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================

  int  phase = 0;
  int  samples = 0;
  int  unknown [SIGNALS];
  real first_unknown [SIGNALS];
  int  clock_unknown [2];
  real clock_first [2];
  int  clock_edges [2];
  int  rdata_unknown = 0;
  real rdata_first = 0.0;
  real main_running_ns = 0.0;

  // Samples fall 0.1 ns after each whole nanosecond, away from both clocks' edges
  initial begin
    #0.1;
    forever begin
      if (phase > 0) begin
        samples++;
        for (int index = 0; index < SIGNALS; index++) begin
          if (phase >= from_phase[index] && $isunknown(watched[index])) begin
            if (unknown[index] == 0)
              first_unknown[index] = $realtime;
            unknown[index]++;
          end
        end
        if (phase >= 1 && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
          if (rdata_unknown == 0)
            rdata_first = $realtime;
          rdata_unknown++;
        end
      end
      #1.0;
    end
  end

  // Clock outputs, on every change once the main domain runs
  always @(fe_clk) begin
    if (phase == 3) begin
      if ($isunknown(fe_clk)) begin
        if (clock_unknown[0] == 0)
          clock_first[0] = $realtime;
        clock_unknown[0]++;
      end else if (fe_clk) begin
        clock_edges[0]++;
      end
    end
  end

  always @(ctl_clk) begin
    if (phase == 3) begin
      if ($isunknown(ctl_clk)) begin
        if (clock_unknown[1] == 0)
          clock_first[1] = $realtime;
        clock_unknown[1]++;
      end else if (ctl_clk) begin
        clock_edges[1]++;
      end
    end
  end

  // ==========================================================================
  // Register access, four-phase on ref_clk
  // ==========================================================================

  int accesses = 0;
  bit timed_out = 0;
  string fault = "";

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [15:0] data, output logic [15:0] read_data);
    int waited;

    @(negedge ref_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1 && waited < 8) begin
      @(negedge ref_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      timed_out = 1;
      fault = $sformatf("reg_ack did not rise for address 0x%02h (reg_ack=%b)", address, reg_ack);
    end
    read_data = reg_rdata;

    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 8) begin
      @(negedge ref_clk);
      waited++;
    end
    if (reg_ack !== 1'b0 && !timed_out) begin
      timed_out = 1;
      fault = $sformatf("reg_ack did not fall for address 0x%02h (reg_ack=%b)", address, reg_ack);
    end
    accesses++;
  endtask

  // ==========================================================================
  // Stimulus file
  // ==========================================================================

  task automatic read_stimulus(input string path);
    int    file;
    int    status;
    string line;
    string key;
    string text;
    real   number;

    file = $fopen(path, "r");
    if (file == 0) begin
      bad_stimulus = 1;
      fault = $sformatf("cannot open stimulus %s", path);
      return;
    end
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status == 0)
        break;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      status = $sscanf(line, "%s %s", key, text);
      if (status != 2) begin
        bad_stimulus = 1;
        fault = $sformatf("unparsed stimulus line: %s", line);
        continue;
      end
      number = text.atoreal();
      if (key == "reset_ns") begin
        reset_ns = number;
      end else if (key == "idle_cycles") begin
        idle_cycles = int'(number);
      end else if (key == "limit_ns") begin
        limit_ns = number;
      end else if (key == "float") begin
        if (text == "reg_req")
          floating = FLOAT_REQUEST;
        else if (text == "rpt_ready")
          floating = FLOAT_READY;
        else if (text == "tone_valid")
          floating = FLOAT_TONE;
        else begin
          bad_stimulus = 1;
          fault = $sformatf("cannot float %s", text);
        end
      end else begin
        bad_stimulus = 1;
        fault = $sformatf("unknown stimulus key: %s", key);
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [15:0] read_value;
  logic [15:0] identity;
  int          polls;
  int          waited;

  function automatic bit partitions_in_reset();
    return {dut.u_corr3.rst_n, dut.u_corr2.rst_n, dut.u_corr1.rst_n, dut.u_corr0.rst_n} !== 4'b1111;
  endfunction

  task automatic set_float(input logic value);
    case (floating)
      FLOAT_REQUEST: reg_req = value;
      FLOAT_READY:   rpt_ready = value;
      FLOAT_TONE:    tone_valid = value;
      default: ;
    endcase
  endtask

  initial begin
    string path;

    if ($value$plusargs("stim=%s", path))
      read_stimulus(path);
    if (bad_stimulus)
      finish_run();

    // Chip reset, asserted after time zero so that every flop sees the edge
    #5.0;
    if (reset_ns > 0.0) begin
      rst_n = 1'b0;
      phase = 1;
      #(reset_ns);
    end
    rst_n = 1'b1;
    phase = 2;

    // Main domain out of reset, by STATUS.MAIN_RESET
    polls = 0;
    read_value = 16'hxxxx;
    while (!timed_out && polls < poll_limit) begin
      register_access(1'b0, 8'h02, 16'h0000, read_value);
      polls++;
      if (read_value[0] === 1'b0)
        break;
    end
    if (!timed_out && read_value[0] !== 1'b0) begin
      timed_out = 1;
      fault = $sformatf("STATUS.MAIN_RESET still %b after %0d reads", read_value[0], polls);
    end
    if (timed_out)
      finish_run();

    // Partition resets, one register stage behind the main domain's
    waited = 0;
    while (partitions_in_reset() && waited < 64) begin
      @(posedge fe_clk);
      waited++;
    end
    if (partitions_in_reset()) begin
      timed_out = 1;
      fault = $sformatf("partition rst_n %b%b%b%b after %0d fe_clk edges", dut.u_corr3.rst_n,
                        dut.u_corr2.rst_n, dut.u_corr1.rst_n, dut.u_corr0.rst_n, waited);
      finish_run();
    end
    phase = 3;
    main_running_ns = $realtime;
    $display("XPROP main domain out of reset at %0.1f ns after %0d STATUS reads", $realtime, polls);

    // Idle, with the chosen input left floating
    set_float(1'bz);
    repeat (idle_cycles) @(posedge fe_clk);
    set_float(floating == FLOAT_READY ? 1'b1 : 1'b0);
    report_phase("after idle");

    // One write and one read
    register_access(1'b1, 8'h07, 16'h0040, read_value);
    register_access(1'b0, 8'h00, 16'h0000, identity);
    $display("XPROP ID read 0x%04h", identity);
    repeat (50) @(posedge fe_clk);
    report_phase("after register access");
    finish_run();
  end

  // Time-out
  initial begin
    #(limit_ns);
    timed_out = 1;
    fault = $sformatf("time-out at %0.1f ns", $realtime);
    finish_run();
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  task automatic report_phase(input string label);
    int total;
    total = rdata_unknown + clock_unknown[0] + clock_unknown[1];
    for (int index = 0; index < SIGNALS; index++)
      total += unknown[index];
    $display("XPROP %s at %0.1f ns: %0d unknown samples", label, $realtime, total);
  endtask

  task automatic finish_run();
    int total;
    int flagged;

    total = 0;
    flagged = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] > 0) begin
        $display("XPROP unknown %-22s %6d samples, first at %0.1f ns, value %b",
                 signal_name(index), unknown[index], first_unknown[index], watched[index]);
        total += unknown[index];
        flagged++;
      end
    end
    if (rdata_unknown > 0) begin
      $display("XPROP unknown %-22s %6d samples, first at %0.1f ns", "reg_rdata, reg_ack high",
               rdata_unknown, rdata_first);
      total += rdata_unknown;
      flagged++;
    end
    for (int index = 0; index < 2; index++) begin
      if (clock_unknown[index] > 0) begin
        $display("XPROP unknown %-22s %6d changes, first at %0.1f ns",
                 index == 0 ? "fe_clk" : "ctl_clk", clock_unknown[index], clock_first[index]);
        total += clock_unknown[index];
        flagged++;
      end
    end

    if (bad_stimulus) begin
      $display("XPROP FAIL: cannot run: %s", fault);
    end else if (total > 0) begin
      if (timed_out)
        $display("XPROP note: %s", fault);
      $display("XPROP FAIL: %0d unknown samples on %0d of %0d control signals (%0d samples, %0d accesses)",
               total, flagged, SIGNALS + 3, samples, accesses);
    end else if (timed_out) begin
      $display("XPROP FAIL: %s", fault);
    end else if (clock_edges[0] < idle_cycles || clock_edges[1] < idle_cycles) begin
      $display("XPROP FAIL: fe_clk %0d and ctl_clk %0d rising edges after reset, %0d expected at least",
               clock_edges[0], clock_edges[1], idle_cycles);
    end else begin
      $display("XPROP PASS: 0 unknown samples on %0d control signals (%0d samples over %0.1f ns, main domain from %0.1f ns, %0d fe_clk edges, %0d accesses)",
               SIGNALS + 3, samples, $realtime, main_running_ns, clock_edges[0], accesses);
    end
    $finish;
  endtask

endmodule
