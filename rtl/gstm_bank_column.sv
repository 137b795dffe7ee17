module gstm_bank_column
  import gstm_pkg::*;
#(
  parameter int COLUMN_INDEX = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [GROUP_BITS-1:0]                  group_index,
  input  logic [NUM_REQUESTERS-1:0]              req_valid,
  input  logic [NUM_REQUESTERS-1:0]              req_write,
  input  logic [NUM_REQUESTERS*BANK_BITS-1:0]    req_bank,
  input  logic [NUM_REQUESTERS*ADDR_BITS-1:0]    req_addr,
  input  logic [NUM_REQUESTERS*WORD_BITS-1:0]    req_wdata,
  output logic [NUM_REQUESTERS-1:0]              req_hold,
  output logic [1:0]                             pending_half,
  output logic [NUM_CORES-1:0]                   rsp_valid,
  output logic [NUM_CORES*WORD_BITS-1:0]         rsp_rdata,
  output logic [MACROS_PER_COLUMN-1:0]           sram_chip_enable,
  output logic [MACROS_PER_COLUMN-1:0]           sram_write_enable,
  output logic [MACROS_PER_COLUMN*MACRO_ADDR_BITS-1:0] sram_address,
  output logic [MACROS_PER_COLUMN*WORD_BITS-1:0] sram_write_data,
  input  logic [MACROS_PER_COLUMN*WORD_BITS-1:0] sram_read_data
);

  localparam int HALF_BIT = ADDR_BITS - 1;

  logic [NUM_REQUESTERS-1:0]                 load;
  logic [NUM_REQUESTERS-1:0]                 valid;
  logic [NUM_REQUESTERS-1:0][NUM_BANKS-1:0]  read_bank;
  logic [NUM_REQUESTERS-1:0][NUM_BANKS-1:0]  write_bank;
  logic [NUM_REQUESTERS-1:0][ADDR_BITS-1:0]  addr;
  logic [NUM_REQUESTERS-1:0][WORD_BITS-1:0]  wdata;
  logic [NUM_REQUESTERS*NUM_REQUESTERS-1:0]  same_word;
  logic [NUM_BANKS-1:0][NUM_REQUESTERS-1:0]  bank_read_grant;
  logic [NUM_BANKS-1:0][NUM_REQUESTERS-1:0]  bank_write_grant;
  logic [NUM_BANKS-1:0][NUM_REQUESTERS-1:0]  bank_access_select;
  logic [NUM_BANKS-1:0]                      bank_chip_enable;
  logic [NUM_BANKS-1:0]                      bank_write_enable;
  logic [NUM_REQUESTERS-1:0]                 granted;
  logic [NUM_REQUESTERS-1:0]                 hold;

  // request copies
  // the bank is decoded before the register to keep the decode off the
  // grant path. the prefetch writer never reads, and a read on its slot is
  // dropped.
  for (genvar r = 0; r < NUM_REQUESTERS; r++) begin : gen_copy
    logic                 copy_clk;
    logic                 load_valid;
    logic [NUM_BANKS-1:0] load_bank;
    logic [NUM_BANKS-1:0] load_read_bank;
    logic [NUM_BANKS-1:0] load_write_bank;
    logic                 valid_q;
    logic [NUM_BANKS-1:0] read_bank_q;
    logic [NUM_BANKS-1:0] write_bank_q;
    logic [ADDR_BITS-1:0] addr_q;
    logic [WORD_BITS-1:0] wdata_q;

    assign load_bank = NUM_BANKS'(1) << req_bank[r*BANK_BITS +: BANK_BITS];
    assign load_write_bank = load_bank & {NUM_BANKS{req_valid[r] & req_write[r]}};

    if (r == PREFETCH_REQUESTER) begin : gen_writer
      assign load_valid = req_valid[r] & req_write[r];
      assign load_read_bank = '0;
    end else begin : gen_core
      assign load_valid = req_valid[r];
      assign load_read_bank = load_bank & {NUM_BANKS{req_valid[r] & ~req_write[r]}};
    end

    assign load[r] = ~hold[r] | ~rst_n;

    gstm_clock_gate u_copy_gate (
      .clk(clk),
      .enable(load[r]),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        read_bank_q <= '0;
        write_bank_q <= '0;
      end else begin
        valid_q <= load_valid;
        read_bank_q <= load_read_bank;
        write_bank_q <= load_write_bank;
      end
    end

    always_ff @(posedge copy_clk) begin
      addr_q <= req_addr[r*ADDR_BITS +: ADDR_BITS];
      wdata_q <= req_wdata[r*WORD_BITS +: WORD_BITS];
    end

    assign valid[r] = valid_q;
    assign read_bank[r] = read_bank_q;
    assign write_bank[r] = write_bank_q;
    assign addr[r] = addr_q;
    assign wdata[r] = wdata_q;
  end

  // word equality between core copies
  // each pair is compared once and registered. the next value is chosen by
  // the two load enables from compares that use only inputs and held copies,
  // so no compare sits behind the grant.
  for (genvar first = 0; first < NUM_REQUESTERS; first++) begin : gen_first
    for (genvar second = 0; second < NUM_REQUESTERS; second++) begin : gen_second
      if (first == second) begin : gen_self
        assign same_word[first*NUM_REQUESTERS + second] = 1'b1;
      end else if (first >= NUM_CORES || second >= NUM_CORES) begin : gen_writer
        assign same_word[first*NUM_REQUESTERS + second] = 1'b0;
      end else if (first < second) begin : gen_pair
        logic [ADDR_BITS-1:0] first_input;
        logic [ADDR_BITS-1:0] second_input;
        logic                 inputs_equal;
        logic                 first_input_equal;
        logic                 second_input_equal;
        logic                 equal_q;

        assign first_input = req_addr[first*ADDR_BITS +: ADDR_BITS];
        assign second_input = req_addr[second*ADDR_BITS +: ADDR_BITS];
        assign inputs_equal = first_input == second_input;
        assign first_input_equal = first_input == addr[second];
        assign second_input_equal = addr[first] == second_input;

        always_ff @(posedge clk) begin
          case ({load[first], load[second]})
            2'b11: equal_q <= inputs_equal;
            2'b10: equal_q <= first_input_equal;
            2'b01: equal_q <= second_input_equal;
            default: equal_q <= equal_q;
          endcase
        end

        assign same_word[first*NUM_REQUESTERS + second] = equal_q;
        assign same_word[second*NUM_REQUESTERS + first] = equal_q;
      end
    end
  end

  // arbitration of every bank
  // every column of every partition runs this arbitration on its own copies
  // and reaches the same grants, which keeps per-core order without a stall
  // signal across the strip.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    logic [NUM_REQUESTERS-1:0] read_candidate;
    logic [NUM_REQUESTERS-1:0] write_candidate;

    for (genvar r = 0; r < NUM_REQUESTERS; r++) begin : gen_candidate
      assign read_candidate[r] = read_bank[r][b];
      assign write_candidate[r] = write_bank[r][b];
    end

    gstm_bank_arbiter u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .read_candidate(read_candidate),
      .write_candidate(write_candidate),
      .same_word(same_word),
      .read_grant(bank_read_grant[b]),
      .write_grant(bank_write_grant[b]),
      .access_select(bank_access_select[b]),
      .chip_enable(bank_chip_enable[b]),
      .write_enable(bank_write_enable[b])
    );
  end

  // hold
  for (genvar r = 0; r < NUM_REQUESTERS; r++) begin : gen_hold
    logic [NUM_BANKS-1:0] read_granted_at;
    logic [NUM_BANKS-1:0] write_granted_at;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank_grant
      assign read_granted_at[b] = bank_read_grant[b][r];
      assign write_granted_at[b] = bank_write_grant[b][r];
    end

    assign granted[r] = |{read_granted_at, write_granted_at};
    assign hold[r] = valid[r] & ~granted[r];
  end

  assign req_hold = hold;

  // pending half
  for (genvar h = 0; h < 2; h++) begin : gen_pending
    logic [NUM_CORES-1:0] in_half;

    for (genvar c = 0; c < NUM_CORES; c++) begin : gen_core
      assign in_half[c] = valid[c] & (addr[c][HALF_BIT] == 1'(h));
    end

    assign pending_half[h] = |in_half;
  end

  // local banks
  // group_index is tied at the top and only picks the banks that this
  // column drives.
  logic [BANKS_PER_COLUMN-1:0][NUM_REQUESTERS-1:0] local_read_grant;
  logic [BANKS_PER_COLUMN-1:0][NUM_REQUESTERS-1:0] local_select;
  logic [BANKS_PER_COLUMN-1:0]                     local_chip_enable;
  logic [BANKS_PER_COLUMN-1:0]                     local_write_enable;
  logic [BANKS_PER_COLUMN-1:0][ADDR_BITS-1:0]      local_addr;
  logic [BANKS_PER_COLUMN-1:0][WORD_BITS-1:0]      local_wdata;

  for (genvar i = 0; i < BANKS_PER_COLUMN; i++) begin : gen_local
    logic [BANK_BITS-1:0] bank_index;

    assign bank_index = BANK_BITS'(group_index) * BANK_BITS'(BANKS_PER_GROUP) + BANK_BITS'(COLUMN_INDEX * BANKS_PER_COLUMN + i);
    assign local_read_grant[i] = bank_read_grant[bank_index];
    assign local_select[i] = bank_access_select[bank_index];
    assign local_chip_enable[i] = bank_chip_enable[bank_index];
    assign local_write_enable[i] = bank_write_enable[bank_index];

    for (genvar bit_index = 0; bit_index < ADDR_BITS; bit_index++) begin : gen_addr_bit
      logic [NUM_REQUESTERS-1:0] across;

      for (genvar r = 0; r < NUM_REQUESTERS; r++) begin : gen_requester
        assign across[r] = addr[r][bit_index];
      end

      assign local_addr[i][bit_index] = |(local_select[i] & across);
    end

    for (genvar bit_index = 0; bit_index < WORD_BITS; bit_index++) begin : gen_data_bit
      logic [NUM_REQUESTERS-1:0] across;

      for (genvar r = 0; r < NUM_REQUESTERS; r++) begin : gen_requester
        assign across[r] = wdata[r][bit_index];
      end

      assign local_wdata[i][bit_index] = |(local_select[i] & across);
    end
  end

  // macro pins
  // with two banks per group a bank pairs two macros, and the half bit
  // picks the macro.
  logic [NUM_CORES-1:0][MACROS_PER_COLUMN-1:0] response_select;

  for (genvar m = 0; m < MACROS_PER_COLUMN; m++) begin : gen_macro
    localparam int LOCAL_BANK = m / MACROS_PER_BANK;

    logic macro_selected;

    if (MACROS_PER_BANK == 1) begin : gen_single
      assign macro_selected = 1'b1;

      for (genvar c = 0; c < NUM_CORES; c++) begin : gen_core
        assign response_select[c][m] = local_read_grant[LOCAL_BANK][c];
      end
    end else begin : gen_paired
      assign macro_selected = local_addr[LOCAL_BANK][HALF_BIT] == 1'(m % MACROS_PER_BANK);

      for (genvar c = 0; c < NUM_CORES; c++) begin : gen_core
        assign response_select[c][m] = local_read_grant[LOCAL_BANK][c] & (addr[c][HALF_BIT] == 1'(m % MACROS_PER_BANK));
      end
    end

    assign sram_chip_enable[m] = local_chip_enable[LOCAL_BANK] & macro_selected;
    assign sram_write_enable[m] = local_write_enable[LOCAL_BANK];
    assign sram_address[m*MACRO_ADDR_BITS +: MACRO_ADDR_BITS] = local_addr[LOCAL_BANK][MACRO_ADDR_BITS-1:0];
    assign sram_write_data[m*WORD_BITS +: WORD_BITS] = local_wdata[LOCAL_BANK];
  end

  // response select
  // the macro that serves a core is registered with the access, and its
  // output is taken one edge later. the data register is clock gated and
  // keeps its old word when idle, which the registered valid masks.
  for (genvar c = 0; c < NUM_CORES; c++) begin : gen_response
    logic                         data_clk;
    logic [MACROS_PER_COLUMN-1:0] select_q;
    logic                         selected;
    logic                         valid_q;
    logic [WORD_BITS-1:0]         data;
    logic [WORD_BITS-1:0]         data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_q <= '0;
        valid_q <= 1'b0;
      end else begin
        select_q <= response_select[c];
        valid_q <= selected;
      end
    end

    assign selected = |select_q;

    for (genvar bit_index = 0; bit_index < WORD_BITS; bit_index++) begin : gen_data_bit
      logic [MACROS_PER_COLUMN-1:0] across;

      for (genvar m = 0; m < MACROS_PER_COLUMN; m++) begin : gen_macro
        assign across[m] = sram_read_data[m*WORD_BITS + bit_index];
      end

      assign data[bit_index] = |(select_q & across);
    end

    gstm_clock_gate u_data_gate (
      .clk(clk),
      .enable(selected),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= data;
    end

    assign rsp_valid[c] = valid_q;
    assign rsp_rdata[c*WORD_BITS +: WORD_BITS] = data_q & {WORD_BITS{valid_q}};
  end

endmodule
