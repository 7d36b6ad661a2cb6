// ============================================================================
// npd_cfg_xfer.sv : committed configuration copied into clk_main
// ============================================================================

module npd_cfg_xfer #(
  parameter int              WIDTH = 38,
  parameter logic [WIDTH-1:0] DEFAULT_CONFIGURATION = '0
) (
  input  logic             clk_ref,
  input  logic             ref_rst_n,
  input  logic [WIDTH-1:0] committed,
  input  logic             clk_main,
  input  logic             main_rst_n,
  input  logic             main_chip_rst_n,
  input  logic             fetch,
  output logic             busy,
  output logic [WIDTH-1:0] configuration
);

  logic             request;
  logic             request_ref;
  logic             acknowledge;
  logic             acknowledge_main;
  logic [WIDTH-1:0] transfer;
  logic             pending;
  logic             raise;
  logic             arrive;

  // Ref side: the committed set is held in the transfer register from the
  // request until the acknowledge falls, so the copy is never torn.
  npd_sync u_request_sync (
    .clk   (clk_ref),
    .rst_n (ref_rst_n),
    .d     (request),
    .q     (request_ref)
  );

  always_ff @(posedge clk_ref or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_ref;
    end
  end

  always_ff @(posedge clk_ref or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      transfer <= DEFAULT_CONFIGURATION;
    end else if (request_ref && !acknowledge) begin
      transfer <= committed;
    end
  end

  // Main side
  // The acknowledge synchronizer sees only the chip reset, so that after a
  // main-domain reset a request waits for the previous acknowledge to fall.
  npd_sync u_acknowledge_sync (
    .clk   (clk_main),
    .rst_n (main_chip_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_main)
  );

  assign raise = pending & ~request & ~acknowledge_main;
  assign arrive = request & acknowledge_main;
  assign busy = pending | request;

  always_ff @(posedge clk_main or negedge main_rst_n) begin
    if (!main_rst_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= fetch | (pending & ~raise);
      request <= raise | (request & ~arrive);
    end
  end

  always_ff @(posedge clk_main or negedge main_rst_n) begin
    if (!main_rst_n) begin
      configuration <= DEFAULT_CONFIGURATION;
    end else if (arrive) begin
      configuration <= transfer;
    end
  end

endmodule
