module gstm_bank_group
  import gstm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [GROUP_BITS-1:0]               group_index,
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic [GROUP_SCAN_CHAINS-1:0]        scan_in,
  output logic [GROUP_SCAN_CHAINS-1:0]        scan_out,
  input  logic [NUM_REQUESTERS-1:0]           col0_req_valid,
  input  logic [NUM_REQUESTERS-1:0]           col0_req_write,
  input  logic [NUM_REQUESTERS*BANK_BITS-1:0] col0_req_bank,
  input  logic [NUM_REQUESTERS*ADDR_BITS-1:0] col0_req_addr,
  input  logic [NUM_REQUESTERS*WORD_BITS-1:0] col0_req_wdata,
  output logic [NUM_CORES-1:0]                col0_rsp_valid,
  output logic [NUM_CORES*WORD_BITS-1:0]      col0_rsp_rdata,
  input  logic [NUM_REQUESTERS-1:0]           col1_req_valid,
  input  logic [NUM_REQUESTERS-1:0]           col1_req_write,
  input  logic [NUM_REQUESTERS*BANK_BITS-1:0] col1_req_bank,
  input  logic [NUM_REQUESTERS*ADDR_BITS-1:0] col1_req_addr,
  input  logic [NUM_REQUESTERS*WORD_BITS-1:0] col1_req_wdata,
  output logic [NUM_CORES-1:0]                col1_rsp_valid,
  output logic [NUM_CORES*WORD_BITS-1:0]      col1_rsp_rdata,
  output logic [NUM_REQUESTERS-1:0]           req_hold,
  output logic [1:0]                          pending_half
);

  logic [MACROS_PER_COLUMN-1:0]           column0_chip_enable;
  logic [MACROS_PER_COLUMN-1:0]           column0_write_enable;
  logic [MACROS_PER_COLUMN*MACRO_ADDR_BITS-1:0] column0_address;
  logic [MACROS_PER_COLUMN*WORD_BITS-1:0] column0_write_data;
  logic [MACROS_PER_COLUMN*WORD_BITS-1:0] column0_read_data;
  logic [MACROS_PER_COLUMN-1:0]           column1_chip_enable;
  logic [MACROS_PER_COLUMN-1:0]           column1_write_enable;
  logic [MACROS_PER_COLUMN*MACRO_ADDR_BITS-1:0] column1_address;
  logic [MACROS_PER_COLUMN*WORD_BITS-1:0] column1_write_data;
  logic [MACROS_PER_COLUMN*WORD_BITS-1:0] column1_read_data;
  logic [NUM_REQUESTERS-1:0]              unused_column1_hold;
  logic [1:0]                             unused_column1_pending;
  logic                                   unused_scan;

  // scan chains are stitched by the flow
  assign scan_out = '0;
  assign unused_scan = ^{scan_mode, scan_in};

  // west column
  gstm_bank_column #(
    .COLUMN_INDEX(0)
  ) u_column0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .group_index(group_index),
    .req_valid(col0_req_valid),
    .req_write(col0_req_write),
    .req_bank(col0_req_bank),
    .req_addr(col0_req_addr),
    .req_wdata(col0_req_wdata),
    .req_hold(req_hold),
    .pending_half(pending_half),
    .rsp_valid(col0_rsp_valid),
    .rsp_rdata(col0_rsp_rdata),
    .sram_chip_enable(column0_chip_enable),
    .sram_write_enable(column0_write_enable),
    .sram_address(column0_address),
    .sram_write_data(column0_write_data),
    .sram_read_data(column0_read_data)
  );

  // east column
  // its hold and pending outputs repeat the west column's and are not used
  gstm_bank_column #(
    .COLUMN_INDEX(1)
  ) u_column1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .group_index(group_index),
    .req_valid(col1_req_valid),
    .req_write(col1_req_write),
    .req_bank(col1_req_bank),
    .req_addr(col1_req_addr),
    .req_wdata(col1_req_wdata),
    .req_hold(unused_column1_hold),
    .pending_half(unused_column1_pending),
    .rsp_valid(col1_rsp_valid),
    .rsp_rdata(col1_rsp_rdata),
    .sram_chip_enable(column1_chip_enable),
    .sram_write_enable(column1_write_enable),
    .sram_address(column1_address),
    .sram_write_data(column1_write_data),
    .sram_read_data(column1_read_data)
  );

  // macros, west to east
  gstm_sram_256x128 u_sram0 (
    .clk(clk),
    .chip_enable(column0_chip_enable[0]),
    .write_enable(column0_write_enable[0]),
    .address(column0_address[0*MACRO_ADDR_BITS +: MACRO_ADDR_BITS]),
    .write_data(column0_write_data[0*WORD_BITS +: WORD_BITS]),
    .read_data(column0_read_data[0*WORD_BITS +: WORD_BITS])
  );

  gstm_sram_256x128 u_sram1 (
    .clk(clk),
    .chip_enable(column0_chip_enable[1]),
    .write_enable(column0_write_enable[1]),
    .address(column0_address[1*MACRO_ADDR_BITS +: MACRO_ADDR_BITS]),
    .write_data(column0_write_data[1*WORD_BITS +: WORD_BITS]),
    .read_data(column0_read_data[1*WORD_BITS +: WORD_BITS])
  );

  gstm_sram_256x128 u_sram2 (
    .clk(clk),
    .chip_enable(column1_chip_enable[0]),
    .write_enable(column1_write_enable[0]),
    .address(column1_address[0*MACRO_ADDR_BITS +: MACRO_ADDR_BITS]),
    .write_data(column1_write_data[0*WORD_BITS +: WORD_BITS]),
    .read_data(column1_read_data[0*WORD_BITS +: WORD_BITS])
  );

  gstm_sram_256x128 u_sram3 (
    .clk(clk),
    .chip_enable(column1_chip_enable[1]),
    .write_enable(column1_write_enable[1]),
    .address(column1_address[1*MACRO_ADDR_BITS +: MACRO_ADDR_BITS]),
    .write_data(column1_write_data[1*WORD_BITS +: WORD_BITS]),
    .read_data(column1_read_data[1*WORD_BITS +: WORD_BITS])
  );

endmodule
