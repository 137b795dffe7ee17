package gstm_pkg;

  // requesters
  localparam int NUM_CORES = 8;
  localparam int NUM_REQUESTERS = 9;
  localparam int PREFETCH_REQUESTER = 8;
  localparam int REQUESTER_BITS = $clog2(NUM_REQUESTERS);

  // banks and partitions
  localparam int NUM_GROUPS = 4;
  localparam int BANKS_PER_GROUP = 4;
  localparam int COLUMNS_PER_GROUP = 2;
  localparam int NUM_COLUMNS = NUM_GROUPS * COLUMNS_PER_GROUP;
  localparam int BANKS_PER_COLUMN = BANKS_PER_GROUP / COLUMNS_PER_GROUP;
  localparam int NUM_BANKS = NUM_GROUPS * BANKS_PER_GROUP;
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);

  // words and addresses
  localparam int WORD_BITS = 128;
  localparam int HALF_WORDS = 2048;
  localparam int INDEX_BITS = $clog2(HALF_WORDS);
  localparam int ADDR_BITS = 1 + INDEX_BITS - BANK_BITS;
  localparam int BANK_DEPTH = 2 ** ADDR_BITS;
  localparam int COORD_BITS = 7;
  localparam int OFFSET_BITS = 3;
  localparam int ROW_WIDTH_MIN_LOG2 = 4;

  // bank macros
  localparam int MACROS_PER_GROUP = 4;
  localparam int MACROS_PER_BANK = MACROS_PER_GROUP / BANKS_PER_GROUP;
  localparam int MACROS_PER_COLUMN = MACROS_PER_GROUP / COLUMNS_PER_GROUP;
  localparam int MACRO_DEPTH = 256;
  localparam int MACRO_ADDR_BITS = $clog2(MACRO_DEPTH);

  // one request: valid, write, bank, addr, wdata
  localparam int REQUEST_BITS = 2 + BANK_BITS + ADDR_BITS + WORD_BITS;

  // arbitration
  localparam int WRITE_AGE_LIMIT = 4;
  localparam int AGE_BITS = 3;

  // scan
  localparam int GROUP_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = NUM_GROUPS * GROUP_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // axi read master
  localparam int AXI_ADDR_BITS = 32;
  localparam int AXI_DATA_BITS = 256;
  localparam int AXI_BEAT_BYTES = 32;
  localparam int AXI_MAX_BEATS = 64;
  localparam logic [2:0] AXI_SIZE = 3'd5;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [3:0] AXI_CACHE = 4'b0011;
  localparam logic [2:0] AXI_PROT = 3'b000;
  localparam logic [1:0] AXI_RESP_OKAY = 2'b00;
  localparam int AXI_BOUNDARY_BYTES = 4096;

  // descriptors
  localparam int DESCRIPTOR_BITS = 88;
  localparam int QUEUE_ENTRY_BITS = 46;
  localparam int QUEUE_ENTRIES = 32;
  localparam int QUEUE_DESCRIPTORS = 16;
  localparam int QUEUE_FREE_BITS = 5;
  localparam int DESC_KIND_BIT = 87;
  localparam int DESC_SRC_ADDR_LSB = 55;
  localparam int DESC_SRC_STRIDE_LSB = 35;
  localparam int DESC_ROWS_LSB = 28;
  localparam int DESC_BEATS_LSB = 22;
  localparam int DESC_DST_WORD_LSB = 11;
  localparam int DESC_DST_STRIDE_LSB = 0;
  localparam int SRC_STRIDE_BITS = 20;
  localparam int ROWS_BITS = 7;
  localparam int BEATS_BITS = 6;

  // ahb register map
  localparam int AHB_ADDR_BITS = 12;
  localparam int AHB_DATA_BITS = 32;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DROPS = 12'h00C;
  localparam logic [11:0] REG_DESC_SRC = 12'h010;
  localparam logic [11:0] REG_DESC_STRIDE = 12'h014;
  localparam logic [11:0] REG_DESC_SHAPE = 12'h018;
  localparam logic [11:0] REG_DESC_DEST = 12'h01C;
  localparam logic [11:0] REG_DESC_PUSH = 12'h020;
  localparam logic [11:0] REG_SWAP = 12'h024;
  localparam logic [11:0] REG_TEMP = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5354_4D01;
  localparam logic [1:0] ROW_WIDTH_RESET = 2'd0;
  localparam logic SENSOR_ENABLE_RESET = 1'b1;
  localparam logic [7:0] TRIP_RESET = 8'd110;
  localparam int DROPS_BITS = 16;

  // thermal sensor
  localparam int SENSOR_DIVIDE = 16;
  localparam int TEMP_BITS = 8;

endpackage
