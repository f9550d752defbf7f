// Tag array SRAM wrapper

module sram_32x46 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  fakeram_32x46 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable)
  );

endmodule
