// ============================================================================
// npd_stat_xfer.sv : main-domain status copied into ref shadows
// ============================================================================

module npd_stat_xfer #(
  parameter int WIDTH = 81
) (
  input  logic             clk_main,
  input  logic             main_rst_n,
  input  logic             main_chip_rst_n,
  input  logic [WIDTH-1:0] status,
  input  logic             clk_ref,
  input  logic             ref_rst_n,
  output logic [WIDTH-1:0] shadow
);

  logic             running;
  logic             request;
  logic             request_ref;
  logic             acknowledge;
  logic             acknowledge_main;
  logic             raise;
  logic [WIDTH-1:0] snapshot;

  // Main side
  npd_sync u_acknowledge_sync (
    .clk   (clk_main),
    .rst_n (main_chip_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_main)
  );

  assign raise = running & ~request & ~acknowledge_main;

  always_ff @(posedge clk_main or negedge main_rst_n) begin
    if (!main_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // The request sees only the chip reset. A copy in flight when a
  // main-domain reset asserts then completes with its snapshot, and no new
  // snapshot loads until the ref domain has taken it, however short the
  // reset.
  always_ff @(posedge clk_main or negedge main_chip_rst_n) begin
    if (!main_chip_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= raise | (request & ~acknowledge_main);
    end
  end

  // The snapshot has no reset and loads only out of reset, so a copy still in
  // flight when a main-domain reset asserts carries the values from before.
  always_ff @(posedge clk_main) begin
    if (raise) begin
      snapshot <= status;
    end
  end

  // Ref side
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
      shadow <= '0;
    end else if (request_ref && !acknowledge) begin
      shadow <= snapshot;
    end
  end

endmodule
