// ============================================================================
// npd_top.sv : detector top level with partitions and PLL
// ============================================================================

module npd_top (
  input  logic        ref_clk,
  input  logic        test_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic        tone_window,
  input  logic [31:0] tone_data,
  output logic        fe_clk,
  output logic        rpt_valid,
  output logic [47:0] rpt_data,
  input  logic        rpt_ready,
  output logic        ctl_clk,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata
);

  // Configuration set {THRESHOLD, CELL_ID, PSHIFT, DSHIFT, REPETITIONS}
  localparam logic [37:0] DEFAULT_CONFIGURATION = {16'h0030, 9'd0, 4'd0, 2'd3, 7'd0};

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Clocks and resets
  logic        clk_main;
  logic        pll_lock;
  logic        pll_enable;
  logic [3:0]  pll_trim;
  logic        ref_rst_n;
  logic        main_rst_n;
  logic        main_chip_rst_n;
  logic        partition_rst_n;
  logic        main_quiet;
  logic        soft_reset;
  logic        status_main_reset;
  logic        status_pll_lock;

  // Register port and file
  logic        access;
  logic        write;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic [15:0] read_data;
  logic        control_write;
  logic        pll_control_write;
  logic [37:0] committed;

  // Configuration in the main domain
  logic        fetch;
  logic        config_busy;
  logic [37:0] configuration;
  logic [15:0] config_threshold;
  logic [8:0]  config_cell_id;
  logic [3:0]  config_pshift;
  logic [1:0]  config_dshift;
  logic [6:0]  config_repetitions;

  // Status
  logic        window_open;
  logic [15:0] drop_tones;
  logic [15:0] framing_errors;
  logic [15:0] lost_windows;
  logic [15:0] drop_reports;
  logic [15:0] windows_done;
  logic [80:0] status;
  logic [80:0] shadow;
  logic        shadow_window_open;
  logic [15:0] shadow_drop_tones;
  logic [15:0] shadow_framing_errors;
  logic [15:0] shadow_lost_windows;
  logic [15:0] shadow_drop_reports;
  logic [15:0] shadow_windows_done;

  // Tone buffer
  logic        write_enable;
  logic        write_bank;
  logic [8:0]  write_address;
  logic [31:0] tone_word;
  logic        handoff;
  logic        handoff_bank;
  logic [6:0]  handoff_repetition;
  logic        handoff_opens;
  logic        handoff_lost;
  logic        release_bank;
  logic        read_enable;
  logic        read_bank;
  logic [8:0]  read_address;
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;

  // Sequencer and hop
  logic        hop_start;
  logic        hop_advance;
  logic        hop_ready;
  logic [3:0]  hop_offset;
  logic [3:0]  word_valid;
  logic [16:0] word_tag;
  logic        word_fold;
  logic        window_end;
  logic [7:0]  window_number;

  // Partitions
  logic [1:0]  south_valid;
  logic [48:0] south_data;
  logic [1:0]  north_valid;
  logic [48:0] north_data;
  logic [3:0]  res_valid;
  logic [20:0] res_data0;
  logic [20:0] res_data1;
  logic [20:0] res_data2;
  logic [20:0] res_data3;
  logic [3:0]  chain0;
  logic [3:0]  chain1;
  logic [3:0]  chain2;
  logic [3:0]  chain3;

  // Reports
  logic        report_valid;
  logic [47:0] report;

  // ==========================================================================
  // Clocks, PLL and resets
  // ==========================================================================

  pll_122m88 u_pll (
    .REF_CLK (ref_clk),
    .BYP_CLK (test_clk),
    .BYPASS  (test_mode),
    .EN      (pll_enable),
    .TRIM    (pll_trim),
    .LOCK    (pll_lock),
    .CLK_OUT (clk_main)
  );

  assign fe_clk = clk_main;
  assign ctl_clk = clk_main;

  npd_pll_ctl u_pll_ctl (
    .clk         (ref_clk),
    .rst_n       (ref_rst_n),
    .write       (pll_control_write),
    .main_reset  (status_main_reset),
    .enable_data (write_data[0]),
    .trim_data   (write_data[7:4]),
    .enable      (pll_enable),
    .trim        (pll_trim)
  );

  npd_reset_ctl u_reset_ctl (
    .clk_main          (clk_main),
    .clk_ref           (ref_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .pll_lock          (pll_lock),
    .control_write     (control_write),
    .control_data      (write_data[0]),
    .soft_reset        (soft_reset),
    .ref_rst_n         (ref_rst_n),
    .main_rst_n        (main_rst_n),
    .main_chip_rst_n   (main_chip_rst_n),
    .partition_rst_n   (partition_rst_n),
    .main_quiet        (main_quiet),
    .status_main_reset (status_main_reset),
    .status_pll_lock   (status_pll_lock)
  );

  // ==========================================================================
  // Register port and register file
  // ==========================================================================

  npd_reg_port u_reg_port (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .access     (access),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  npd_regfile #(
    .DEFAULT_CONFIGURATION (DEFAULT_CONFIGURATION)
  ) u_regfile (
    .clk               (ref_clk),
    .rst_n             (ref_rst_n),
    .access            (access),
    .write             (write),
    .address           (address),
    .write_data        (write_data),
    .read_data         (read_data),
    .control_write     (control_write),
    .pll_control_write (pll_control_write),
    .soft_reset        (soft_reset),
    .pll_enable        (pll_enable),
    .pll_trim          (pll_trim),
    .main_reset        (status_main_reset),
    .pll_lock          (status_pll_lock),
    .window_open       (shadow_window_open),
    .drop_tones        (shadow_drop_tones),
    .framing_errors    (shadow_framing_errors),
    .lost_windows      (shadow_lost_windows),
    .drop_reports      (shadow_drop_reports),
    .windows_done      (shadow_windows_done),
    .committed         (committed)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  npd_cfg_xfer #(
    .WIDTH                 (38),
    .DEFAULT_CONFIGURATION (DEFAULT_CONFIGURATION)
  ) u_cfg_xfer (
    .clk_ref         (ref_clk),
    .ref_rst_n       (ref_rst_n),
    .committed       (committed),
    .clk_main        (clk_main),
    .main_rst_n      (main_rst_n),
    .main_chip_rst_n (main_chip_rst_n),
    .fetch           (fetch),
    .busy            (config_busy),
    .configuration   (configuration)
  );

  assign {config_threshold, config_cell_id, config_pshift, config_dshift, config_repetitions} = configuration;

  assign status = {window_open, drop_tones, framing_errors, lost_windows, drop_reports, windows_done};

  npd_stat_xfer #(
    .WIDTH (81)
  ) u_stat_xfer (
    .clk_main        (clk_main),
    .main_rst_n      (main_rst_n),
    .main_chip_rst_n (main_chip_rst_n),
    .status          (status),
    .clk_ref         (ref_clk),
    .ref_rst_n       (ref_rst_n),
    .shadow          (shadow)
  );

  assign {shadow_window_open, shadow_drop_tones, shadow_framing_errors, shadow_lost_windows, shadow_drop_reports, shadow_windows_done} = shadow;

  // ==========================================================================
  // Tone input and buffer
  // ==========================================================================

  npd_tone_in u_tone_in (
    .clk                (clk_main),
    .rst_n              (main_rst_n),
    .quiet              (main_quiet),
    .tone_valid         (tone_valid),
    .tone_first         (tone_first),
    .tone_window        (tone_window),
    .tone_data          (tone_data),
    .release_bank       (release_bank),
    .write_enable       (write_enable),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .write_data         (tone_word),
    .handoff            (handoff),
    .handoff_bank       (handoff_bank),
    .handoff_repetition (handoff_repetition),
    .handoff_opens      (handoff_opens),
    .handoff_lost       (handoff_lost),
    .drop_tones         (drop_tones),
    .framing_errors     (framing_errors)
  );

  npd_tbuf #(
    .BANK (1'b0)
  ) u_tbuf0 (
    .clk           (clk_main),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (tone_word),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (bank0_data)
  );

  npd_tbuf #(
    .BANK (1'b1)
  ) u_tbuf1 (
    .clk           (clk_main),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (tone_word),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (bank1_data)
  );

  // ==========================================================================
  // Sequencer, hop and broadcast
  // ==========================================================================

  npd_seq u_seq (
    .clk                (clk_main),
    .rst_n              (main_rst_n),
    .handoff            (handoff),
    .handoff_bank       (handoff_bank),
    .handoff_repetition (handoff_repetition),
    .handoff_opens      (handoff_opens),
    .handoff_lost       (handoff_lost),
    .release_bank       (release_bank),
    .repetitions        (config_repetitions),
    .dshift             (config_dshift),
    .fetch              (fetch),
    .config_busy        (config_busy),
    .hop_start          (hop_start),
    .hop_advance        (hop_advance),
    .hop_ready          (hop_ready),
    .hop_offset         (hop_offset),
    .read_enable        (read_enable),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .word_valid         (word_valid),
    .word_tag           (word_tag),
    .word_fold          (word_fold),
    .window_end         (window_end),
    .window_open        (window_open),
    .window_number      (window_number),
    .lost_windows       (lost_windows),
    .windows_done       (windows_done)
  );

  npd_hop u_hop (
    .clk     (clk_main),
    .rst_n   (main_rst_n),
    .start   (hop_start),
    .cell_id (config_cell_id),
    .advance (hop_advance),
    .ready   (hop_ready),
    .offset  (hop_offset)
  );

  npd_bcast u_bcast (
    .clk         (clk_main),
    .rst_n       (main_rst_n),
    .word_valid  (word_valid),
    .word_tag    (word_tag),
    .word_fold   (word_fold),
    .word_bank   (read_bank),
    .pshift      (config_pshift),
    .bank0_data  (bank0_data),
    .bank1_data  (bank1_data),
    .south_valid (south_valid),
    .south_data  (south_data),
    .north_valid (north_valid),
    .north_data  (north_data)
  );

  // ==========================================================================
  // Partitions, SW, SE, NW, NE
  // ==========================================================================

  // Main chains 2p and 2p+1 each run through two of partition p's chains,
  // and the flow adds the top's own flops to them. Chain 8 is the ref chain.
  npd_corr u_corr0 (
    .clk       (clk_main),
    .rst_n     (partition_rst_n),
    .bc_valid  (south_valid[0]),
    .bc_data   (south_data),
    .res_valid (res_valid[0]),
    .res_data  (res_data0),
    .scan_en   (scan_en),
    .scan_in   ({chain0[2], scan_in[1], chain0[0], scan_in[0]}),
    .scan_out  (chain0)
  );

  npd_corr u_corr1 (
    .clk       (clk_main),
    .rst_n     (partition_rst_n),
    .bc_valid  (south_valid[1]),
    .bc_data   (south_data),
    .res_valid (res_valid[1]),
    .res_data  (res_data1),
    .scan_en   (scan_en),
    .scan_in   ({chain1[2], scan_in[3], chain1[0], scan_in[2]}),
    .scan_out  (chain1)
  );

  npd_corr u_corr2 (
    .clk       (clk_main),
    .rst_n     (partition_rst_n),
    .bc_valid  (north_valid[0]),
    .bc_data   (north_data),
    .res_valid (res_valid[2]),
    .res_data  (res_data2),
    .scan_en   (scan_en),
    .scan_in   ({chain2[2], scan_in[5], chain2[0], scan_in[4]}),
    .scan_out  (chain2)
  );

  npd_corr u_corr3 (
    .clk       (clk_main),
    .rst_n     (partition_rst_n),
    .bc_valid  (north_valid[1]),
    .bc_data   (north_data),
    .res_valid (res_valid[3]),
    .res_data  (res_data3),
    .scan_en   (scan_en),
    .scan_in   ({chain3[2], scan_in[7], chain3[0], scan_in[6]}),
    .scan_out  (chain3)
  );

  assign scan_out = {scan_in[8], chain3[3], chain3[1], chain2[3], chain2[1], chain1[3], chain1[1], chain0[3], chain0[1]};

  // ==========================================================================
  // Results and reports
  // ==========================================================================

  npd_collect u_collect (
    .clk           (clk_main),
    .rst_n         (main_rst_n),
    .res_valid     (res_valid),
    .res_data0     (res_data0),
    .res_data1     (res_data1),
    .res_data2     (res_data2),
    .res_data3     (res_data3),
    .window_end    (window_end),
    .window_number (window_number),
    .threshold     (config_threshold),
    .report_valid  (report_valid),
    .report        (report)
  );

  npd_rpt_queue u_rpt_queue (
    .clk          (clk_main),
    .rst_n        (main_rst_n),
    .quiet        (main_quiet),
    .push         (report_valid),
    .report       (report),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .drop_reports (drop_reports)
  );

endmodule
