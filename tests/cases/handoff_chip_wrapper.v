// ============================================================================
// handoff_chip_wrapper.v : chip registers at npd_top's tone and report ports
// ============================================================================

module chip_wrapper (ref_clk, test_clk, rst_n, test_mode, scan_en, scan_in, scan_out,
                     reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata,
                     front_end_tone, controller_ready, controller_report);
  input         ref_clk;
  input         test_clk;
  input         rst_n;
  input         test_mode;
  input         scan_en;
  input  [8:0]  scan_in;
  output [8:0]  scan_out;
  input         reg_req;
  input         reg_we;
  input  [7:0]  reg_addr;
  input  [15:0] reg_wdata;
  output        reg_ack;
  output [15:0] reg_rdata;
  input  [34:0] front_end_tone;
  input         controller_ready;
  output [48:0] controller_report;

  wire        fe_clk;
  wire        ctl_clk;
  wire        front_end_clock;
  wire        controller_clock;
  wire        tie_high;
  wire        tone_valid;
  wire        tone_first;
  wire        tone_window;
  wire [31:0] tone_data;
  wire        rpt_valid;
  wire        rpt_ready;
  wire [47:0] rpt_data;

  // Block
  npd_top u_detector (.ref_clk(ref_clk), .test_clk(test_clk), .rst_n(rst_n), .test_mode(test_mode),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out), .reg_req(reg_req), .reg_we(reg_we),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .fe_clk(fe_clk), .ctl_clk(ctl_clk), .tone_valid(tone_valid), .tone_first(tone_first),
    .tone_window(tone_window), .tone_data(tone_data), .rpt_valid(rpt_valid), .rpt_ready(rpt_ready),
    .rpt_data(rpt_data));

  // Clock buffers and reset tie
  sg13g2_buf_4 u_front_end_clock (.A(fe_clk), .X(front_end_clock));
  sg13g2_buf_4 u_controller_clock (.A(ctl_clk), .X(controller_clock));
  sg13g2_tiehi u_tie_high (.L_HI(tie_high));

  // Front end, launches the tones on fe_clk
  sg13g2_dfrbpq_1 u_tone_valid_launch (.CLK(front_end_clock), .D(front_end_tone[34]), .RESET_B(tie_high), .Q(tone_valid));
  sg13g2_dfrbpq_1 u_tone_first_launch (.CLK(front_end_clock), .D(front_end_tone[33]), .RESET_B(tie_high), .Q(tone_first));
  sg13g2_dfrbpq_1 u_tone_window_launch (.CLK(front_end_clock), .D(front_end_tone[32]), .RESET_B(tie_high), .Q(tone_window));
  sg13g2_dfrbpq_1 u_tone_data_launch_0 (.CLK(front_end_clock), .D(front_end_tone[0]), .RESET_B(tie_high), .Q(tone_data[0]));
  sg13g2_dfrbpq_1 u_tone_data_launch_1 (.CLK(front_end_clock), .D(front_end_tone[1]), .RESET_B(tie_high), .Q(tone_data[1]));
  sg13g2_dfrbpq_1 u_tone_data_launch_2 (.CLK(front_end_clock), .D(front_end_tone[2]), .RESET_B(tie_high), .Q(tone_data[2]));
  sg13g2_dfrbpq_1 u_tone_data_launch_3 (.CLK(front_end_clock), .D(front_end_tone[3]), .RESET_B(tie_high), .Q(tone_data[3]));
  sg13g2_dfrbpq_1 u_tone_data_launch_4 (.CLK(front_end_clock), .D(front_end_tone[4]), .RESET_B(tie_high), .Q(tone_data[4]));
  sg13g2_dfrbpq_1 u_tone_data_launch_5 (.CLK(front_end_clock), .D(front_end_tone[5]), .RESET_B(tie_high), .Q(tone_data[5]));
  sg13g2_dfrbpq_1 u_tone_data_launch_6 (.CLK(front_end_clock), .D(front_end_tone[6]), .RESET_B(tie_high), .Q(tone_data[6]));
  sg13g2_dfrbpq_1 u_tone_data_launch_7 (.CLK(front_end_clock), .D(front_end_tone[7]), .RESET_B(tie_high), .Q(tone_data[7]));
  sg13g2_dfrbpq_1 u_tone_data_launch_8 (.CLK(front_end_clock), .D(front_end_tone[8]), .RESET_B(tie_high), .Q(tone_data[8]));
  sg13g2_dfrbpq_1 u_tone_data_launch_9 (.CLK(front_end_clock), .D(front_end_tone[9]), .RESET_B(tie_high), .Q(tone_data[9]));
  sg13g2_dfrbpq_1 u_tone_data_launch_10 (.CLK(front_end_clock), .D(front_end_tone[10]), .RESET_B(tie_high), .Q(tone_data[10]));
  sg13g2_dfrbpq_1 u_tone_data_launch_11 (.CLK(front_end_clock), .D(front_end_tone[11]), .RESET_B(tie_high), .Q(tone_data[11]));
  sg13g2_dfrbpq_1 u_tone_data_launch_12 (.CLK(front_end_clock), .D(front_end_tone[12]), .RESET_B(tie_high), .Q(tone_data[12]));
  sg13g2_dfrbpq_1 u_tone_data_launch_13 (.CLK(front_end_clock), .D(front_end_tone[13]), .RESET_B(tie_high), .Q(tone_data[13]));
  sg13g2_dfrbpq_1 u_tone_data_launch_14 (.CLK(front_end_clock), .D(front_end_tone[14]), .RESET_B(tie_high), .Q(tone_data[14]));
  sg13g2_dfrbpq_1 u_tone_data_launch_15 (.CLK(front_end_clock), .D(front_end_tone[15]), .RESET_B(tie_high), .Q(tone_data[15]));
  sg13g2_dfrbpq_1 u_tone_data_launch_16 (.CLK(front_end_clock), .D(front_end_tone[16]), .RESET_B(tie_high), .Q(tone_data[16]));
  sg13g2_dfrbpq_1 u_tone_data_launch_17 (.CLK(front_end_clock), .D(front_end_tone[17]), .RESET_B(tie_high), .Q(tone_data[17]));
  sg13g2_dfrbpq_1 u_tone_data_launch_18 (.CLK(front_end_clock), .D(front_end_tone[18]), .RESET_B(tie_high), .Q(tone_data[18]));
  sg13g2_dfrbpq_1 u_tone_data_launch_19 (.CLK(front_end_clock), .D(front_end_tone[19]), .RESET_B(tie_high), .Q(tone_data[19]));
  sg13g2_dfrbpq_1 u_tone_data_launch_20 (.CLK(front_end_clock), .D(front_end_tone[20]), .RESET_B(tie_high), .Q(tone_data[20]));
  sg13g2_dfrbpq_1 u_tone_data_launch_21 (.CLK(front_end_clock), .D(front_end_tone[21]), .RESET_B(tie_high), .Q(tone_data[21]));
  sg13g2_dfrbpq_1 u_tone_data_launch_22 (.CLK(front_end_clock), .D(front_end_tone[22]), .RESET_B(tie_high), .Q(tone_data[22]));
  sg13g2_dfrbpq_1 u_tone_data_launch_23 (.CLK(front_end_clock), .D(front_end_tone[23]), .RESET_B(tie_high), .Q(tone_data[23]));
  sg13g2_dfrbpq_1 u_tone_data_launch_24 (.CLK(front_end_clock), .D(front_end_tone[24]), .RESET_B(tie_high), .Q(tone_data[24]));
  sg13g2_dfrbpq_1 u_tone_data_launch_25 (.CLK(front_end_clock), .D(front_end_tone[25]), .RESET_B(tie_high), .Q(tone_data[25]));
  sg13g2_dfrbpq_1 u_tone_data_launch_26 (.CLK(front_end_clock), .D(front_end_tone[26]), .RESET_B(tie_high), .Q(tone_data[26]));
  sg13g2_dfrbpq_1 u_tone_data_launch_27 (.CLK(front_end_clock), .D(front_end_tone[27]), .RESET_B(tie_high), .Q(tone_data[27]));
  sg13g2_dfrbpq_1 u_tone_data_launch_28 (.CLK(front_end_clock), .D(front_end_tone[28]), .RESET_B(tie_high), .Q(tone_data[28]));
  sg13g2_dfrbpq_1 u_tone_data_launch_29 (.CLK(front_end_clock), .D(front_end_tone[29]), .RESET_B(tie_high), .Q(tone_data[29]));
  sg13g2_dfrbpq_1 u_tone_data_launch_30 (.CLK(front_end_clock), .D(front_end_tone[30]), .RESET_B(tie_high), .Q(tone_data[30]));
  sg13g2_dfrbpq_1 u_tone_data_launch_31 (.CLK(front_end_clock), .D(front_end_tone[31]), .RESET_B(tie_high), .Q(tone_data[31]));

  // Controller, launches rpt_ready and takes the reports on ctl_clk
  sg13g2_dfrbpq_1 u_rpt_ready_launch (.CLK(controller_clock), .D(controller_ready), .RESET_B(tie_high), .Q(rpt_ready));
  sg13g2_dfrbpq_1 u_rpt_valid_capture (.CLK(controller_clock), .D(rpt_valid), .RESET_B(tie_high), .Q(controller_report[48]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_0 (.CLK(controller_clock), .D(rpt_data[0]), .RESET_B(tie_high), .Q(controller_report[0]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_1 (.CLK(controller_clock), .D(rpt_data[1]), .RESET_B(tie_high), .Q(controller_report[1]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_2 (.CLK(controller_clock), .D(rpt_data[2]), .RESET_B(tie_high), .Q(controller_report[2]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_3 (.CLK(controller_clock), .D(rpt_data[3]), .RESET_B(tie_high), .Q(controller_report[3]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_4 (.CLK(controller_clock), .D(rpt_data[4]), .RESET_B(tie_high), .Q(controller_report[4]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_5 (.CLK(controller_clock), .D(rpt_data[5]), .RESET_B(tie_high), .Q(controller_report[5]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_6 (.CLK(controller_clock), .D(rpt_data[6]), .RESET_B(tie_high), .Q(controller_report[6]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_7 (.CLK(controller_clock), .D(rpt_data[7]), .RESET_B(tie_high), .Q(controller_report[7]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_8 (.CLK(controller_clock), .D(rpt_data[8]), .RESET_B(tie_high), .Q(controller_report[8]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_9 (.CLK(controller_clock), .D(rpt_data[9]), .RESET_B(tie_high), .Q(controller_report[9]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_10 (.CLK(controller_clock), .D(rpt_data[10]), .RESET_B(tie_high), .Q(controller_report[10]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_11 (.CLK(controller_clock), .D(rpt_data[11]), .RESET_B(tie_high), .Q(controller_report[11]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_12 (.CLK(controller_clock), .D(rpt_data[12]), .RESET_B(tie_high), .Q(controller_report[12]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_13 (.CLK(controller_clock), .D(rpt_data[13]), .RESET_B(tie_high), .Q(controller_report[13]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_14 (.CLK(controller_clock), .D(rpt_data[14]), .RESET_B(tie_high), .Q(controller_report[14]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_15 (.CLK(controller_clock), .D(rpt_data[15]), .RESET_B(tie_high), .Q(controller_report[15]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_16 (.CLK(controller_clock), .D(rpt_data[16]), .RESET_B(tie_high), .Q(controller_report[16]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_17 (.CLK(controller_clock), .D(rpt_data[17]), .RESET_B(tie_high), .Q(controller_report[17]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_18 (.CLK(controller_clock), .D(rpt_data[18]), .RESET_B(tie_high), .Q(controller_report[18]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_19 (.CLK(controller_clock), .D(rpt_data[19]), .RESET_B(tie_high), .Q(controller_report[19]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_20 (.CLK(controller_clock), .D(rpt_data[20]), .RESET_B(tie_high), .Q(controller_report[20]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_21 (.CLK(controller_clock), .D(rpt_data[21]), .RESET_B(tie_high), .Q(controller_report[21]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_22 (.CLK(controller_clock), .D(rpt_data[22]), .RESET_B(tie_high), .Q(controller_report[22]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_23 (.CLK(controller_clock), .D(rpt_data[23]), .RESET_B(tie_high), .Q(controller_report[23]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_24 (.CLK(controller_clock), .D(rpt_data[24]), .RESET_B(tie_high), .Q(controller_report[24]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_25 (.CLK(controller_clock), .D(rpt_data[25]), .RESET_B(tie_high), .Q(controller_report[25]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_26 (.CLK(controller_clock), .D(rpt_data[26]), .RESET_B(tie_high), .Q(controller_report[26]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_27 (.CLK(controller_clock), .D(rpt_data[27]), .RESET_B(tie_high), .Q(controller_report[27]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_28 (.CLK(controller_clock), .D(rpt_data[28]), .RESET_B(tie_high), .Q(controller_report[28]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_29 (.CLK(controller_clock), .D(rpt_data[29]), .RESET_B(tie_high), .Q(controller_report[29]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_30 (.CLK(controller_clock), .D(rpt_data[30]), .RESET_B(tie_high), .Q(controller_report[30]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_31 (.CLK(controller_clock), .D(rpt_data[31]), .RESET_B(tie_high), .Q(controller_report[31]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_32 (.CLK(controller_clock), .D(rpt_data[32]), .RESET_B(tie_high), .Q(controller_report[32]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_33 (.CLK(controller_clock), .D(rpt_data[33]), .RESET_B(tie_high), .Q(controller_report[33]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_34 (.CLK(controller_clock), .D(rpt_data[34]), .RESET_B(tie_high), .Q(controller_report[34]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_35 (.CLK(controller_clock), .D(rpt_data[35]), .RESET_B(tie_high), .Q(controller_report[35]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_36 (.CLK(controller_clock), .D(rpt_data[36]), .RESET_B(tie_high), .Q(controller_report[36]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_37 (.CLK(controller_clock), .D(rpt_data[37]), .RESET_B(tie_high), .Q(controller_report[37]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_38 (.CLK(controller_clock), .D(rpt_data[38]), .RESET_B(tie_high), .Q(controller_report[38]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_39 (.CLK(controller_clock), .D(rpt_data[39]), .RESET_B(tie_high), .Q(controller_report[39]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_40 (.CLK(controller_clock), .D(rpt_data[40]), .RESET_B(tie_high), .Q(controller_report[40]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_41 (.CLK(controller_clock), .D(rpt_data[41]), .RESET_B(tie_high), .Q(controller_report[41]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_42 (.CLK(controller_clock), .D(rpt_data[42]), .RESET_B(tie_high), .Q(controller_report[42]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_43 (.CLK(controller_clock), .D(rpt_data[43]), .RESET_B(tie_high), .Q(controller_report[43]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_44 (.CLK(controller_clock), .D(rpt_data[44]), .RESET_B(tie_high), .Q(controller_report[44]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_45 (.CLK(controller_clock), .D(rpt_data[45]), .RESET_B(tie_high), .Q(controller_report[45]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_46 (.CLK(controller_clock), .D(rpt_data[46]), .RESET_B(tie_high), .Q(controller_report[46]));
  sg13g2_dfrbpq_1 u_rpt_data_capture_47 (.CLK(controller_clock), .D(rpt_data[47]), .RESET_B(tie_high), .Q(controller_report[47]));
endmodule
