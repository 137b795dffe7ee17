module gstm_prefetch_drain
  import gstm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     start,
  input  logic [INDEX_BITS-2:0]    first_beat,
  input  logic [BEATS_BITS-1:0]    last_beat,
  input  logic                     half,
  input  logic [1:0]               row_width,
  output logic                     active,

  output logic                     read_enable,
  output logic [BEATS_BITS-1:0]    read_beat,
  input  logic [AXI_DATA_BITS-1:0] read_data,

  output logic                     wr_valid,
  output logic [BANK_BITS-1:0]     wr_bank,
  output logic [ADDR_BITS-1:0]     wr_addr,
  output logic [WORD_BITS-1:0]     wr_wdata,
  input  logic                     wr_hold
);

  // an item is one 128-bit word, two per beat, even word first
  localparam int ITEM_BITS = BEATS_BITS + 2;

  logic [ITEM_BITS-1:0] last_item;
  logic [ITEM_BITS-1:0] issue_item;
  logic [ITEM_BITS-1:0] commit_item;
  logic [ITEM_BITS-1:0] read_item;
  logic                 replay;
  logic                 offer_read;
  logic                 offer_valid;
  logic                 taken;
  logic                 taken_seen;

  assign last_item = {1'b0, last_beat, 1'b1};

  // An item offered while wr_hold is high is lost, because the buffer output lasts one cycle, and
  // it is read again from commit_item. commit_item counts takes a cycle late so that wr_hold
  // drives single flops only. A replay always follows a cycle without a take, so commit_item is
  // current whenever it is used.
  assign read_item = replay ? commit_item : issue_item;
  assign read_enable = active && (read_item <= last_item);
  assign read_beat = read_item[BEATS_BITS:1];
  assign offer_valid = offer_read && !replay;
  assign taken = offer_valid && !wr_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issue_item <= '0;
      commit_item <= '0;
      replay <= 1'b0;
      offer_read <= 1'b0;
      taken_seen <= 1'b0;
    end
    else begin
      if (start) begin
        active <= 1'b1;
        issue_item <= '0;
        commit_item <= '0;
      end
      else begin
        if (read_enable)
          issue_item <= read_item + 1'b1;
        if (taken_seen)
          commit_item <= commit_item + 1'b1;
        if (taken_seen && (commit_item == last_item))
          active <= 1'b0;
      end
      replay <= offer_valid && wr_hold;
      offer_read <= read_enable;
      taken_seen <= taken;
    end
  end

  // destination word and bank hash
  logic [INDEX_BITS-1:0] word;
  logic [BANK_BITS-1:0]  row_bits;

  assign word = {first_beat + (INDEX_BITS-1)'(read_beat), read_item[0]};

  always_comb begin
    case (row_width)
      2'd0: row_bits = word[ROW_WIDTH_MIN_LOG2 +: BANK_BITS];
      2'd1: row_bits = word[ROW_WIDTH_MIN_LOG2 + 1 +: BANK_BITS];
      2'd2: row_bits = word[ROW_WIDTH_MIN_LOG2 + 2 +: BANK_BITS];
      default: row_bits = word[ROW_WIDTH_MIN_LOG2 + 3 +: BANK_BITS];
    endcase
  end

  logic                 offer_upper;
  logic [BANK_BITS-1:0] offer_bank;
  logic [ADDR_BITS-1:0] offer_addr;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      offer_upper <= read_item[0];
      offer_bank <= word[BANK_BITS-1:0] ^ row_bits;
      offer_addr <= {half, word[INDEX_BITS-1:BANK_BITS]};
    end
  end

  // write register, held through its clock gate while the partition copy waits
  logic write_clk;

  gstm_clock_gate u_write_gate (
    .clk(clk),
    .enable(offer_valid && !wr_hold),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_bank <= offer_bank;
    wr_addr <= offer_addr;
    if (offer_upper)
      wr_wdata <= read_data[AXI_DATA_BITS-1:WORD_BITS];
    else
      wr_wdata <= read_data[WORD_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else if (!wr_hold)
      wr_valid <= offer_valid;
  end

endmodule
