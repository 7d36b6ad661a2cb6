// ============================================================================
// npd_tbuf.sv : one tone buffer bank with its read register
// ============================================================================

module npd_tbuf #(
  parameter logic BANK = 1'b0
) (
  input  logic        clk,
  input  logic        write_enable,
  input  logic        write_bank,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [31:0] macro_data;

  assign write = write_enable & (write_bank == BANK);
  assign read = read_enable & (read_bank == BANK);
  assign address = write ? write_address : read_address;

  npd_sram_1p u_sram (
    .clk          (clk),
    .write_enable (write),
    .read_enable  (read),
    .address      (address),
    .write_data   (write_data),
    .read_data    (macro_data)
  );

  // Read data goes straight from the macro pins into this register
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
