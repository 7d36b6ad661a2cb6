// ============================================================================
// npd_reg_port.sv : four-phase register port on clk_ref
// ============================================================================

module npd_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        access,
  output logic        write,
  output logic [7:0]  address,
  output logic [15:0] write_data,
  input  logic [15:0] read_data
);

  logic request;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= 8'd0;
      write_data <= 16'd0;
    end else begin
      request <= reg_req;
      write <= reg_we;
      address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      access <= request & ~reg_ack & ~access;
      reg_ack <= access | (reg_ack & request);
    end
  end

  // Read data, 0 for a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 16'd0;
    end else if (access) begin
      reg_rdata <= write ? 16'd0 : read_data;
    end
  end

endmodule
