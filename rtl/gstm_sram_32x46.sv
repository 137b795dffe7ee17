module gstm_sram_32x46 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  fakeram_32x46 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
