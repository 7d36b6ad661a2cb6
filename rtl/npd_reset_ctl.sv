// ============================================================================
// npd_reset_ctl.sv : reset release, soft reset and lock reset
// ============================================================================

module npd_reset_ctl (
  input  logic clk_main,
  input  logic clk_ref,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pll_lock,
  input  logic control_write,
  input  logic control_data,
  output logic soft_reset,
  output logic ref_rst_n,
  output logic main_rst_n,
  output logic main_chip_rst_n,
  output logic partition_rst_n,
  output logic main_quiet,
  output logic status_main_reset,
  output logic status_pll_lock
);

  logic main_sync_rst_n;
  logic soft_reset_main;
  logic lock_main;
  logic request;
  logic reset_stage1;
  logic reset_stage2;
  logic main_reset_n;
  logic partition_reset_n;
  logic main_reset_ref;
  logic [3:0] held;

  // Three clk_ref periods of clk_main cycles
  localparam logic [3:0] HOLD_CYCLES = 4'd12;

  // Chip reset release, one synchronizer per domain
  npd_rst_sync u_ref_rst_sync (
    .clk         (clk_ref),
    .async_rst_n (rst_n),
    .rst_n       (ref_rst_n)
  );

  npd_rst_sync u_main_rst_sync (
    .clk         (clk_main),
    .async_rst_n (rst_n),
    .rst_n       (main_sync_rst_n)
  );

  // CONTROL.SOFT_RESET
  always_ff @(posedge clk_ref or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      soft_reset <= 1'b0;
    end else if (control_write) begin
      soft_reset <= control_data;
    end
  end

  // Main-domain reset request
  npd_sync u_soft_reset_sync (
    .clk   (clk_main),
    .rst_n (main_sync_rst_n),
    .d     (soft_reset),
    .q     (soft_reset_main)
  );

  npd_sync u_lock_main_sync (
    .clk   (clk_main),
    .rst_n (main_sync_rst_n),
    .d     (pll_lock),
    .q     (lock_main)
  );

  assign request = soft_reset_main | ~lock_main;

  // Quiet from the cycle after the request rises: rpt_valid clears through
  // its D input and tones are ignored, before the reset asserts.
  assign main_quiet = request | reset_stage1;

  // Reset sequence
  // Stage 1 holds a request until stage 2 has been high for HOLD_CYCLES, so
  // even a one-cycle request gives a reset that clk_ref samples at least
  // twice and STATUS.RESET_SEEN is never missed. The reset asserts three
  // edges after the request rises and releases two edges after the later of
  // the request's fall and the end of the hold. The chip reset starts with
  // the hold spent, so its release is not delayed.
  always_ff @(posedge clk_main or negedge main_sync_rst_n) begin
    if (!main_sync_rst_n) begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= 1'b1;
      main_reset_n <= 1'b0;
      held <= HOLD_CYCLES - 4'd1;
    end else begin
      reset_stage1 <= request | (reset_stage1 & ~(reset_stage2 & (held == HOLD_CYCLES - 4'd1)));
      reset_stage2 <= reset_stage1;
      main_reset_n <= ~(reset_stage1 & reset_stage2);
      if (!reset_stage2) begin
        held <= 4'd0;
      end else if (held != HOLD_CYCLES - 4'd1) begin
        held <= held + 4'd1;
      end
    end
  end

  // Partition reset stage
  always_ff @(posedge clk_main or negedge main_reset_n) begin
    if (!main_reset_n) begin
      partition_reset_n <= 1'b0;
    end else begin
      partition_reset_n <= 1'b1;
    end
  end

  // Shift mode takes every main-domain and partition reset from the pin
  assign main_rst_n = test_mode ? rst_n : main_reset_n;
  assign main_chip_rst_n = test_mode ? rst_n : main_sync_rst_n;
  assign partition_rst_n = test_mode ? rst_n : partition_reset_n;

  // Status into the ref domain
  // Stage 2 leads the reset by one main cycle and falls with its release, so
  // it stands for the reset without sampling a reset net as data. It resets
  // to 1 because the main domain is still in reset when the ref domain leaves.
  npd_sync #(
    .RESET_VALUE (1'b1)
  ) u_main_state_sync (
    .clk   (clk_ref),
    .rst_n (ref_rst_n),
    .d     (reset_stage2),
    .q     (main_reset_ref)
  );

  npd_sync u_lock_ref_sync (
    .clk   (clk_ref),
    .rst_n (ref_rst_n),
    .d     (pll_lock),
    .q     (status_pll_lock)
  );

  assign status_main_reset = main_reset_ref;

endmodule
