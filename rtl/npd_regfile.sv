// ============================================================================
// npd_regfile.sv : register file in the ref domain
// ============================================================================

module npd_regfile #(
  parameter logic [37:0] DEFAULT_CONFIGURATION = 38'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic        control_write,
  output logic        pll_control_write,
  input  logic        soft_reset,
  input  logic        pll_enable,
  input  logic [3:0]  pll_trim,
  input  logic        main_reset,
  input  logic        pll_lock,
  input  logic        window_open,
  input  logic [15:0] drop_tones,
  input  logic [15:0] framing_errors,
  input  logic [15:0] lost_windows,
  input  logic [15:0] drop_reports,
  input  logic [15:0] windows_done,
  output logic [37:0] committed
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_PLL_CONTROL = 8'h03;
  localparam logic [7:0] ADDRESS_REPETITIONS = 8'h04;
  localparam logic [7:0] ADDRESS_SHIFTS = 8'h05;
  localparam logic [7:0] ADDRESS_CELL_ID = 8'h06;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h07;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h08;
  localparam logic [7:0] ADDRESS_REVISION = 8'h09;
  localparam logic [7:0] ADDRESS_DROP_TONES = 8'h10;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h11;
  localparam logic [7:0] ADDRESS_LOST_WINDOWS = 8'h12;
  localparam logic [7:0] ADDRESS_DROP_REPORTS = 8'h13;
  localparam logic [7:0] ADDRESS_WINDOWS_DONE = 8'h14;

  localparam logic [15:0] IDENTITY = 16'h4E50;
  localparam logic [15:0] REVISION = 16'h0002;

  logic        write_strobe;
  logic [6:0]  repetitions;
  logic [1:0]  dshift;
  logic [3:0]  pshift;
  logic [8:0]  cell_id;
  logic [15:0] threshold;
  logic        reset_seen;
  logic        reset_seen_clear;

  assign write_strobe = access & write;
  assign control_write = write_strobe & (address == ADDRESS_CONTROL);
  assign pll_control_write = write_strobe & (address == ADDRESS_PLL_CONTROL);

  // Staged configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {threshold, cell_id, pshift, dshift, repetitions} <= DEFAULT_CONFIGURATION;
    end else if (write_strobe) begin
      if (address == ADDRESS_REPETITIONS) begin
        repetitions <= write_data[6:0];
      end
      if (address == ADDRESS_SHIFTS) begin
        dshift <= write_data[1:0];
        pshift <= write_data[11:8];
      end
      if (address == ADDRESS_CELL_ID) begin
        cell_id <= write_data[8:0];
      end
      if (address == ADDRESS_THRESHOLD) begin
        threshold <= write_data;
      end
    end
  end

  // Committed set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= DEFAULT_CONFIGURATION;
    end else if (write_strobe && address == ADDRESS_COMMIT && write_data[0]) begin
      committed <= {threshold, cell_id, pshift, dshift, repetitions};
    end
  end

  // STATUS.RESET_SEEN, set while the main domain is in reset
  assign reset_seen_clear = write_strobe & (address == ADDRESS_STATUS) & write_data[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= main_reset | (reset_seen & ~reset_seen_clear);
    end
  end

  // Read multiplexer
  always_comb begin
    case (address)
      ADDRESS_ID             : read_data = IDENTITY;
      ADDRESS_CONTROL        : read_data = {15'd0, soft_reset};
      ADDRESS_STATUS         : read_data = {12'd0, window_open, reset_seen, pll_lock, main_reset};
      ADDRESS_PLL_CONTROL    : read_data = {8'd0, pll_trim, 3'd0, pll_enable};
      ADDRESS_REPETITIONS    : read_data = {9'd0, repetitions};
      ADDRESS_SHIFTS         : read_data = {4'd0, pshift, 6'd0, dshift};
      ADDRESS_CELL_ID        : read_data = {7'd0, cell_id};
      ADDRESS_THRESHOLD      : read_data = threshold;
      ADDRESS_REVISION       : read_data = REVISION;
      ADDRESS_DROP_TONES     : read_data = drop_tones;
      ADDRESS_FRAMING_ERRORS : read_data = framing_errors;
      ADDRESS_LOST_WINDOWS   : read_data = lost_windows;
      ADDRESS_DROP_REPORTS   : read_data = drop_reports;
      ADDRESS_WINDOWS_DONE   : read_data = windows_done;
      default                : read_data = 16'd0;
    endcase
  end

endmodule
