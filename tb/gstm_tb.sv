module gstm_tb;

  localparam int CORES = 8;
  localparam int BANKS = 16;
  localparam int BANK_BITS = 4;
  localparam int HALF_WORDS = 2048;
  localparam int MODEL_WORDS = 2 * HALF_WORDS;
  localparam int NOMINAL_LATENCY = 8;
  localparam int LATENCY_LIMIT = 8;
  localparam int READ_WAIT_LIMIT = 9;
  localparam int WRITE_WAIT_LIMIT = 45;
  localparam int REQUESTERS = 9;
  localparam int AGE_LIMIT = 4;
  localparam int READY_EDGES = 9;
  localparam int THROTTLE_DELAY = 40;
  localparam int FIRST_CODE_DELAY = 320;
  localparam int CORE_ACCESS_WAITS = 20;
  localparam int CORE_SEEN_HCLK = 4;
  localparam int PEAK_WINDOW = 64;
  localparam int QUIET_CYCLES = 48;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] DROPS_ADDRESS = 12'h00C;
  localparam logic [11:0] SOURCE_ADDRESS = 12'h010;
  localparam logic [11:0] STRIDE_ADDRESS = 12'h014;
  localparam logic [11:0] SHAPE_ADDRESS = 12'h018;
  localparam logic [11:0] DEST_ADDRESS = 12'h01C;
  localparam logic [11:0] PUSH_ADDRESS = 12'h020;
  localparam logic [11:0] SWAP_ADDRESS = 12'h024;
  localparam logic [11:0] TEMP_ADDRESS = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5354_4D01;
  localparam logic [31:0] CTRL_RESET = 32'h006E_0100;
  localparam logic [31:0] STATUS_RESET = 32'h0000_1000;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  typedef struct {
    bit write;
    bit shaped;
    bit halo;
    int width;
    int linear;
    logic [63:0] seed;
    logic [6:0] x;
    logic [6:0] y;
    logic [2:0] dx;
    logic [2:0] dy;
    logic [127:0] wdata;
    int gap;
    int bound;
    int latency;
    bit measure;
    bit strict;
    bit either;
    logic [127:0] either_value;
    bit unmodelled;
    bit capture;
  } request_t;

  typedef struct {
    logic [127:0] data;
    logic [127:0] alt;
    logic [127:0] late;
    bit known;
    bit alt_valid;
    bit late_valid;
    bit strict;
    int index;
    longint accept_cycle;
    int bound;
    int latency;
    bit measure;
    bit capture;
    bit checked_by_cycle_model;
  } expectation_t;

  typedef struct {
    bit swap;
    int unsigned source;
    int unsigned source_stride;
    int rows;
    int beats;
    int destination;
    int destination_stride;
    bit maybe;
  } descriptor_t;

  typedef struct {
    int unsigned address;
    int beats;
    int descriptor;
    bit optional;
  } expected_burst_t;

  typedef struct {
    int serial;
    bit id;
    int unsigned address;
    int beats;
    int sent;
    longint accept_cycle;
    longint ready_cycle;
    int descriptor;
    int error_beat;
    bit wait_partner;
    bit failed;
  } burst_t;

  typedef struct {
    bit valid;
    bit write;
    bit dropped;
    int index;
    logic [127:0] data;
    longint arrival;
  } slot_t;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b0;
  real period_ns = 0.909;
  real clock_low_ns;
  real clock_high_ns;

  // core ports
  logic req_valid [CORES];
  logic req_ready [CORES];
  logic req_write [CORES];
  logic [6:0] req_x [CORES];
  logic [6:0] req_y [CORES];
  logic [2:0] req_dx [CORES];
  logic [2:0] req_dy [CORES];
  logic [127:0] req_wdata [CORES];
  logic rsp_valid [CORES];
  logic [127:0] rsp_rdata [CORES];

  // axi read master
  logic axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic axi_rid = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = 2'b00;
  logic axi_rlast = 1'b0;
  logic axi_rvalid = 1'b0;
  logic axi_rready;

  // ahb-lite slave
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic throttle;
  logic [19:0] scan_out;

  // the bus ready is this slave's own, except while the bench plays another slave's wait states
  logic other_slave_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

  gstm dut (
    .clk (clk),
    .rst_n (rst_n),
    .ahb_hclk (ahb_hclk),
    .ahb_hresetn (ahb_hresetn),
    .core0_req_valid (req_valid[0]),
    .core0_req_ready (req_ready[0]),
    .core0_req_write (req_write[0]),
    .core0_req_x (req_x[0]),
    .core0_req_y (req_y[0]),
    .core0_req_dx (req_dx[0]),
    .core0_req_dy (req_dy[0]),
    .core0_req_wdata (req_wdata[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_rdata (rsp_rdata[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_ready (req_ready[1]),
    .core1_req_write (req_write[1]),
    .core1_req_x (req_x[1]),
    .core1_req_y (req_y[1]),
    .core1_req_dx (req_dx[1]),
    .core1_req_dy (req_dy[1]),
    .core1_req_wdata (req_wdata[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_rdata (rsp_rdata[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_ready (req_ready[2]),
    .core2_req_write (req_write[2]),
    .core2_req_x (req_x[2]),
    .core2_req_y (req_y[2]),
    .core2_req_dx (req_dx[2]),
    .core2_req_dy (req_dy[2]),
    .core2_req_wdata (req_wdata[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_rdata (rsp_rdata[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_ready (req_ready[3]),
    .core3_req_write (req_write[3]),
    .core3_req_x (req_x[3]),
    .core3_req_y (req_y[3]),
    .core3_req_dx (req_dx[3]),
    .core3_req_dy (req_dy[3]),
    .core3_req_wdata (req_wdata[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_rdata (rsp_rdata[3]),
    .core4_req_valid (req_valid[4]),
    .core4_req_ready (req_ready[4]),
    .core4_req_write (req_write[4]),
    .core4_req_x (req_x[4]),
    .core4_req_y (req_y[4]),
    .core4_req_dx (req_dx[4]),
    .core4_req_dy (req_dy[4]),
    .core4_req_wdata (req_wdata[4]),
    .core4_rsp_valid (rsp_valid[4]),
    .core4_rsp_rdata (rsp_rdata[4]),
    .core5_req_valid (req_valid[5]),
    .core5_req_ready (req_ready[5]),
    .core5_req_write (req_write[5]),
    .core5_req_x (req_x[5]),
    .core5_req_y (req_y[5]),
    .core5_req_dx (req_dx[5]),
    .core5_req_dy (req_dy[5]),
    .core5_req_wdata (req_wdata[5]),
    .core5_rsp_valid (rsp_valid[5]),
    .core5_rsp_rdata (rsp_rdata[5]),
    .core6_req_valid (req_valid[6]),
    .core6_req_ready (req_ready[6]),
    .core6_req_write (req_write[6]),
    .core6_req_x (req_x[6]),
    .core6_req_y (req_y[6]),
    .core6_req_dx (req_dx[6]),
    .core6_req_dy (req_dy[6]),
    .core6_req_wdata (req_wdata[6]),
    .core6_rsp_valid (rsp_valid[6]),
    .core6_rsp_rdata (rsp_rdata[6]),
    .core7_req_valid (req_valid[7]),
    .core7_req_ready (req_ready[7]),
    .core7_req_write (req_write[7]),
    .core7_req_x (req_x[7]),
    .core7_req_y (req_y[7]),
    .core7_req_dx (req_dx[7]),
    .core7_req_dy (req_dy[7]),
    .core7_req_wdata (req_wdata[7]),
    .core7_rsp_valid (rsp_valid[7]),
    .core7_rsp_rdata (rsp_rdata[7]),
    .axi_arid (axi_arid),
    .axi_araddr (axi_araddr),
    .axi_arlen (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid (axi_rid),
    .axi_rdata (axi_rdata),
    .axi_rresp (axi_rresp),
    .axi_rlast (axi_rlast),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hburst (ahb_hburst),
    .ahb_hprot (ahb_hprot),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata),
    .throttle (throttle),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (20'd0),
    .scan_out (scan_out)
  );

  // run state
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  bit monitor_on = 1'b0;
  bit core_in_reset = 1'b1;
  int reset_edges = 0;
  int release_edges = 0;
  bit ready_seen = 1'b0;
  bit ready_late_reported = 1'b0;
  longint ready_rise_cycle = 0;
  realtime ready_rise_time = 0;
  longint throttle_rise_cycle = -1;
  longint last_address_cycle = 0;
  realtime last_address_time = 0;

  // core stimulus and expected responses
  request_t stimulus [CORES][$];
  request_t presented [CORES];
  bit presenting [CORES];
  expectation_t expected [CORES][$];
  longint granted_through [CORES];
  int accepted_count [CORES];
  int response_count [CORES];
  longint first_accept_cycle [CORES];
  longint last_accept_cycle [CORES];
  longint last_response_cycle [CORES];
  int last_latency [CORES];
  int longest_accept_gap [CORES];
  int longest_response_gap [CORES];
  longint accept_gap_from [CORES];
  longint response_gap_from [CORES];
  logic [127:0] captured [$];
  longint captured_cycle [$];
  int checked_words = 0;
  int either_words = 0;
  int unknown_words = 0;
  int latency_low = 1000;
  int latency_high = 0;
  int measured_reads = 0;
  bit peak_on = 1'b0;
  int peak_ring [PEAK_WINDOW];
  int peak_sum = 0;
  int peak_best = 0;
  int peak_cycles = 0;

  // memory model: index {half, bank, word row}
  logic [127:0] word_value [MODEL_WORDS];
  logic [127:0] word_alt [MODEL_WORDS];
  bit word_known [MODEL_WORDS];
  bit word_alt_valid [MODEL_WORDS];
  bit pending_valid [MODEL_WORDS];
  bit pending_race [MODEL_WORDS];
  logic [127:0] pending_data [MODEL_WORDS];
  logic [127:0] race_other [MODEL_WORDS];
  int pending_writer [MODEL_WORDS];
  longint pending_cycle [MODEL_WORDS];

  // register and engine model
  int row_width = 0;
  int active_half = 0;
  int drops = 0;
  longint either_strict_after = 64'h7FFF_FFFF_FFFF_FFFF;
  logic [31:0] ctrl_value = CTRL_RESET;
  bit expect_desc_error = 1'b0;
  bit expect_axi_error = 1'b0;
  descriptor_t queued [$];

  // axi slave model
  burst_t bursts [$];
  int burst_serial = 0;
  int axi_latency = 2;
  int axi_latencies [$];
  int axi_gap_percent = 0;
  int axi_stall_percent = 0;
  bit axi_hold = 1'b0;
  bit axi_block = 1'b0;
  int axi_credit = 0;
  bit axi_interleave = 1'b0;
  bit axi_exokay = 1'b0;
  int axi_error_at = -1;
  int axi_second_error_at = -1;
  int axi_error_beat = 0;
  bit axi_error_partner = 1'b1;
  int axi_burst_count = 0;
  bit axi_expected_id = 1'b0;
  bit beat_showing = 1'b0;
  int beat_serial = 0;
  bit axi_turn = 1'b0;
  bit address_waiting = 1'b0;
  logic [31:0] waiting_address;
  logic [7:0] waiting_length;
  logic waiting_id;
  bit axi_error_delivered = 1'b0;
  longint beat_cycle = 0;
  longint axi_error_cycle = 0;
  int axi_total_bursts = 0;
  expected_burst_t expected_bursts [$];
  int descriptor_serial = 0;
  bit failed_descriptors [int];
  int unsigned burst_addresses [$];
  int withdraw_percent = 0;
  bit fetch_good [int unsigned];
  bit fetch_bad [int unsigned];
  int fetch_count [int unsigned];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // data patterns
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [127:0] pattern(int tag, int index);
    logic [127:0] word;
    for (int k = 0; k < 4; k++)
      word[32*k +: 32] = mix(32'(tag) * 32'h9e37_79b9 + 32'(index) * 32'd4 + 32'(k));
    return word;
  endfunction

  function automatic logic [255:0] source_beat(int unsigned address);
    logic [255:0] beat;
    for (int k = 0; k < 8; k++)
      beat[32*k +: 32] = mix((address + 32'(4 * k)) ^ 32'h5a17_3c4d);
    return beat;
  endfunction

  // address mapping
  function automatic int physical_index(int half, int linear, int width);
    int row;
    int bank;
    linear = linear & (HALF_WORDS - 1);
    row = linear >> width;
    bank = (linear ^ row) & (BANKS - 1);
    return (half << 11) | (bank << (11 - BANK_BITS)) | (linear >> BANK_BITS);
  endfunction

  function automatic void locate(input request_t request, input int width, output bit in_half, output int linear);
    int ex;
    int ey;
    int last_column;
    int last_row;
    ex = int'(request.x) + int'($signed(request.dx));
    ey = int'(request.y) + int'($signed(request.dy));
    last_column = (1 << width) - 1;
    last_row = (HALF_WORDS >> width) - 1;
    in_half = ex >= 0 && ex <= last_column && ey >= 0 && ey <= last_row;
    if (ex < 0)
      ex = 0;
    if (ex > last_column)
      ex = last_column;
    if (ey < 0)
      ey = 0;
    if (ey > last_row)
      ey = last_row;
    linear = (ey << width) + ex;
  endfunction

  // linear index of word number k in one bank, for the current row width
  function automatic int word_in_bank(int bank, int k);
    int width = 4 + row_width;
    int row_words = 1 << width;
    int row = k % (HALF_WORDS >> width);
    int column = ((k / (HALF_WORDS >> width)) * BANKS) % row_words;
    column = column | ((bank ^ row) & (BANKS - 1));
    return row * row_words + column;
  endfunction

  // requests keep a target and a data seed, and the driver derives coordinates and data when it
  // presents them, so that callers stay small
  function automatic logic [63:0] seed(int tag, int index);
    return {32'(tag), 32'(index)};
  endfunction

  function automatic request_t make_request(bit write, int linear, logic [63:0] data_seed, bit halo);
    request_t request = '{default: '0};
    request.write = write;
    request.shaped = 1'b1;
    request.halo = halo;
    request.width = 4 + row_width;
    request.linear = linear & (HALF_WORDS - 1);
    request.seed = data_seed;
    return request;
  endfunction

  function automatic request_t raw_request(bit write, int x, int y, int dx, int dy, logic [63:0] data_seed);
    request_t request = '{default: '0};
    request.write = write;
    request.x = 7'(x);
    request.y = 7'(y);
    request.dx = 3'(dx);
    request.dy = 3'(dy);
    request.seed = data_seed;
    return request;
  endfunction

  function automatic request_t presentable(request_t request);
    int ex = request.linear & ((1 << request.width) - 1);
    int ey = request.linear >> request.width;
    int dx = 0;
    int dy = 0;
    if (request.shaped) begin
      if (request.halo) begin
        dx = $urandom_range(7) - 4;
        dy = $urandom_range(7) - 4;
        if (ex - dx < 0 || ex - dx > 127)
          dx = 0;
        if (ey - dy < 0 || ey - dy > 127)
          dy = 0;
      end
      request.x = 7'(ex - dx);
      request.y = 7'(ey - dy);
      request.dx = 3'(dx);
      request.dy = 3'(dy);
    end
    request.wdata = request.write ? pattern(int'(request.seed[63:32]), int'(request.seed[31:0])) : 128'(0);
    return request;
  endfunction

  function automatic void issue(int core, request_t request);
    stimulus[core].push_back(request);
  endfunction

  function automatic void issue_read(int core, int linear, int gap = 0);
    request_t request = make_request(1'b0, linear, '0, 1'b1);
    request.gap = gap;
    stimulus[core].push_back(request);
  endfunction

  function automatic void issue_write(int core, int linear, logic [63:0] data_seed, int gap = 0);
    request_t request = make_request(1'b1, linear, data_seed, 1'b1);
    request.gap = gap;
    stimulus[core].push_back(request);
  endfunction

  // memory model
  function automatic void settle_pending(int index);
    word_value[index] = pending_data[index];
    word_known[index] = 1'b1;
    word_alt_valid[index] = pending_race[index];
    word_alt[index] = race_other[index];
    pending_valid[index] = 1'b0;
    pending_race[index] = 1'b0;
  endfunction

  function automatic bit pending_done(int index, int core);
    return pending_writer[index] == core || pending_cycle[index] <= granted_through[pending_writer[index]];
  endfunction

  function automatic void settle_all();
    for (int index = 0; index < MODEL_WORDS; index++)
      if (pending_valid[index])
        settle_pending(index);
  endfunction

  function automatic void set_word(int half, int linear, logic [127:0] data);
    int index = physical_index(half, linear, 4 + row_width);
    word_value[index] = data;
    word_known[index] = 1'b1;
    word_alt_valid[index] = 1'b0;
    pending_valid[index] = 1'b0;
    pending_race[index] = 1'b0;
  endfunction

  function automatic void forget_word(int half, int linear);
    int index = physical_index(half, linear, 4 + row_width);
    word_known[index] = 1'b0;
    word_alt_valid[index] = 1'b0;
    pending_valid[index] = 1'b0;
    pending_race[index] = 1'b0;
  endfunction

  function automatic void model_read(int core, request_t request, int write_index [CORES], logic [127:0] write_data [CORES]);
    expectation_t entry;
    bit in_half;
    int linear;
    int index;
    locate(request, 4 + row_width, in_half, linear);
    index = physical_index(active_half, linear, 4 + row_width);
    if (pending_valid[index] && pending_done(index, core))
      settle_pending(index);
    entry.late = '0;
    entry.late_valid = 1'b0;
    entry.accept_cycle = cycle;
    entry.index = index;
    entry.strict = request.strict;
    entry.bound = request.bound;
    entry.latency = request.latency;
    entry.capture = request.capture;
    entry.measure = request.measure;
    entry.checked_by_cycle_model = cycle_model_owns_data;
    if (cycle_model_owns_data) begin
      entry.known = 1'b0;
      entry.alt_valid = 1'b0;
      expected[core].push_back(entry);
      return;
    end
    if (pending_valid[index]) begin
      entry.data = pending_data[index];
      entry.alt = word_value[index];
      entry.alt_valid = 1'b1;
      entry.late = word_alt[index];
      entry.late_valid = word_alt_valid[index];
      entry.known = word_known[index] && !pending_race[index];
    end
    else begin
      entry.data = word_value[index];
      entry.alt = word_alt[index];
      entry.alt_valid = word_alt_valid[index];
      entry.known = word_known[index];
    end

    // a read around a swap may see the old half or the incoming tile, and only the tile once the
    // flip has been seen
    if (request.either) begin
      entry.known = 1'b1;
      if (cycle > either_strict_after) begin
        entry.data = request.either_value;
        entry.alt_valid = 1'b0;
      end
      else begin
        entry.alt = request.either_value;
        entry.alt_valid = 1'b1;
      end
    end

    // a write of another core accepted at the same edge
    for (int other = 0; other < CORES; other++) begin
      if (other != core && write_index[other] == index && !request.strict) begin
        if (entry.alt_valid)
          entry.known = 1'b0;
        entry.alt = write_data[other];
        entry.alt_valid = 1'b1;
      end
    end
    expected[core].push_back(entry);
  endfunction

  function automatic int model_write(int core, request_t request);
    bit in_half;
    int linear;
    int index;
    bit race = 1'b0;
    locate(request, 4 + row_width, in_half, linear);
    if (!in_half) begin
      if (drops < 65535)
        drops++;
      return -1;
    end
    index = physical_index(active_half, linear, 4 + row_width);

    // reads of other cores still in flight may be served after this write
    for (int other = 0; other < CORES; other++) begin
      if (other == core)
        continue;
      foreach (expected[other][i]) begin
        if (expected[other][i].index != index || (expected[other][i].strict && expected[other][i].accept_cycle == cycle))
          continue;
        if (expected[other][i].late_valid)
          expected[other][i].known = 1'b0;
        expected[other][i].late = request.wdata;
        expected[other][i].late_valid = 1'b1;
      end
    end

    if (pending_valid[index]) begin
      if (pending_cycle[index] <= granted_through[pending_writer[index]]) begin
        settle_pending(index);
      end
      else if (pending_writer[index] == core) begin
        // the earlier write of this core may still be unperformed when another core reads
        if (word_alt_valid[index] || !word_known[index]) begin
          word_known[index] = 1'b0;
          word_alt_valid[index] = 1'b0;
        end
        else begin
          word_alt[index] = word_value[index];
          word_alt_valid[index] = 1'b1;
        end
        word_value[index] = pending_data[index];
      end
      else begin
        race_other[index] = pending_data[index];
        word_value[index] = pending_data[index];
        race = 1'b1;
      end
    end
    pending_valid[index] = 1'b1;
    pending_race[index] = race;
    pending_data[index] = request.wdata;
    pending_writer[index] = core;
    pending_cycle[index] = cycle;
    return index;
  endfunction

  function automatic void forget_descriptor(descriptor_t entry);
    for (int row = 0; row <= entry.rows - 1; row++)
      for (int word = 0; word < 2 * entry.beats; word++)
        for (int half = 0; half < 2; half++)
          forget_word(half, (entry.destination + row * entry.destination_stride + word) % HALF_WORDS);
  endfunction

  function automatic void model_core_reset();
    for (int core = 0; core < CORES; core++) begin
      expected[core].delete();
      granted_through[core] = cycle;
    end
    for (int index = 0; index < MODEL_WORDS; index++) begin
      if (pending_valid[index]) begin
        if (word_known[index] && !word_alt_valid[index] && !pending_race[index]) begin
          word_alt[index] = word_value[index];
          word_alt_valid[index] = 1'b1;
          word_value[index] = pending_data[index];
        end
        else begin
          word_known[index] = 1'b0;
        end
        pending_valid[index] = 1'b0;
        pending_race[index] = 1'b0;
      end
    end
    foreach (queued[i])
      if (!queued[i].swap)
        forget_descriptor(queued[i]);
    queued.delete();
    expected_bursts.delete();
    failed_descriptors.delete();
    fetch_good.delete();
    fetch_bad.delete();
    fetch_count.delete();
    row_width = 0;
    ctrl_value = CTRL_RESET;
    active_half = 0;
    drops = 0;
    expect_desc_error = 1'b0;
    expect_axi_error = 1'b0;
  endfunction

  // engine model, applied once the engine is seen idle
  function automatic void apply_transfer(descriptor_t entry, int half, ref bit consumed [int unsigned]);
    bit aligned;
    int fetched = 0;
    int failed = 0;
    int missing = 0;
    int unsigned address;
    logic [255:0] beat;
    int destination;
    aligned = entry.source[4:0] == 5'd0 && entry.source_stride[4:0] == 5'd0
              && entry.destination % 2 == 0 && entry.destination_stride % 2 == 0;
    for (int row = 0; row < entry.rows; row++) begin
      for (int j = 0; j < entry.beats; j++) begin
        address = entry.source + 32'(row) * entry.source_stride + 32'(32 * j);
        if (fetch_count.exists(address))
          consumed[address] = 1'b1;
        if (fetch_good.exists(address))
          fetched++;
        else if (fetch_bad.exists(address))
          failed++;
        else
          missing++;
      end
    end
    if (!aligned) begin
      if (fetched + failed > 0)
        fail($sformatf("misaligned descriptor from %h was read", entry.source));
      expect_desc_error = 1'b1;
      return;
    end
    if (entry.maybe && fetched + failed == 0)
      return;
    if (missing > 0 && failed == 0)
      fail($sformatf("descriptor from %h: %0d of %0d beats never read", entry.source, missing, entry.rows * entry.beats));
    for (int row = 0; row < entry.rows; row++) begin
      for (int j = 0; j < entry.beats; j++) begin
        address = entry.source + 32'(row) * entry.source_stride + 32'(32 * j);
        if (fetch_good.exists(address)) begin
          beat = source_beat(address);
          destination = (entry.destination + row * entry.destination_stride + 2 * j) % HALF_WORDS;
          set_word(half, destination, beat[127:0]);
          set_word(half, (destination + 1) % HALF_WORDS, beat[255:128]);
        end
      end
    end
  endfunction

  function automatic void model_engine_idle();
    bit consumed [int unsigned];
    foreach (queued[i]) begin
      if (queued[i].swap)
        active_half = active_half ^ 1;
      else
        apply_transfer(queued[i], active_half ^ 1, consumed);
    end
    queued.delete();
    foreach (fetch_count[address])
      if (!consumed.exists(address))
        fail($sformatf("beat at %h belongs to no queued descriptor", address));
    fetch_good.delete();
    fetch_bad.delete();
    fetch_count.delete();
  endfunction

  // cycle model of the request pipeline and of the arbitration rules. Each core has its skid
  // buffer, mapper register, transport register and partition input, and each bank its read
  // pointer, write pointer and age. The model predicts req_ready, the cycle of every response and its data, so that any
  // copy of the arbitration that strays from the others shows at the ports. It follows the cores
  // from the first edge with req_ready high after a reset, and stops at the first burst, because
  // the timing of the prefetch writer is not given.
  bit cycle_model_on = 1'b0;
  bit cycle_model_lost = 1'b0;
  bit cycle_memory_stale = 1'b0;
  bit cycle_model_owns_data = 1'b0;
  slot_t skid_slots [CORES][$];
  slot_t mapper_slot [CORES];
  slot_t transport_slot [CORES];
  slot_t input_slot [CORES];
  slot_t arriving [CORES];
  bit ready_expected [CORES];
  int read_pointer [BANKS];
  int write_pointer [BANKS];
  int bank_age [BANKS];
  logic [127:0] cycle_value [MODEL_WORDS];
  bit cycle_known [MODEL_WORDS];
  longint response_due [CORES][$];
  logic [127:0] response_data [CORES][$];
  bit response_known [CORES][$];
  int cycle_reads = 0;
  int cycle_grants = 0;
  int longest_read_wait = 0;
  int longest_write_wait = 0;

  function automatic int bank_of(int index);
    return (index >> (11 - BANK_BITS)) & (BANKS - 1);
  endfunction

  function automatic void cycle_model_lose(string reason);
    if (cycle_model_on && reason != "")
      fail(reason);
    cycle_model_on = 1'b0;
    cycle_model_lost = 1'b1;
    cycle_memory_stale = 1'b1;
  endfunction

  // writes still in the pipeline at a reset may or may not be performed
  function automatic void cycle_model_reset();
    if (cycle_model_on) begin
      for (int core = 0; core < CORES; core++) begin
        foreach (skid_slots[core][i])
          if (skid_slots[core][i].write)
            cycle_known[skid_slots[core][i].index] = 1'b0;
        if (mapper_slot[core].valid && mapper_slot[core].write)
          cycle_known[mapper_slot[core].index] = 1'b0;
        if (transport_slot[core].valid && transport_slot[core].write)
          cycle_known[transport_slot[core].index] = 1'b0;
        if (input_slot[core].valid && input_slot[core].write)
          cycle_known[input_slot[core].index] = 1'b0;
      end
    end
    cycle_model_on = 1'b0;
    cycle_model_lost = 1'b0;
  endfunction

  function automatic void cycle_model_start();
    for (int core = 0; core < CORES; core++) begin
      skid_slots[core].delete();
      mapper_slot[core].valid = 1'b0;
      transport_slot[core].valid = 1'b0;
      input_slot[core].valid = 1'b0;
      response_due[core].delete();
      response_data[core].delete();
      response_known[core].delete();
      ready_expected[core] = 1'b1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      read_pointer[bank] = 0;
      write_pointer[bank] = 0;
      bank_age[bank] = 0;
    end
    if (cycle_memory_stale) begin
      for (int index = 0; index < MODEL_WORDS; index++) begin
        cycle_value[index] = word_value[index];
        cycle_known[index] = word_known[index] && !word_alt_valid[index] && !pending_valid[index];
      end
      cycle_memory_stale = 1'b0;
    end
    cycle_model_on = 1'b1;
  endfunction

  function automatic void cycle_model_accept(int core, bit write, bit in_half, int index, logic [127:0] data);
    arriving[core].valid = 1'b1;
    arriving[core].write = write;
    arriving[core].dropped = write && !in_half;
    arriving[core].index = index;
    arriving[core].data = data;
  endfunction

  function automatic bit candidate(int core, int bank, bit write);
    return input_slot[core].valid && input_slot[core].write == write && bank_of(input_slot[core].index) == bank;
  endfunction

  function automatic void cycle_model_check();
    for (int core = 0; core < CORES && cycle_model_on; core++) begin
      if (req_ready[core] !== ready_expected[core]) begin
        cycle_model_lose($sformatf("core %0d req_ready %b, the arbitration rules give %b", core, req_ready[core],
                                   ready_expected[core]));
      end
      else if (response_due[core].size() > 0 && response_due[core][0] == cycle) begin
        if (rsp_valid[core] !== 1'b1)
          cycle_model_lose($sformatf("core %0d has no response in the cycle that the arbitration rules give", core));
        else if (response_known[core][0] && rsp_rdata[core] !== response_data[core][0])
          cycle_model_lose($sformatf("core %0d read %h where the arbitration rules give %h", core, rsp_rdata[core],
                                     response_data[core][0]));
        cycle_reads++;
        void'(response_due[core].pop_front());
        void'(response_data[core].pop_front());
        void'(response_known[core].pop_front());
      end
      else if (rsp_valid[core] === 1'b1) begin
        cycle_model_lose($sformatf("core %0d response %s than the arbitration rules give", core,
                                   response_due[core].size() > 0 ? "earlier" : "with no read granted"));
      end
    end
  endfunction

  function automatic void grant(int core);
    int wait_cycles = int'(cycle - input_slot[core].arrival);
    cycle_grants++;
    if (input_slot[core].write) begin
      cycle_value[input_slot[core].index] = input_slot[core].data;
      cycle_known[input_slot[core].index] = 1'b1;
      if (wait_cycles > longest_write_wait)
        longest_write_wait = wait_cycles;
      if (wait_cycles > WRITE_WAIT_LIMIT)
        fail($sformatf("write of core %0d granted in its cycle %0d at the partition input", core, wait_cycles));
    end
    else begin
      // SRAM, response select, response transport and output register, then the core samples
      response_due[core].push_back(cycle + 4);
      response_data[core].push_back(cycle_value[input_slot[core].index]);
      response_known[core].push_back(cycle_known[input_slot[core].index]);
      if (wait_cycles > longest_read_wait)
        longest_read_wait = wait_cycles;
      if (wait_cycles > READ_WAIT_LIMIT + 1)
        fail($sformatf("read of core %0d granted in its cycle %0d at the partition input", core, wait_cycles));
    end
  endfunction

  // one edge: the banks arbitrate over the partition inputs, then the pipeline moves as one, or
  // holds as one while the partition input holds
  function automatic void cycle_model_step();
    bit granted [CORES];
    if (core_in_reset)
      cycle_model_reset();
    else if (cycle_model_on)
      cycle_model_check();
    else if (ready_seen && !cycle_model_lost)
      cycle_model_start();

    // requests taken while the model is off never enter it
    if (!cycle_model_on) begin
      for (int core = 0; core < CORES; core++)
        arriving[core].valid = 1'b0;
      return;
    end

    for (int core = 0; core < CORES; core++)
      granted[core] = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int reader = -1;
      int writer = -1;
      for (int k = 0; k < REQUESTERS; k++) begin
        int requester = (read_pointer[bank] + k) % REQUESTERS;
        if (reader < 0 && requester < CORES && candidate(requester, bank, 1'b0))
          reader = requester;
        requester = (write_pointer[bank] + k) % REQUESTERS;
        if (writer < 0 && requester < CORES && candidate(requester, bank, 1'b1))
          writer = requester;
      end
      if (writer >= 0 && (reader < 0 || bank_age[bank] >= AGE_LIMIT)) begin
        granted[writer] = 1'b1;
        grant(writer);
        write_pointer[bank] = (writer + 1) % REQUESTERS;
        bank_age[bank] = 0;
      end
      else begin
        bank_age[bank] = writer >= 0 ? bank_age[bank] + 1 : 0;
        if (reader >= 0) begin
          for (int core = 0; core < CORES; core++) begin
            if (candidate(core, bank, 1'b0) && input_slot[core].index == input_slot[reader].index) begin
              granted[core] = 1'b1;
              grant(core);
            end
          end
          read_pointer[bank] = (reader + 1) % REQUESTERS;
        end
      end
    end

    for (int core = 0; core < CORES; core++) begin
      if (!input_slot[core].valid || granted[core]) begin
        input_slot[core] = transport_slot[core];
        input_slot[core].arrival = cycle;
        transport_slot[core] = mapper_slot[core];
        mapper_slot[core].valid = 1'b0;
        if (skid_slots[core].size() > 0) begin
          mapper_slot[core] = skid_slots[core].pop_front();
          mapper_slot[core].valid = !mapper_slot[core].dropped;
        end
      end
      if (arriving[core].valid)
        skid_slots[core].push_back(arriving[core]);
      arriving[core].valid = 1'b0;
      if (skid_slots[core].size() > 2)
        cycle_model_lose($sformatf("core %0d request accepted with two requests in its skid buffer", core));
      ready_expected[core] = skid_slots[core].size() < 2;
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_low_ns = $floor(period_ns * 500.0) / 1000.0;
    clock_high_ns = period_ns - clock_low_ns;
    forever begin
      #(clock_low_ns) clk = 1'b1;
      #(clock_high_ns) clk = 1'b0;
    end
  end

  // the fabric clock starts at an odd phase, so the two never line up
  initial begin
    #0.37;
    forever #1.25 ahb_hclk = ~ahb_hclk;
  end

  // core drivers: a request that cannot be taken at the next edge is sometimes withdrawn, to be
  // presented again later with other halo offsets
  always @(negedge clk) begin
    for (int core = 0; core < CORES; core++) begin
      if (presenting[core] && !req_ready[core] && rst_n && $urandom_range(99) < withdraw_percent) begin
        presented[core].gap = $urandom_range(1);
        stimulus[core].push_front(presented[core]);
        presenting[core] = 1'b0;
      end
      if (!presenting[core] && stimulus[core].size() > 0) begin
        if (stimulus[core][0].gap > 0) begin
          stimulus[core][0].gap = stimulus[core][0].gap - 1;
        end
        else begin
          presented[core] = presentable(stimulus[core].pop_front());
          presenting[core] = 1'b1;
        end
      end
      req_valid[core] = presenting[core];
      if (presenting[core]) begin
        req_write[core] = presented[core].write;
        req_x[core] = presented[core].x;
        req_y[core] = presented[core].y;
        req_dx[core] = presented[core].dx;
        req_dy[core] = presented[core].dy;
        req_wdata[core] = presented[core].write ? presented[core].wdata : {4{$urandom}};
      end
      else begin
        req_write[core] = 1'($urandom);
        req_x[core] = 7'($urandom);
        req_y[core] = 7'($urandom);
        req_dx[core] = 3'($urandom);
        req_dy[core] = 3'($urandom);
        req_wdata[core] = {4{$urandom}};
      end
    end
    axi_drive();
  end

  // reset tracking
  function automatic void watch_reset();
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_edges = 0;
        model_core_reset();
      end
      reset_edges++;
      ready_seen = 1'b0;
      ready_late_reported = 1'b0;
      throttle_rise_cycle = -1;
    end
    else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        release_edges = 0;
      end
      release_edges++;
    end
  endfunction

  // outputs are only judged from the fourth edge of a reset on, because the interface
  // specification gives them three edges to reach their reset values
  function automatic bit reset_settled();
    return core_in_reset && reset_edges >= 4;
  endfunction

  function automatic void check_ready();
    int high = 0;
    for (int core = 0; core < CORES; core++)
      if (req_ready[core])
        high++;
    if (reset_settled() && high > 0)
      fail("req_ready high during rst_n");
    if (!core_in_reset && !ready_seen) begin
      if (high > 0) begin
        ready_seen = 1'b1;
        ready_rise_cycle = cycle;
        ready_rise_time = $realtime;
        if (high != CORES)
          fail($sformatf("only %0d ports raised req_ready after reset", high));
        if (release_edges > READY_EDGES)
          fail($sformatf("req_ready rose %0d edges after rst_n", release_edges - 1));
      end
      else if (release_edges > READY_EDGES && !ready_late_reported) begin
        fail("req_ready still low 8 edges after rst_n rose");
        ready_late_reported = 1'b1;
      end
    end
  endfunction

  function automatic void check_responses();
    int count = 0;
    int latency;
    expectation_t entry;
    for (int core = 0; core < CORES; core++) begin
      if (rsp_valid[core])
        count++;
      if (reset_settled()) begin
        if (rsp_valid[core] || rsp_rdata[core] != '0)
          fail($sformatf("core %0d response output active during rst_n", core));
        continue;
      end
      if (core_in_reset)
        continue;
      if (!rsp_valid[core]) begin
        if (rsp_rdata[core] != '0)
          fail($sformatf("core %0d rsp_rdata %h while rsp_valid is low", core, rsp_rdata[core]));
        continue;
      end
      if (expected[core].size() == 0) begin
        fail($sformatf("core %0d response with no read outstanding", core));
        continue;
      end
      entry = expected[core].pop_front();
      latency = int'(cycle - entry.accept_cycle);
      if (!entry.known) begin
        if (!entry.checked_by_cycle_model)
          unknown_words++;
      end
      else if (entry.alt_valid || entry.late_valid)
        either_words++;
      else
        checked_words++;
      if (entry.known && rsp_rdata[core] != entry.data && !(entry.alt_valid && rsp_rdata[core] == entry.alt)
          && !(entry.late_valid && rsp_rdata[core] == entry.late))
        fail($sformatf("core %0d read accepted at cycle %0d: expected %h%s%s, seen %h", core, entry.accept_cycle,
                       entry.data, entry.alt_valid ? $sformatf(" or %h", entry.alt) : "",
                       entry.late_valid ? $sformatf(" or %h", entry.late) : "", rsp_rdata[core]));
      if (entry.bound > 0 && latency > entry.bound)
        fail($sformatf("core %0d read latency %0d above its bound %0d", core, latency, entry.bound));
      if (entry.latency > 0 && latency != entry.latency)
        fail($sformatf("core %0d read latency %0d, expected %0d", core, latency, entry.latency));
      if (entry.measure) begin
        measured_reads++;
        if (latency > latency_high)
          latency_high = latency;
        if (latency < latency_low)
          latency_low = latency;
      end
      if (response_gap_from[core] >= 0 && int'(cycle - response_gap_from[core]) > longest_response_gap[core])
        longest_response_gap[core] = int'(cycle - response_gap_from[core]);
      response_gap_from[core] = cycle;
      if (entry.capture) begin
        captured.push_back(rsp_rdata[core]);
        captured_cycle.push_back(entry.accept_cycle);
      end
      granted_through[core] = entry.accept_cycle;
      last_latency[core] = latency;
      last_response_cycle[core] = cycle;
      response_count[core]++;
    end
    if (peak_on) begin
      peak_sum = peak_sum - peak_ring[peak_cycles % PEAK_WINDOW] + count;
      peak_ring[peak_cycles % PEAK_WINDOW] = count;
      peak_cycles++;
      if (peak_cycles >= PEAK_WINDOW && peak_sum > peak_best)
        peak_best = peak_sum;
    end
  endfunction

  function automatic void take_requests();
    int taken [$];
    request_t request [CORES];
    int write_index [CORES];
    logic [127:0] write_data [CORES];
    for (int core = 0; core < CORES; core++) begin
      write_index[core] = -1;
      write_data[core] = '0;
      if (!(req_valid[core] && req_ready[core]))
        continue;
      if (reset_settled())
        fail($sformatf("core %0d request accepted during rst_n", core));
      if (core_in_reset) begin
        forget_accepted_write(presented[core]);
        continue;
      end
      request[core] = presented[core];
      presenting[core] = 1'b0;
      if (accept_gap_from[core] >= 0 && int'(cycle - accept_gap_from[core]) > longest_accept_gap[core])
        longest_accept_gap[core] = int'(cycle - accept_gap_from[core]);
      accept_gap_from[core] = cycle;
      if (accepted_count[core] == 0)
        first_accept_cycle[core] = cycle;
      accepted_count[core]++;
      last_accept_cycle[core] = cycle;
      taken.push_back(core);
    end

    // writes of this edge are known before the reads of this edge are looked up
    foreach (taken[i]) begin
      bit in_half;
      int linear;
      locate(request[taken[i]], 4 + row_width, in_half, linear);
      cycle_model_accept(taken[i], request[taken[i]].write, in_half, physical_index(active_half, linear, 4 + row_width),
                         request[taken[i]].wdata);
      if (request[taken[i]].write && in_half) begin
        write_index[taken[i]] = physical_index(active_half, linear, 4 + row_width);
        write_data[taken[i]] = request[taken[i]].wdata;
      end
    end
    foreach (taken[i])
      if (!request[taken[i]].write)
        model_read(taken[i], request[taken[i]], write_index, write_data);
    foreach (taken[i])
      if (request[taken[i]].write && !request[taken[i]].unmodelled && !cycle_model_owns_data)
        void'(model_write(taken[i], request[taken[i]]));
  endfunction

  // a write taken in the edges before a reset reaches the port may still be performed
  function automatic void forget_accepted_write(request_t request);
    bit in_half;
    int linear;
    if (!request.write)
      return;
    locate(request, 4 + row_width, in_half, linear);
    if (in_half)
      cycle_known[physical_index(active_half, linear, 4 + row_width)] = 1'b0;
  endfunction

  function automatic void check_throttle();
    if (reset_settled()) begin
      if (throttle)
        fail("throttle high during rst_n");
    end
    else if (!core_in_reset && throttle && throttle_rise_cycle < 0) begin
      throttle_rise_cycle = cycle;
    end
  endfunction

  // axi slave: sampled at the rising edge
  function automatic int burst_position(int serial);
    foreach (bursts[i])
      if (bursts[i].serial == serial)
        return i;
    return -1;
  endfunction

  function automatic void accept_burst();
    burst_t burst;
    int beats = int'(axi_arlen) + 1;
    if (axi_arsize != 3'd5 || axi_arburst != 2'd1 || axi_arcache != 4'b0011 || axi_arprot != 3'b000)
      fail($sformatf("burst attributes size %0d burst %0d cache %b prot %b", axi_arsize, axi_arburst, axi_arcache, axi_arprot));
    if (axi_araddr[4:0] != 5'd0)
      fail($sformatf("burst address %h not a multiple of 32", axi_araddr));
    if (axi_arlen > 8'd63)
      fail($sformatf("burst of %0d beats", beats));
    if (int'(axi_araddr[11:0]) + 32 * beats > 4096)
      fail($sformatf("burst from %h of %0d beats crosses 4 KB", axi_araddr, beats));
    if (axi_arid != axi_expected_id)
      fail($sformatf("burst on buffer %0d, expected buffer %0d", axi_arid, axi_expected_id));
    foreach (bursts[i])
      if (bursts[i].id == axi_arid)
        fail($sformatf("second burst on buffer %0d while one is outstanding", axi_arid));
    if (bursts.size() >= 2)
      fail("third burst outstanding");

    // one burst per row in row order, split only at a 4 KB boundary
    while (expected_bursts.size() > 0 && expected_bursts[0].optional
           && (expected_bursts[0].address != axi_araddr || expected_bursts[0].beats != beats)) begin
      int skipped = expected_bursts[0].descriptor;
      while (expected_bursts.size() > 0 && expected_bursts[0].descriptor == skipped)
        void'(expected_bursts.pop_front());
    end
    burst.descriptor = -1;
    if (expected_bursts.size() == 0) begin
      fail($sformatf("burst from %h with no descriptor queued", axi_araddr));
    end
    else begin
      if (expected_bursts[0].address != axi_araddr || expected_bursts[0].beats != beats)
        fail($sformatf("burst from %h of %0d beats, expected %h of %0d beats", axi_araddr, beats,
                       expected_bursts[0].address, expected_bursts[0].beats));
      for (int i = 1; i < expected_bursts.size() && expected_bursts[i].descriptor == expected_bursts[0].descriptor; i++)
        expected_bursts[i].optional = 1'b0;
      burst.descriptor = expected_bursts[0].descriptor;
      void'(expected_bursts.pop_front());
    end
    axi_expected_id = ~axi_arid;
    if (axi_block && axi_credit > 0)
      axi_credit--;
    burst.serial = burst_serial++;
    burst.id = axi_arid;
    burst.address = axi_araddr;
    burst.beats = beats;
    burst.sent = 0;
    burst.accept_cycle = cycle;
    burst.ready_cycle = cycle + (axi_latencies.size() > 0 ? axi_latencies.pop_front() : axi_latency);
    burst.error_beat = axi_burst_count == axi_error_at || axi_burst_count == axi_second_error_at ? axi_error_beat : -1;
    burst.wait_partner = axi_burst_count == axi_error_at && axi_error_partner;
    burst.failed = 1'b0;
    axi_burst_count++;
    axi_total_bursts++;
    burst_addresses.push_back(axi_araddr);
    bursts.push_back(burst);
  endfunction

  function automatic void complete_beat();
    int position = burst_position(beat_serial);
    int unsigned address;
    beat_showing = 1'b0;
    beat_cycle = cycle;
    if (position < 0)
      return;
    address = bursts[position].address + 32'(32 * bursts[position].sent);
    if (bursts[position].sent == bursts[position].error_beat) begin
      bursts[position].failed = 1'b1;
      failed_descriptors[bursts[position].descriptor] = 1'b1;
      if (!axi_error_delivered)
        axi_error_cycle = cycle;
      axi_error_delivered = 1'b1;
    end
    if (fetch_count.exists(address)) begin
      fetch_count[address]++;
      fail($sformatf("beat at %h read twice", address));
    end
    else begin
      fetch_count[address] = 1;
    end
    bursts[position].sent++;
    if (bursts[position].sent == bursts[position].beats) begin
      for (int j = 0; j < bursts[position].beats; j++) begin
        if (bursts[position].failed)
          fetch_bad[bursts[position].address + 32'(32 * j)] = 1'b1;
        else
          fetch_good[bursts[position].address + 32'(32 * j)] = 1'b1;
      end
      bursts.delete(position);
    end
  endfunction

  function automatic void axi_sample();
    if (core_in_reset) begin
      if (reset_settled() && (axi_arvalid || axi_rready))
        fail($sformatf("axi_arvalid %b axi_rready %b during rst_n", axi_arvalid, axi_rready));
      bursts.delete();
      axi_latencies.delete();
      beat_showing = 1'b0;
      address_waiting = 1'b0;
      axi_burst_count = 0;
      axi_expected_id = 1'b0;
      axi_error_delivered = 1'b0;
      return;
    end
    if (!ready_seen && axi_arvalid)
      fail("axi_arvalid high before the core domain left reset");
    if (ready_seen && !axi_rready)
      fail("axi_rready low outside reset");

    // address channel
    if (address_waiting && (!axi_arvalid || axi_araddr != waiting_address || axi_arlen != waiting_length || axi_arid != waiting_id))
      fail("read address changed or withdrawn before axi_arready");
    // a burst presented at the edge that took the error beat was decided before it
    if (axi_arvalid && !address_waiting && axi_error_delivered && cycle > axi_error_cycle + 1)
      fail("new burst after an error response");
    if (axi_arvalid)
      cycle_model_lose("");
    if (axi_arvalid && axi_arready)
      accept_burst();
    address_waiting = axi_arvalid && !axi_arready;
    waiting_address = axi_araddr;
    waiting_length = axi_arlen;
    waiting_id = axi_arid;

    // read channel
    if (beat_showing && axi_rready)
      complete_beat();
  endfunction

  // axi slave: driven at the falling edge
  function automatic void axi_drive();
    int position;
    int unsigned address;
    if (!rst_n) begin
      axi_arready = 1'b0;
      axi_rvalid = 1'b0;
      beat_showing = 1'b0;
      return;
    end
    axi_arready = (!axi_block || axi_credit > 0) && $urandom_range(99) >= axi_stall_percent;
    if (!beat_showing && !axi_hold && $urandom_range(99) >= axi_gap_percent) begin
      int choices [$];
      foreach (bursts[i]) begin
        // in order unless interleaving, and an error burst waits for its partner so that two
        // bursts are outstanding when it fails
        if (!axi_interleave && i > 0)
          break;
        if (bursts[i].ready_cycle > cycle)
          continue;
        if (bursts[i].wait_partner && bursts.size() < 2 && cycle < bursts[i].accept_cycle + 400)
          continue;
        choices.push_back(i);
      end
      if (choices.size() > 0) begin
        position = choices[0];
        if (choices.size() > 1 && axi_turn)
          position = choices[1];
        axi_turn = ~axi_turn;
        beat_serial = bursts[position].serial;
        beat_showing = 1'b1;
      end
    end
    if (beat_showing) begin
      position = burst_position(beat_serial);
      address = bursts[position].address + 32'(32 * bursts[position].sent);
      axi_rvalid = 1'b1;
      axi_rid = bursts[position].id;
      axi_rdata = source_beat(address);
      axi_rlast = bursts[position].sent == bursts[position].beats - 1;
      if (bursts[position].sent == bursts[position].error_beat)
        axi_rresp = $urandom_range(1) == 0 ? 2'b10 : 2'b11;
      else
        axi_rresp = axi_exokay && $urandom_range(3) == 0 ? 2'b01 : 2'b00;
    end
    else begin
      axi_rvalid = 1'b0;
      axi_rid = 1'($urandom);
      axi_rdata = {8{$urandom}};
      axi_rresp = 2'($urandom);
      axi_rlast = 1'($urandom);
    end
  endfunction

  // monitor
  always @(posedge clk) begin
    if (errors >= 25) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
    cycle++;
    watch_reset();
    if (monitor_on) begin
      check_ready();
      check_responses();
      take_requests();
      axi_sample();
      check_throttle();
      cycle_model_step();
    end
  end

  // the slave must not stall or answer outside a transfer, nor during its own reset
  bit ahb_busy = 1'b0;
  always @(posedge ahb_hclk) begin
    if (monitor_on && !ahb_busy && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b with no transfer", ahb_hreadyout, ahb_hresp));
    if (monitor_on && !ahb_hresetn && (!ahb_hreadyout || ahb_hresp))
      fail("ahb_hreadyout low or ahb_hresp high during ahb_hresetn");
  end

  // ahb-lite master
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
  endtask

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output int response,
                              output int waits, input bit sequential = 1'b0);
    bit error_started = 1'b0;
    read_data = '0;
    response = OKAY;
    waits = 0;
    @(negedge ahb_hclk);
    if (!ahb_hresetn) begin
      response = ABORTED;
      return;
    end
    ahb_busy = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = sequential ? 2'b11 : 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    do
      @(posedge ahb_hclk);
    while (!ahb_hready && ahb_hresetn);
    last_address_cycle = cycle;
    last_address_time = $realtime;
    if (!ahb_hresetn)
      response = ABORTED;
    @(negedge ahb_hclk);
    ahb_idle();
    other_slave_wait = 1'b0;
    ahb_hwdata = write ? data : $urandom;
    while (response == OKAY) begin
      @(posedge ahb_hclk);
      if (!ahb_hresetn) begin
        response = ABORTED;
      end
      else if (ahb_hreadyout) begin
        if (ahb_hresp) begin
          response = ERROR;
          if (!error_started)
            fail("ERROR response without its first cycle");
        end
        else begin
          read_data = ahb_hrdata;
          if (error_started)
            fail("ERROR response withdrawn after its first cycle");
        end
        break;
      end
      else begin
        if (ahb_hresp)
          error_started = 1'b1;
        else if (error_started)
          fail("ERROR response withdrawn after its first cycle");
        waits++;
        if (waits > 400) begin
          fail($sformatf("transfer to %h never completed", address));
          response = ABORTED;
        end
      end
    end
    @(negedge ahb_hclk);
    ahb_hwdata = $urandom;
    ahb_busy = 1'b0;
  endtask

  function automatic bit core_register(logic [11:0] address);
    int word = int'(address[11:2]);
    return word == 1 || word == 2 || word == 3 || word == 8 || word == 9 || word == 10;
  endfunction

  function automatic string response_name(int response);
    return response == OKAY ? "OKAY" : response == ERROR ? "ERROR" : "no response";
  endfunction

  function automatic void check_waits(logic [11:0] address, int waits);
    if (core_register(address)) begin
      if (waits < 1 || waits > CORE_ACCESS_WAITS)
        fail($sformatf("core-domain transfer to %h took %0d wait states", address, waits));
    end
    else if (waits != 0) begin
      fail($sformatf("fabric-domain transfer to %h took %0d wait states", address, waits));
    end
  endfunction

  // prefetch engine
  function automatic descriptor_t transfer(int unsigned source, int unsigned stride, int rows, int beats,
                                            int destination, int destination_stride);
    descriptor_t entry;
    entry.swap = 1'b0;
    entry.source = source;
    entry.source_stride = stride;
    entry.rows = rows;
    entry.beats = beats;
    entry.destination = destination;
    entry.destination_stride = destination_stride;
    entry.maybe = 1'b0;
    return entry;
  endfunction

  function automatic descriptor_t swap_marker();
    descriptor_t entry = transfer(0, 0, 1, 1, 0, 0);
    entry.swap = 1'b1;
    return entry;
  endfunction

  // register and engine operations
  task automatic do_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int response;
    int waits;
    bus_transfer(1'b1, address, value, 3'd2, unused, response, waits);
    if (response != OKAY)
      fail($sformatf("write of %h to %h answered %s", value, address, response_name(response)));
    else
      check_waits(address, waits);
  endtask

  task automatic do_read(input logic [11:0] address, output logic [31:0] value);
    int response;
    int waits;
    bus_transfer(1'b0, address, '0, 3'd2, value, response, waits);
    if (response != OKAY)
      fail($sformatf("read of %h answered %s", address, response_name(response)));
    else
      check_waits(address, waits);
  endtask

  task automatic do_stage(descriptor_t entry);
    do_write(SOURCE_ADDRESS, entry.source);
    do_write(STRIDE_ADDRESS, entry.source_stride);
    do_write(SHAPE_ADDRESS, 32'((entry.beats - 1) << 8) | 32'(entry.rows - 1));
    do_write(DEST_ADDRESS, 32'(entry.destination_stride << 16) | 32'(entry.destination));
  endtask

  function automatic void expect_bursts(descriptor_t entry, int serial);
    expected_burst_t burst;
    int unsigned address;
    int bytes;
    int first;
    if (entry.swap || entry.source[4:0] != 5'd0 || entry.source_stride[4:0] != 5'd0
        || entry.destination % 2 != 0 || entry.destination_stride % 2 != 0)
      return;
    burst.descriptor = serial;
    burst.optional = 1'b0;
    for (int row = 0; row < entry.rows; row++) begin
      address = entry.source + 32'(row) * entry.source_stride;
      bytes = 32 * entry.beats;
      first = 4096 - int'(address[11:0]);
      if (first >= bytes)
        first = bytes;
      burst.address = address;
      burst.beats = first / 32;
      expected_bursts.push_back(burst);
      if (first < bytes) begin
        burst.address = address + 32'(first);
        burst.beats = (bytes - first) / 32;
        expected_bursts.push_back(burst);
      end
    end
  endfunction

  // the bursts are expected from the start of the push, because the engine may issue one before
  // the transfer completes
  task automatic do_push(input descriptor_t entry, output int response);
    logic [31:0] unused;
    int waits;
    int serial = descriptor_serial++;
    if (!entry.swap)
      do_stage(entry);
    expect_bursts(entry, serial);
    bus_transfer(1'b1, entry.swap ? SWAP_ADDRESS : PUSH_ADDRESS, $urandom, 3'd2, unused, response, waits);
    if (response == OKAY) begin
      queued.push_back(entry);
      check_waits(PUSH_ADDRESS, waits);
    end
    else begin
      forget_bursts(serial, response == ABORTED);
    end
  endtask

  // a refused push issues nothing, and a push cut by ahb_hresetn issues all its bursts or none
  function automatic void forget_bursts(int serial, bit optional);
    for (int i = expected_bursts.size() - 1; i >= 0; i--) begin
      if (expected_bursts[i].descriptor != serial)
        continue;
      if (optional)
        expected_bursts[i].optional = 1'b1;
      else
        expected_bursts.delete(i);
    end
  endfunction

  // after an error the rest of each descriptor that met an error response is abandoned. A
  // descriptor started behind it without an error keeps its later bursts.
  function automatic void abandon_failed();
    for (int i = expected_bursts.size() - 1; i >= 0; i--)
      if (failed_descriptors.exists(expected_bursts[i].descriptor))
        expected_bursts.delete(i);
    failed_descriptors.delete();
  endfunction

  task automatic do_idle(int limit);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      do_read(STATUS_ADDRESS, status);
      if (!status[1])
        break;
      if (cycle - start > limit) begin
        fail("prefetch engine still busy");
        break;
      end
    end
    model_engine_idle();
    while (expected_bursts.size() > 0 && expected_bursts[0].optional)
      void'(expected_bursts.pop_front());
    if (expected_bursts.size() > 0) begin
      fail($sformatf("%0d bursts never issued, the first from %h", expected_bursts.size(), expected_bursts[0].address));
      expected_bursts.delete();
    end
    if (status[0] != 1'(active_half))
      fail($sformatf("STATUS.active_half %0d, expected %0d", status[0], active_half));
    if (status[2] != expect_desc_error)
      fail($sformatf("STATUS.desc_error %0d, expected %0d", status[2], expect_desc_error));
    if (status[3] != expect_axi_error)
      fail($sformatf("STATUS.axi_error %0d, expected %0d", status[3], expect_axi_error));
    if (status[12:8] != 5'd16)
      fail($sformatf("STATUS shows %0d free slots with the engine idle", status[12:8]));
  endtask

  // idle, busy and unselected cycles take nothing, and a transfer addressed while another slave
  // holds the bus is taken once, when ahb_hready rises
  task automatic do_bus_rules(descriptor_t entry);
    logic [31:0] value;
    int response;
    int waits;
    int serial = descriptor_serial++;
    do_stage(entry);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = PUSH_ADDRESS;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b00;
    @(negedge ahb_hclk);
    ahb_hwdata = $urandom;
    ahb_htrans = 2'b01;
    ahb_hburst = 3'b001;
    @(negedge ahb_hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    @(negedge ahb_hclk);
    ahb_idle();
    repeat (4) @(negedge ahb_hclk);
    expect_bursts(entry, serial);
    other_slave_wait = 1'b1;
    fork
      begin
        repeat (3) @(negedge ahb_hclk);
        other_slave_wait = 1'b0;
      end
    join_none
    bus_transfer(1'b1, PUSH_ADDRESS, $urandom, 3'd2, value, response, waits);
    if (response != OKAY)
      fail($sformatf("push after another slave's wait states answered %s", response_name(response)));
    else
      queued.push_back(entry);
    bus_transfer(1'b0, ID_ADDRESS, '0, 3'd2, value, response, waits, 1'b1);
    if (response != OKAY || value != ID_VALUE)
      fail($sformatf("sequential read of ID answered %s with %h", response_name(response), value));
  endtask

  // back-to-back transfers: each address phase is presented during the data phase before it
  bit pipe_write [8];
  logic [11:0] pipe_address [8];
  logic [31:0] pipe_data [8];
  int pipe_count = 0;

  task automatic do_pipelined();
    logic [31:0] read_data;
    @(negedge ahb_hclk);
    ahb_busy = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hwrite = pipe_write[0];
    ahb_haddr = pipe_address[0];
    do
      @(posedge ahb_hclk);
    while (!ahb_hready);
    for (int i = 0; i < pipe_count; i++) begin
      @(negedge ahb_hclk);
      ahb_hwdata = pipe_write[i] ? pipe_data[i] : $urandom;
      if (i + 1 < pipe_count) begin
        ahb_hwrite = pipe_write[i + 1];
        ahb_haddr = pipe_address[i + 1];
      end
      else begin
        ahb_idle();
      end
      do
        @(posedge ahb_hclk);
      while (!ahb_hready);
      read_data = ahb_hrdata;
      if (ahb_hresp)
        fail($sformatf("pipelined transfer %0d to %h answered ERROR", i, pipe_address[i]));
      else if (!pipe_write[i] && read_data != pipe_data[i])
        fail($sformatf("pipelined read %0d of %h returned %h, expected %h", i, pipe_address[i], read_data, pipe_data[i]));
    end
    @(negedge ahb_hclk);
    ahb_busy = 1'b0;
  endtask

  // one process carries out every operation, so that its code is not copied into each caller
  localparam int DO_TRANSFER = 1;
  localparam int DO_WRITE = 2;
  localparam int DO_READ = 3;
  localparam int DO_EXPECT = 4;
  localparam int DO_ERROR = 5;
  localparam int DO_STAGE = 6;
  localparam int DO_PUSH = 7;
  localparam int DO_IDLE = 8;
  localparam int DO_SETTLE = 9;
  localparam int DO_RULES = 10;
  localparam int DO_PIPELINE = 11;

  int operation = 0;
  bit operation_done = 1'b0;
  bit operation_write;
  logic [11:0] operation_address;
  logic [31:0] operation_value;
  logic [31:0] operation_mask;
  logic [2:0] operation_size;
  descriptor_t operation_entry;
  logic [31:0] result_data;
  int result_response;
  int result_waits;

  task automatic operate(int code, bit write, logic [11:0] address, logic [31:0] value, logic [31:0] mask, logic [2:0] size);
    operation_write = write;
    operation_address = address;
    operation_value = value;
    operation_mask = mask;
    operation_size = size;
    operation = code;
    wait (operation_done);
    operation = 0;
    wait (!operation_done);
  endtask

  initial begin
    forever begin
      wait (operation != 0);
      case (operation)
        DO_TRANSFER:
          bus_transfer(operation_write, operation_address, operation_value, operation_size, result_data, result_response, result_waits);
        DO_WRITE:
          do_write(operation_address, operation_value);
        DO_READ:
          do_read(operation_address, result_data);
        DO_EXPECT: begin
          do_read(operation_address, result_data);
          if ((result_data & operation_mask) != (operation_value & operation_mask))
            fail($sformatf("register %h reads %h, expected %h under mask %h", operation_address, result_data,
                           operation_value, operation_mask));
        end
        DO_ERROR: begin
          bus_transfer(operation_write, operation_address, operation_value, operation_size, result_data, result_response, result_waits);
          if (result_response != ERROR)
            fail($sformatf("%s of %h with size %0d answered %s, expected ERROR", operation_write ? "write" : "read",
                           operation_address, operation_size, response_name(result_response)));
        end
        DO_STAGE:
          do_stage(operation_entry);
        DO_PUSH:
          do_push(operation_entry, result_response);
        DO_IDLE:
          do_idle(int'(operation_value));
        DO_RULES:
          do_bus_rules(operation_entry);
        DO_PIPELINE:
          do_pipelined();
        default:
          settle_all();
      endcase
      operation_done = 1'b1;
      wait (operation == 0);
      operation_done = 1'b0;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output int response,
                              output int waits);
    operate(DO_TRANSFER, write, address, data, '1, size);
    read_data = result_data;
    response = result_response;
    waits = result_waits;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    operate(DO_WRITE, 1'b1, address, value, '1, 3'd2);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    operate(DO_READ, 1'b0, address, '0, '1, 3'd2);
    value = result_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    operate(DO_EXPECT, 1'b0, address, value, mask, 3'd2);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    operate(DO_ERROR, write, address, data, '1, size);
  endtask

  task automatic set_row_width(int value);
    ctrl_value[1:0] = 2'(value);
    write_register(CTRL_ADDRESS, ctrl_value);
    row_width = value;
  endtask

  task automatic stage(descriptor_t entry);
    operation_entry = entry;
    operate(DO_STAGE, 1'b1, '0, '0, '1, 3'd2);
  endtask

  task automatic push(input descriptor_t entry, output int response);
    operation_entry = entry;
    operate(DO_PUSH, 1'b1, '0, '0, '1, 3'd2);
    response = result_response;
  endtask

  task automatic push_expect_okay(descriptor_t entry);
    int response;
    push(entry, response);
    if (response != OKAY)
      fail($sformatf("push of %s answered %s", entry.swap ? "a swap" : $sformatf("descriptor from %h", entry.source),
                     response_name(response)));
  endtask

  task automatic wait_idle(int limit = 20000);
    operate(DO_IDLE, 1'b0, '0, 32'(limit), '1, 3'd2);
  endtask

  task automatic swap_halves();
    push_expect_okay(swap_marker());
    wait_idle();
  endtask

  // loop bounds in the runs pass through this variable sum, so that Verilator keeps the loops
  // rolled instead of copying their bodies, which would make the bench slow to build
  int rolled = 0;

  function automatic int rolled_count(int value);
    return value + rolled;
  endfunction

  // core traffic
  function automatic bit cores_idle();
    for (int core = 0; core < rolled_count(CORES); core++)
      if (stimulus[core].size() > 0 || presenting[core] || expected[core].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // a request that never completes would hold every later wait, so the run ends there
  task automatic wait_cores_idle(int limit = 30000);
    longint start = cycle;
    while (!cores_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("core traffic did not drain");
        finish_run();
      end
    end
  endtask

  task automatic drain(int limit = 30000);
    wait_cores_idle(limit);
    repeat (QUIET_CYCLES) @(negedge clk);
    operate(DO_SETTLE, 1'b0, '0, '0, '1, 3'd2);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void fill(int first, int count, int tag);
    for (int i = 0; i < rolled_count(count); i++)
      issue_write(i % CORES, (first + i) % HALF_WORDS, seed(tag, (first + i) % HALF_WORDS));
  endfunction

  function automatic void read_back(int first, int count);
    for (int i = 0; i < rolled_count(count); i++)
      issue_read(i % CORES, (first + i) % HALF_WORDS);
  endfunction

  function automatic void reset_statistics();
    for (int core = 0; core < rolled_count(CORES); core++) begin
      longest_accept_gap[core] = 0;
      longest_response_gap[core] = 0;
      accept_gap_from[core] = -1;
      response_gap_from[core] = -1;
    end
  endfunction

  // random traffic: core c writes the words of [0, 1024) that are c modulo 8, and reads those
  // or the upper half, which nobody writes meanwhile
  function automatic void mixed_traffic(int requests, int write_percent, int max_gap);
    for (int core = 0; core < rolled_count(CORES); core++) begin
      for (int i = 0; i < rolled_count(requests); i++) begin
        request_t request;
        int linear;
        int choice = $urandom_range(99);
        if (choice < write_percent) begin
          linear = 8 * $urandom_range(127) + core;
          request = make_request(1'b1, linear, seed(1000 + i, linear), 1'b1);
        end
        else if (choice < write_percent + 10) begin
          request = raw_request(1'b0, $urandom_range(127), $urandom_range(127 - 68) + 68, $urandom_range(7), $urandom_range(7), '0);
        end
        else if (choice < 60) begin
          linear = 8 * $urandom_range(127) + core;
          request = make_request(1'b0, linear, '0, 1'b1);
        end
        else begin
          linear = 1024 + $urandom_range(1023);
          request = make_request(1'b0, linear, '0, 1'b1);
        end
        request.gap = $urandom_range(max_gap);
        stimulus[core].push_back(request);
      end
    end
  endfunction

  task automatic wait_responses(int core, int count, output longint when);
    longint start = cycle;
    while (response_count[core] < count) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("core %0d waits for response %0d", core, count));
        break;
      end
    end
    when = cycle;
  endtask

  task automatic wait_throttle(bit value, int limit, string what);
    longint start = cycle;
    while (throttle !== value) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("throttle not %0d within %0d cycles %s", value, limit, what));
        break;
      end
    end
  endtask

  function automatic request_t timed(request_t request, bit exact, int bound = 0, int gap = 0);
    request.latency = exact ? NOMINAL_LATENCY : 0;
    request.measure = exact;
    request.bound = bound;
    request.gap = gap;
    return request;
  endfunction

  // start of every run
  task automatic start_up(bit early_requests);
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    for (int core = 0; core < rolled_count(CORES); core++) begin
      presenting[core] = 1'b0;
      granted_through[core] = 0;
      accepted_count[core] = 0;
      response_count[core] = 0;
      first_accept_cycle[core] = 0;
      last_accept_cycle[core] = 0;
      last_response_cycle[core] = 0;
      last_latency[core] = 0;
      longest_accept_gap[core] = 0;
      longest_response_gap[core] = 0;
      accept_gap_from[core] = -1;
      response_gap_from[core] = -1;
      req_valid[core] = 1'b0;
    end
    for (int index = 0; index < rolled_count(MODEL_WORDS); index++) begin
      word_value[index] = '0;
      word_alt[index] = '0;
      word_known[index] = 1'b0;
      word_alt_valid[index] = 1'b0;
      pending_valid[index] = 1'b0;
      pending_race[index] = 1'b0;
      pending_data[index] = '0;
      race_other[index] = '0;
      pending_writer[index] = 0;
      pending_cycle[index] = 0;
    end
    for (int i = 0; i < rolled_count(PEAK_WINDOW); i++)
      peak_ring[i] = 0;
    gstm_sensor_env::temperature = 8'd40;
    repeat (8) @(negedge clk);
    monitor_on = 1'b1;

    // requests presented while reset is still asserted
    if (early_requests) begin
      for (int core = 0; core < rolled_count(CORES); core++) begin
        if (core < 4) begin
          issue_write(core, 8 * core, seed(7, core));
          issue(core, timed(make_request(1'b0, 8 * core, '0, 1'b1), 1'b1));
        end
        else begin
          issue(core, timed(make_request(1'b0, 8 * core, '0, 1'b1), 1'b1));
        end
      end
    end
    repeat (8) @(negedge clk);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (!ready_seen)
      @(negedge clk);
    repeat (4) @(negedge ahb_hclk);
  endtask

  // a core reset asserted away from the clock edges and released at a falling edge
  task automatic core_reset(int edges);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint start = cycle;
    while (!ready_seen && cycle - start < 100)
      @(negedge clk);
  endtask

  // ahb_hresetn pulse, released at a falling edge
  task automatic fabric_reset(int edges);
    ahb_hresetn = 1'b0;
    ahb_idle();
    repeat (edges) @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
  endtask

  // runs

  task automatic run_workload();
    fill(0, HALF_WORDS, 1);
    drain();

    // every core at every bank, eight banks at each edge
    for (int step = 0; step < rolled_count(BANKS); step++)
      for (int core = 0; core < rolled_count(CORES); core++)
        issue(core, timed(make_request(1'b0, word_in_bank((2 * core + step) % BANKS, $urandom_range(127)), '0, 1'b1), 1'b1));
    drain();

    // sustained reads in eight banks, with every fourth edge one merged word
    peak_on = 1'b1;
    for (int step = 0; step < rolled_count(256); step++) begin
      int shared = $urandom_range(HALF_WORDS - 1);
      for (int core = 0; core < rolled_count(CORES); core++) begin
        if (step % 4 == 3)
          issue(core, timed(make_request(1'b0, shared, '0, 1'b1), 1'b1));
        else
          issue(core, timed(make_request(1'b0, word_in_bank((2 * core + step) % BANKS, $urandom_range(127)), '0, 1'b1), 1'b1));
      end
    end
    drain();
    peak_on = 1'b0;
    $display("FIGURE peak_reads_per_cycle %0.2f", real'(peak_best) / PEAK_WINDOW);
    $display("FIGURE read_latency_cycles %0d", latency_high);
    if (measured_reads == 0)
      fail("no uncontended read was measured");
    if (peak_best < CORES * PEAK_WINDOW)
      fail($sformatf("peak of %0.2f reads per cycle, below eight", real'(peak_best) / PEAK_WINDOW));
    if (latency_high > LATENCY_LIMIT)
      fail($sformatf("uncontended read latency %0d above %0d", latency_high, LATENCY_LIMIT));

    // mixed traffic while the engine fills the idle half
    axi_latency = 6;
    axi_gap_percent = 10;
    axi_stall_percent = 20;
    axi_interleave = 1'b1;
    withdraw_percent = 50;
    mixed_traffic(600, 35, 2);
    for (int k = 0; k < rolled_count(6); k++)
      push_expect_okay(transfer(32'h4000_0000 + 32'(k) * 32'h0001_0000, 32'h200, 8, 8, 128 * k, 16));
    drain();
    withdraw_percent = 0;
    wait_idle();
    swap_halves();
    read_back(0, 768);
    drain();
  endtask

  function automatic request_t outside_write(int width_code, int k, logic [63:0] data);
    int last_column = (1 << (4 + width_code)) - 1;
    int last_row = (HALF_WORDS >> (4 + width_code)) - 1;
    case (k % 8)
      0: return raw_request(1'b1, last_column, $urandom_range(last_row), 1 + $urandom_range(2), 0, data);
      1: return raw_request(1'b1, $urandom_range(3), $urandom_range(last_row), -4, 0, data);
      2: return raw_request(1'b1, $urandom_range(last_column), last_row, 0, 1 + $urandom_range(2), data);
      3: return raw_request(1'b1, $urandom_range(last_column), $urandom_range(3), 0, -4, data);
      4: return raw_request(1'b1, 0, 0, -1, -1, data);
      5: return raw_request(1'b1, last_column, last_row, 3, 3, data);
      6: return width_code < 3 ? raw_request(1'b1, last_column + 1 + $urandom_range(126 - last_column), 0, $urandom_range(3), 0, data)
                               : raw_request(1'b1, 127, 5, 1 + $urandom_range(2), 0, data);
      default: return width_code > 0 ? raw_request(1'b1, 3, last_row + 1 + $urandom_range(126 - last_row), 0, $urandom_range(3), data)
                                     : raw_request(1'b1, 3, 127, 0, 1 + $urandom_range(2), data);
    endcase
  endfunction

  task automatic run_clamp();
    int columns [6];
    int rows [5];
    int column_offsets [5] = '{-4, -1, 0, 1, 3};
    int row_offsets [3] = '{-4, 0, 3};
    int core;
    int last_column;
    int last_row;
    fill(0, HALF_WORDS, 2);
    drain();
    for (int width_code = 0; width_code < rolled_count(4); width_code++) begin
      last_column = (1 << (4 + width_code)) - 1;
      last_row = (HALF_WORDS >> (4 + width_code)) - 1;
      columns = '{0, 1, 3, last_column - 3, last_column, 127};
      rows = '{0, 2, last_row - 2, last_row, 127};
      set_row_width(width_code);

      // halo reads across the four edges and the corners
      core = 0;
      for (int i = 0; i < rolled_count(6); i++)
        for (int j = 0; j < rolled_count(5); j++)
          for (int k = 0; k < rolled_count(5); k++)
            for (int m = 0; m < rolled_count(3); m++) begin
              issue(core, raw_request(1'b0, columns[i], rows[j], column_offsets[k], row_offsets[m], '0));
              core = (core + 1) % CORES;
            end
      for (int i = 0; i < rolled_count(64); i++)
        issue(i % CORES, raw_request(1'b0, $urandom_range(127), $urandom_range(127), $urandom_range(7), $urandom_range(7), '0));
      drain();

      // writes outside the half from all eight cores at one edge, then writes onto the corners
      for (int round = 0; round < rolled_count(2); round++)
        for (core = 0; core < CORES; core++)
          issue(core, outside_write(width_code, core + round, seed(200 + width_code, core)));
      issue(0, raw_request(1'b1, last_column - 3, 0, 3, 0, seed(210 + width_code, 0)));
      issue(1, raw_request(1'b1, 0, 4, 0, -4, seed(210 + width_code, 1)));
      issue(2, raw_request(1'b1, 4, last_row - 2, -4, 2, seed(210 + width_code, 2)));
      issue(3, raw_request(1'b1, last_column, last_row, 0, 0, seed(210 + width_code, 3)));
      drain();

      // every edge word
      core = 0;
      for (int column = 0; column <= rolled_count(last_column); column++) begin
        issue(core, raw_request(1'b0, column, 0, 0, 0, '0));
        issue((core + 1) % CORES, raw_request(1'b0, column, last_row, 0, 0, '0));
        core = (core + 2) % CORES;
      end
      for (int row = 0; row <= rolled_count(last_row); row++) begin
        issue(core, raw_request(1'b0, 0, row, 0, 0, '0));
        issue((core + 1) % CORES, raw_request(1'b0, last_column, row, 0, 0, '0));
        core = (core + 2) % CORES;
      end
      drain();

      expect_register(DROPS_ADDRESS, 32'(drops));
      write_register(DROPS_ADDRESS, $urandom);
      drops = 0;
      expect_register(DROPS_ADDRESS, 32'd0);
    end
    set_row_width(0);

    // DROPS saturates
    for (int k = 0; k < rolled_count(8200); k++)
      for (int core = 0; core < rolled_count(CORES); core++)
        issue(core, raw_request(1'b1, 16 + core, k % 128, 0, 0, seed(230, k)));
    drain();
    expect_register(DROPS_ADDRESS, 32'h0000_FFFF);
    write_register(DROPS_ADDRESS, 32'd0);
    drops = 0;
    expect_register(DROPS_ADDRESS, 32'd0);
  endtask

  // The held core reads the bank once, so that the read pointer lies just past it, and then reads
  // word together with the helper, which is ahead in priority and wins. One edge later the loaders
  // read loaded_word while the held read still waits. Merged reads are served together, so every
  // latency follows from the pointer rules.
  task automatic held_read(int bank, int held, int helper, bit [CORES-1:0] loaders, int word, int loaded_word);
    request_t request;
    bit same = word == loaded_word;
    bit held_first;
    int first_loader = -1;
    for (int k = 1; k < CORES && first_loader < 0; k++)
      if (loaders[(held + 1 + k) % CORES])
        first_loader = (held + 1 + k) % CORES;
    held_first = helper == (held + CORES - 1) % CORES;
    request = make_request(1'b0, word_in_bank(bank, 51), '0, 1'b1);
    request.latency = NOMINAL_LATENCY;
    issue(held, request);
    request = make_request(1'b0, word_in_bank(bank, word), '0, 1'b1);
    request.latency = NOMINAL_LATENCY + (same || held_first ? 1 : 2);
    issue(held, request);
    request = make_request(1'b0, word_in_bank(bank, 76), '0, 1'b1);
    request.latency = NOMINAL_LATENCY;
    request.gap = 1;
    issue(helper, request);
    for (int core = 0; core < rolled_count(CORES); core++) begin
      if (!loaders[core])
        continue;
      request = make_request(1'b0, word_in_bank(bank, loaded_word), '0, 1'b1);
      request.latency = NOMINAL_LATENCY + (!same && held_first ? 1 : 0);
      request.gap = 2;
      issue(core, request);
    end
    wait_cores_idle();
    for (int core = 0; core < rolled_count(CORES); core++)
      if (loaders[core] && last_response_cycle[core] != last_response_cycle[first_loader])
        fail($sformatf("reads of one word at bank %0d by cores %0d and %0d returned in different cycles", bank, core,
                       first_loader));
    if (same && last_response_cycle[held] != last_response_cycle[first_loader])
      fail($sformatf("read of core %0d held at bank %0d returned apart from the reads of its word that arrived later",
                     held, bank));
  endtask

  // every core takes the held place at one bank of every column, with the other cores reading
  // its word or another one. The words 0 and 127 of a bank differ in every address bit.
  task automatic held_reads();
    int bank;
    int below;
    int above;
    int word;
    int loaded_word;
    for (int column = 0; column < rolled_count(BANKS / 2); column++)
      for (int held = 0; held < rolled_count(CORES); held++) begin
        bank = 2 * column + (held + column) % 2;
        below = (held + CORES - 1) % CORES;
        above = (held + 1) % CORES;
        for (int variant = 0; variant < rolled_count(3); variant++) begin
          word = variant == 0 ? 127 : variant == 1 ? 0 : 85;
          loaded_word = variant == 2 ? 42 : word;
          held_read(bank, held, below, ~(CORES'(1) << held | CORES'(1) << below), word, loaded_word);
          held_read(bank, held, above, CORES'(1) << below, word, loaded_word);
        end
      end
  endtask

  // All eight cores read one word of a bank on one edge, and each reads a bank of another column
  // on the next. The bank's read pointer moves on one core a round, so in 64 rounds every core
  // wins the merge once before every column. A copy of the arbitration that kept a merged read
  // would serve that core's next read late, twice or never.
  task automatic merge_sweep();
    int word;
    int column;
    int follow;
    for (int bank = 0; bank < rolled_count(BANKS); bank++)
      for (int round = 0; round < rolled_count(8 * CORES); round++) begin
        word = word_in_bank(bank, (37 * round + 5 * bank) % 128);
        for (int core = 0; core < rolled_count(CORES); core++) begin
          column = (core + round / CORES) % (BANKS / 2);
          follow = 2 * column == bank ? 2 * column + 1 : 2 * column;
          issue(core, timed(make_request(1'b0, word, '0, 1'b1), 1'b1));
          issue(core, timed(make_request(1'b0, word_in_bank(follow, $urandom_range(127)), '0, 1'b1), 1'b1));
        end
      end
    wait_cores_idle();
  endtask

  task automatic run_merge_aging();
    int bank;
    int word;
    int pair_first;
    int pair_second;
    int word_a;
    int word_b;
    int reader_word;
    int base;
    longint first;
    longint last;
    request_t request;
    fill(0, HALF_WORDS, 3);
    drain();

    // all eight cores on one word
    for (int step = 0; step < rolled_count(16); step++) begin
      word = $urandom_range(HALF_WORDS - 1);
      for (int core = 0; core < rolled_count(CORES); core++)
        issue(core, timed(make_request(1'b0, word, '0, 1'b1), 1'b1));
    end
    drain();
    merge_sweep();
    drain();

    // two merged groups at one bank are served on consecutive edges
    for (int step = 0; step < rolled_count(6); step++) begin
      bank = $urandom_range(BANKS - 1);
      word_a = word_in_bank(bank, $urandom_range(63));
      word_b = word_in_bank(bank, 64 + $urandom_range(63));
      for (int core = 0; core < rolled_count(CORES); core++)
        issue_read(core, core < 4 ? word_a : word_b);
      drain();
      for (int core = 1; core < rolled_count(CORES); core++)
        if (last_latency[core] != last_latency[core < 4 ? 0 : 4])
          fail($sformatf("merged read of core %0d returned after %0d cycles, its group after %0d", core,
                         last_latency[core], last_latency[core < 4 ? 0 : 4]));
      if ((last_latency[0] < last_latency[4] ? last_latency[0] : last_latency[4]) != NOMINAL_LATENCY
          || (last_latency[0] - last_latency[4] != 1 && last_latency[4] - last_latency[0] != 1))
        fail($sformatf("two merged groups at bank %0d returned after %0d and %0d cycles", bank, last_latency[0], last_latency[4]));
    end

    // a read and a write of one word at one edge: the read goes first
    for (int step = 0; step < rolled_count(4); step++) begin
      word = $urandom_range(HALF_WORDS - 1);
      request = timed(make_request(1'b0, word, '0, 1'b1), 1'b1);
      request.strict = 1'b1;
      issue(step, request);
      issue(step + 4, make_request(1'b1, word, seed(30 + step, word), 1'b1));
      drain();
      issue_read((step + 2) % CORES, word);
      drain();
    end

    // seven merged reads and a write of the same word
    word = $urandom_range(HALF_WORDS - 1);
    for (int core = 0; core < rolled_count(CORES - 1); core++) begin
      request = timed(make_request(1'b0, word, '0, 1'b1), 1'b1);
      request.strict = 1'b1;
      issue(core, request);
    end
    issue(7, make_request(1'b1, word, seed(35, word), 1'b1));
    drain();
    issue_read(3, word);
    drain();

    // two writes of one word: one of the two survives whole
    word = $urandom_range(HALF_WORDS - 1);
    issue(2, make_request(1'b1, word, seed(36, word), 1'b1));
    issue(3, make_request(1'b1, word, seed(37, word), 1'b1));
    drain();
    issue_read(4, word);
    drain();

    // pairs of cores read words of one bank whose addresses differ in one bit, four pairs at a
    // time in a round-robin schedule. Each core then reads every bank, so that a copy of the
    // arbitration that wrongly merged the pair is seen wherever it serves.
    for (int bit_index = 0; bit_index < rolled_count(7); bit_index++) begin
      for (int round = 0; round < rolled_count(14); round++) begin
        for (int match = 0; match < rolled_count(4); match++) begin
          pair_first = match == 0 ? 7 : (round + match) % 7;
          pair_second = match == 0 ? round % 7 : (round + 7 - match) % 7;
          if (round >= 7) begin
            pair_first = pair_second;
            pair_second = match == 0 ? 7 : (round + match) % 7;
          end
          word = $urandom_range(127) & ~(1 << bit_index);
          bank = (4 * match + bit_index + round) % BANKS;
          issue(pair_first, timed(make_request(1'b0, word_in_bank(bank, word), '0, 1'b1), 1'b0, 0, 1));
          issue(pair_second, timed(make_request(1'b0, word_in_bank(bank, word ^ (1 << bit_index)), '0, 1'b1), 1'b0, 0, 1));
        end
        for (int core = 0; core < rolled_count(CORES); core++)
          for (int k = 0; k < rolled_count(BANKS); k++)
            issue_read(core, word_in_bank((2 * core + k + 1) % BANKS, $urandom_range(127)));
        wait_cores_idle();
      end
    end
    drain();

    // a core that has just been served at a bank goes after another core that reads the bank in
    // the same cycle, since the read pointer moved past it: 8 and 9 cycles. Both then read every
    // bank, so that an arbitration copy that missed the pointer move is seen where it serves.
    for (int bank_index = 0; bank_index < rolled_count(BANKS); bank_index++) begin
      pair_second = bank_index % CORES;
      pair_first = (bank_index + 3) % CORES;
      request = make_request(1'b0, word_in_bank(bank_index, 10), '0, 1'b1);
      request.latency = NOMINAL_LATENCY;
      issue(pair_second, request);
      request = make_request(1'b0, word_in_bank(bank_index, 11), '0, 1'b1);
      request.latency = NOMINAL_LATENCY + 1;
      issue(pair_second, request);
      request = make_request(1'b0, word_in_bank(bank_index, 12), '0, 1'b1);
      request.latency = NOMINAL_LATENCY;
      request.gap = 1;
      issue(pair_first, request);
      for (int k = 0; k < rolled_count(BANKS); k++) begin
        issue_read(pair_first, word_in_bank((2 * pair_first + k + 1) % BANKS, $urandom_range(127)));
        issue_read(pair_second, word_in_bank((2 * pair_second + k + 1) % BANKS, $urandom_range(127)));
      end
      wait_cores_idle();
    end
    drain();

    // reads that reach a bank while an earlier read of their word waits there
    held_reads();
    drain();

    // random reads and writes of all cores over four banks, each core writing words of its own
    // that no other core reads meanwhile
    for (int core = 0; core < rolled_count(CORES); core++)
      for (int k = 0; k < rolled_count(300); k++) begin
        bank = 3 * $urandom_range(3) + 1;
        if ($urandom_range(3) == 0)
          issue_write(core, word_in_bank(bank, 96 + 4 * core + $urandom_range(3)), seed(40 + core, k));
        else if ($urandom_range(1) == 0)
          issue_read(core, word_in_bank(bank, 96 + 4 * core + $urandom_range(3)));
        else
          issue_read(core, word_in_bank(bank, $urandom_range(95)));
      end
    drain();

    // five writers and one reader at bank 0
    reader_word = word_in_bank(0, 100);
    for (int writer = 0; writer < rolled_count(5); writer++)
      for (int k = 0; k < rolled_count(150); k++)
        issue_write(writer, word_in_bank(0, 8 * writer + k % 8), seed(50 + writer, k));
    for (int k = 0; k < rolled_count(20); k++)
      issue(5, timed(make_request(1'b0, reader_word, '0, 1'b1), 1'b0, NOMINAL_LATENCY + 1, 16));
    for (int k = 0; k < rolled_count(100); k++)
      issue_read(5, reader_word);
    base = response_count[5];
    wait_responses(5, base + 21, first);
    wait_responses(5, base + 120, last);
    if (last - first > 99 * 5 / 4 + 2)
      fail($sformatf("99 reads under write pressure took %0d cycles, above four reads in five", last - first));
    drain();
    for (int writer = 0; writer < rolled_count(5); writer++)
      for (int k = 0; k < rolled_count(8); k++)
        issue_read(7, word_in_bank(0, 8 * writer + k));
    drain();

    // seven writers, the prefetch writer and one reader at bank 0
    axi_latency = 1;
    for (int writer = 0; writer < rolled_count(7); writer++)
      for (int k = 0; k < rolled_count(80); k++)
        issue_write(writer, word_in_bank(0, 8 * writer + k % 8), seed(60 + writer, k));
    for (int k = 0; k < rolled_count(24); k++)
      issue(7, timed(make_request(1'b0, reader_word, '0, 1'b1), 1'b0, NOMINAL_LATENCY + 1, 16));
    for (int k = 0; k < rolled_count(60); k++)
      issue_read(7, reader_word);
    base = response_count[7];
    push_expect_okay(transfer(32'h5000_0000, 32'h20, 8, 1, 0, 34));
    push_expect_okay(transfer(32'h5001_0000, 32'h20, 8, 1, 256, 34));
    wait_responses(7, base + 25, first);
    wait_responses(7, base + 84, last);
    if (last - first > 59 * 5 / 4 + 2)
      fail($sformatf("59 reads under write pressure took %0d cycles, above four reads in five", last - first));
    drain();
    wait_idle();
    for (int writer = 0; writer < rolled_count(7); writer++)
      for (int k = 0; k < rolled_count(8); k++)
        issue_read(7, word_in_bank(0, 8 * writer + k));
    drain();
    swap_halves();
    for (int row = 0; row < rolled_count(8); row++) begin
      issue_read(row % CORES, 34 * row);
      issue_read((row + 1) % CORES, 34 * row + 1);
      issue_read((row + 2) % CORES, 256 + 34 * row);
      issue_read((row + 3) % CORES, 256 + 34 * row + 1);
    end
    drain();
    swap_halves();

    // eight readers of one bank take turns
    reset_statistics();
    for (int core = 0; core < rolled_count(CORES); core++)
      for (int k = 0; k < rolled_count(40); k++)
        issue_read(core, word_in_bank(5, 8 * core + k % 8));
    drain();
    for (int core = 0; core < rolled_count(CORES); core++)
      if (longest_response_gap[core] > READ_WAIT_LIMIT + 1)
        fail($sformatf("core %0d waited %0d cycles between reads of a shared bank", core, longest_response_gap[core]));

    // eight writers of one bank take turns
    reset_statistics();
    for (int core = 0; core < rolled_count(CORES); core++)
      for (int k = 0; k < rolled_count(32); k++)
        issue_write(core, word_in_bank(9, 8 * core + k % 8), seed(70 + core, k));
    drain();
    for (int core = 0; core < rolled_count(CORES); core++)
      if (longest_accept_gap[core] > READ_WAIT_LIMIT + 1)
        fail($sformatf("core %0d waited %0d cycles between writes to a shared bank", core, longest_accept_gap[core]));
    for (int core = 0; core < rolled_count(CORES); core++)
      for (int k = 0; k < rolled_count(8); k++)
        issue_read((core + 1) % CORES, word_in_bank(9, 8 * core + k));
    drain();

    // held reads again in the other half, where the half bit of every word address is the other
    swap_halves();
    for (int bank = 0; bank < rolled_count(BANKS); bank++) begin
      issue_write(bank % CORES, word_in_bank(bank, 51), seed(80, bank));
      issue_write(bank % CORES, word_in_bank(bank, 76), seed(81, bank));
      issue_write(bank % CORES, word_in_bank(bank, 127), seed(82, bank));
      issue_write(bank % CORES, word_in_bank(bank, 0), seed(83, bank));
      issue_write(bank % CORES, word_in_bank(bank, 85), seed(84, bank));
      issue_write(bank % CORES, word_in_bank(bank, 42), seed(85, bank));
    end
    drain();
    held_reads();
  endtask

  // Mixed traffic of all cores at every bank, judged edge by edge by the cycle model. In each
  // round most requests go to one bank of every partition, so that reads merge, read pointers
  // turn and writes age under read pressure in all four partitions at once. The rest spread over
  // all banks, where a column whose copy of a busy bank strayed serves the next request of a
  // core at the wrong edge. Writes fall on eight words of each bank, so that reads and writes
  // of different cores meet on one word and their order follows the arbitration alone.
  task automatic run_contention();
    int busy [4];
    int shared [4];
    int bank;
    int choice;
    request_t request;
    cycle_model_owns_data = 1'b1;
    for (int half = 0; half < rolled_count(2); half++) begin
      set_row_width(3 * half);
      fill(0, HALF_WORDS, 12 + half);
      drain();
      withdraw_percent = 30;
      for (int round = 0; round < rolled_count(40); round++) begin
        for (int group = 0; group < rolled_count(4); group++) begin
          busy[group] = 4 * group + $urandom_range(3);
          shared[group] = $urandom_range(7);
        end
        for (int core = 0; core < rolled_count(CORES); core++)
          for (int k = 0; k < rolled_count(24); k++) begin
            choice = $urandom_range(99);
            bank = choice < 75 ? busy[choice % 4] : $urandom_range(BANKS - 1);
            choice = $urandom_range(99);
            if (choice < 30)
              request = make_request(1'b1, word_in_bank(bank, $urandom_range(7)), seed(300 + round, 24 * core + k), 1'b1);
            else if (choice < 55)
              request = make_request(1'b0, word_in_bank(bank, shared[bank / 4]), '0, 1'b1);
            else
              request = make_request(1'b0, word_in_bank(bank, $urandom_range(127)), '0, 1'b1);
            request.gap = $urandom_range(3) == 0 ? $urandom_range(3) : 0;
            issue(core, request);
          end
        wait_cores_idle();
      end
      withdraw_percent = 0;
      drain();
      if (half == 0)
        swap_halves();
    end
  endtask

  task automatic run_partitions();
    int bank;
    fill(0, HALF_WORDS, 4);
    drain();

    // consecutive reads of each core alternate between distant partitions
    for (int step = 0; step < rolled_count(64); step++)
      for (int core = 0; core < rolled_count(CORES); core++) begin
        bank = step % 2 == 0 ? core : (core + 12) % BANKS;
        issue(core, timed(make_request(1'b0, word_in_bank(bank, $urandom_range(127)), '0, 1'b1), 1'b1));
      end
    drain();

    // the same with idle cycles between
    for (int step = 0; step < rolled_count(48); step++)
      for (int core = 0; core < rolled_count(CORES); core++) begin
        bank = step % 2 == 0 ? (core + 8) % BANKS : (core + 4) % BANKS;
        issue(core, timed(make_request(1'b0, word_in_bank(bank, $urandom_range(127)), '0, 1'b1), 1'b1, 0, step % 3));
      end
    drain();

    // alternating columns of one partition
    for (int step = 0; step < rolled_count(48); step++)
      for (int core = 0; core < rolled_count(CORES); core++) begin
        bank = 4 * (core % 4) + (step % 2 == 0 ? 0 : 2) + core / 4;
        issue(core, timed(make_request(1'b0, word_in_bank(bank, $urandom_range(127)), '0, 1'b1), 1'b1));
      end
    drain();

    // reads around writes in other partitions
    for (int step = 0; step < rolled_count(48); step++)
      for (int core = 0; core < rolled_count(CORES); core++) begin
        bank = (core + 4 * (step % 4)) % BANKS;
        if (step % 3 == 1)
          issue_write(core, word_in_bank(bank, 64 + step), seed(90 + core, step));
        else
          issue(core, timed(make_request(1'b0, word_in_bank(bank, $urandom_range(63)), '0, 1'b1), 1'b1));
      end
    drain();
    for (int step = 0; step < rolled_count(48); step++)
      if (step % 3 == 1)
        for (int core = 0; core < rolled_count(CORES); core++)
          issue_read(core, word_in_bank((core + 4 * (step % 4)) % BANKS, 64 + step));
    drain();
  endtask

  // no burst while stopped, then the clear, after which the rest of the failing descriptor is no
  // longer expected
  task automatic clear_after_stop(int cycles);
    int bursts_seen = axi_total_bursts;
    wait_cycles(cycles);
    if (axi_total_bursts != bursts_seen)
      fail("the engine issued bursts while stopped by an error");
    axi_error_at = -1;
    axi_second_error_at = -1;
    axi_error_delivered = 1'b0;
    abandon_failed();
    write_register(STATUS_ADDRESS, 32'h0000_0008);
  endtask

  // An error beat in the second burst of a two-row descriptor A while the engine has taken the
  // entry behind it and not started it: a swap marker, or a transfer B that waits for a free
  // buffer with a transfer C behind it. The addresses are held back until every push has landed,
  // so that both bursts of A are taken at once and the engine reaches the entry before A's beats.
  int stop_serial = 0;

  task automatic error_before_start(bit marker, bit last_beat);
    logic [31:0] status;
    longint start;
    int bursts_seen;
    int old_half = active_half;
    int kept = marker ? 1 : 2;
    int unsigned base = 32'h2000_0000 + 32'(stop_serial++) * 32'h0001_0000;
    axi_latency = marker ? 60 : 80;
    axi_interleave = 1'b0;
    axi_gap_percent = 0;
    axi_stall_percent = 0;
    axi_exokay = 1'b0;
    axi_error_partner = 1'b0;
    axi_error_beat = last_beat ? 7 : 0;
    axi_error_at = axi_burst_count + 1;
    axi_block = 1'b1;
    axi_credit = 0;
    push_expect_okay(transfer(base, 32'h100, 2, 8, 1200, 16));
    if (marker) begin
      push_expect_okay(swap_marker());
    end
    else begin
      push_expect_okay(transfer(base + 32'h2000, 32'h100, 2, 8, 1240, 16));
      push_expect_okay(transfer(base + 32'h4000, 32'h100, 2, 8, 1280, 16));
    end
    bursts_seen = axi_total_bursts;
    axi_block = 1'b0;
    start = cycle;
    while (!axi_error_delivered && cycle - start < 1000)
      @(negedge clk);
    if (axi_total_bursts != bursts_seen + 2)
      fail($sformatf("%0d bursts issued before the error beat, expected the two of the failing descriptor",
                     axi_total_bursts - bursts_seen));

    // stopped: the entry not started still holds its slot
    start = cycle;
    do
      read_register(STATUS_ADDRESS, status);
    while (!status[3] && cycle - start < 2000);
    if (!status[3])
      fail("STATUS.axi_error not set after an error beat");
    if (status[1] != 1'b1 || status[12:8] != 5'(16 - kept) || status[0] != 1'(old_half))
      fail($sformatf("STATUS %h with an entry taken and not started, expected busy, %0d free slots and half %0d",
                     status, 16 - kept, old_half));

    // the kept entry runs first after the clear
    clear_after_stop(100);
    if (marker) begin
      start = cycle;
      do
        read_register(STATUS_ADDRESS, status);
      while (status[0] == 1'(old_half) && cycle - start < 2000);
      if (status[0] == 1'(old_half))
        fail("the active half did not flip after axi_error was cleared");
    end
    wait_idle();
    if (!marker)
      swap_halves();
    read_back(1200, 112);
    drain();
  endtask

  // bursts issued since the clear, by address
  function automatic void check_burst_order(int unsigned expected_order [$]);
    if (burst_addresses.size() != expected_order.size())
      fail($sformatf("%0d bursts after the clear, expected %0d", burst_addresses.size(), expected_order.size()));
    for (int i = 0; i < burst_addresses.size() && i < expected_order.size(); i++)
      if (burst_addresses[i] != expected_order[i])
        fail($sformatf("burst %0d after the clear from %h, expected %h", i, burst_addresses[i], expected_order[i]));
  endfunction

  // model words of a whole tile from its descriptor alone, so that a row that the engine never
  // read shows in the read back
  function automatic void expect_tile(descriptor_t entry);
    logic [255:0] beat;
    int destination;
    for (int row = 0; row < entry.rows; row++) begin
      for (int j = 0; j < entry.beats; j++) begin
        beat = source_beat(entry.source + 32'(row) * entry.source_stride + 32'(32 * j));
        destination = (entry.destination + row * entry.destination_stride + 2 * j) % HALF_WORDS;
        set_word(active_half, destination, beat[127:0]);
        set_word(active_half, (destination + 1) % HALF_WORDS, beat[255:128]);
      end
    end
  endfunction

  // An error beat in the second burst of a two-row descriptor A after the engine has started the
  // three-row descriptor B behind it. A's second burst returns 150 cycles after its address and
  // B's first 40 cycles after its own, so B's first burst completes while A's is outstanding and
  // B's second waits for A's buffer. Unless its own first burst also fails, B met no error, so the
  // rest of it runs after the clear, ahead of the entries behind it: none, a descriptor C, or C
  // and a swap marker. A split B stops before the second half of its first row, which starts at
  // the 4 KB boundary.
  task automatic error_behind_started(int entries_behind, bit last_beat, bit started_fails, bit split);
    descriptor_t first;
    descriptor_t started;
    descriptor_t waiting;
    logic [31:0] status;
    logic [31:0] expected_status;
    int unsigned expected_order [$];
    longint start;
    int bursts_seen;
    int first_beats;
    int old_half = active_half;
    int unsigned base = 32'h2800_0000 + 32'(stop_serial++) * 32'h0001_0000;
    first = transfer(base, 32'h100, 2, 8, 1320, 16);
    started = transfer(base + (split ? 32'h2F80 : 32'h2000), 32'h100, 3, 8, 1352, 16);
    first_beats = split ? 4 : 8;
    waiting = transfer(base + 32'h4000, 32'h100, 2, 8, 1400, 16);
    axi_latency = 2;
    axi_latencies = '{0, 150, 40};
    axi_interleave = 1'b1;
    axi_gap_percent = 0;
    axi_stall_percent = 0;
    axi_exokay = 1'b0;
    axi_block = 1'b0;
    axi_error_partner = 1'b0;
    axi_error_beat = last_beat ? 7 : 0;
    axi_error_at = axi_burst_count + 1;
    axi_second_error_at = started_fails ? axi_burst_count + 2 : -1;
    bursts_seen = axi_total_bursts;
    push_expect_okay(first);

    // B and the entries behind it pushed while A's second burst is outstanding
    fork
      begin
        push_expect_okay(started);
        if (entries_behind > 0)
          push_expect_okay(waiting);
        if (entries_behind > 1)
          push_expect_okay(swap_marker());
      end
      begin
        start = cycle;
        while (!axi_error_delivered && cycle - start < 1000)
          @(negedge clk);
        if (axi_total_bursts != bursts_seen + 3)
          fail($sformatf("%0d bursts issued before the error beat, expected the two of A and the first of B",
                         axi_total_bursts - bursts_seen));
        if (!started_fails && !fetch_good.exists(started.source + 32'(32 * (first_beats - 1))))
          fail("the first burst of the started descriptor had not completed at the error beat");
      end
    join

    // stopped, with B out of the queue and busy held
    start = cycle;
    do
      read_register(STATUS_ADDRESS, status);
    while (!status[3] && cycle - start < 2000);
    expected_status = 32'((16 - entries_behind) << 8) | 32'h0000_000A | 32'(old_half);
    if ((status & 32'h0000_1F0F) != expected_status)
      fail($sformatf("STATUS %h while stopped with a started descriptor, expected %h",
                     status & 32'h0000_1F0F, expected_status));

    // the rest of B, if it met no error, before any burst of C
    burst_addresses.delete();
    clear_after_stop(100);
    wait_idle();
    axi_latencies.delete();
    if (entries_behind < 2)
      swap_halves();
    if (split && !started_fails)
      expected_order.push_back(started.source + 32'(32 * first_beats));
    for (int row = 1; row < started.rows && !started_fails; row++)
      expected_order.push_back(started.source + 32'(row) * started.source_stride);
    for (int row = 0; row < waiting.rows && entries_behind > 0; row++)
      expected_order.push_back(waiting.source + 32'(row) * waiting.source_stride);
    check_burst_order(expected_order);

    // B and C in the new active half
    if (!started_fails)
      expect_tile(started);
    if (entries_behind > 0)
      expect_tile(waiting);
    read_back(1320, 112);
    drain();
  endtask

  // An error beat that meets the started descriptor B between its first and second rows. A's
  // second burst returns 250 cycles after its address, and B's first address is held at the
  // address channel until a set time around A's error beat. B's first burst returns 20 cycles
  // after its address, so that its beat never delays the error beat. Over the sweep the error beat
  // arrives while B waits for its first address to be taken, moves on to its second row or waits
  // for a free buffer, and in every case the rest of B runs after the clear, ahead of C.
  task automatic error_between_rows(int delay);
    descriptor_t first;
    descriptor_t started;
    descriptor_t waiting;
    logic [31:0] status;
    logic [31:0] expected_status;
    int unsigned expected_order [$];
    longint start;
    longint free_cycle;
    int unsigned base = 32'h2900_0000 + 32'(delay) * 32'h0001_0000;
    first = transfer(base, 32'h20, 2, 1, 1440 + 12 * delay, 2);
    started = transfer(base + 32'h2000, 32'h20, 3, 1, 1444 + 12 * delay, 2);
    waiting = transfer(base + 32'h4000, 32'h20, 1, 1, 1450 + 12 * delay, 2);
    axi_latency = 2;
    axi_latencies = '{0, 250, 20};
    axi_interleave = 1'b1;
    axi_gap_percent = 0;
    axi_stall_percent = 0;
    axi_exokay = 1'b0;
    axi_error_partner = 1'b0;
    axi_error_beat = 0;
    axi_error_at = axi_burst_count + 1;
    axi_block = 1'b1;
    axi_credit = 2;
    push_expect_okay(first);
    push_expect_okay(started);
    push_expect_okay(waiting);

    // B's first address taken from 4 cycles after the error beat to 5 cycles before it
    start = cycle;
    while (!(axi_arvalid && axi_araddr == started.source) && cycle - start < 1000)
      @(negedge clk);
    free_cycle = cycle;
    foreach (bursts[i])
      if (bursts[i].address == first.source + first.source_stride)
        free_cycle = bursts[i].ready_cycle + 3 - delay;
    while (cycle < free_cycle)
      @(negedge clk);
    @(posedge clk);
    axi_block = 1'b0;

    // stopped, with B held and C queued
    start = cycle;
    do
      read_register(STATUS_ADDRESS, status);
    while (!status[3] && cycle - start < 2000);
    expected_status = 32'h0000_0F0A | 32'(active_half);
    if ((status & 32'h0000_1F0F) != expected_status)
      fail($sformatf("STATUS %h at step %0d of the sweep, expected %h", status & 32'h0000_1F0F, delay,
                     expected_status));

    // the rest of B, then C
    burst_addresses.delete();
    clear_after_stop(40);
    wait_idle();
    axi_latencies.delete();
    expected_order = '{started.source + 32'h20, started.source + 32'h40, waiting.source};
    check_burst_order(expected_order);
  endtask

  task automatic run_prefetch();
    logic [31:0] status;
    longint start;
    int bursts_seen;
    fill(0, HALF_WORDS, 5);
    drain();
    swap_halves();

    // descriptors at their limits, rows across 4 KB, a tile that wraps, and misaligned ones
    axi_latency = 3;
    axi_gap_percent = 20;
    axi_stall_percent = 30;
    axi_interleave = 1'b1;
    axi_exokay = 1'b1;
    push_expect_okay(transfer(32'h1000_0000, 32'h400, 4, 8, 0, 16));
    push_expect_okay(transfer(32'h1400_0010, 32'h400, 2, 2, 1500, 16));
    push_expect_okay(transfer(32'h1002_0C00, 32'h1000, 2, 64, 128, 128));
    push_expect_okay(transfer(32'h1500_0000, 32'h30, 2, 2, 1540, 16));
    push_expect_okay(transfer(32'h1100_0000, 32'h80, 3, 4, 2040, 8));
    push_expect_okay(transfer(32'h1600_0000, 32'h40, 2, 2, 1581, 16));
    push_expect_okay(transfer(32'h1200_0000, 32'hF_FFE0, 2, 1, 1000, 2046));
    push_expect_okay(transfer(32'h1700_0000, 32'h40, 2, 2, 1600, 15));
    axi_hold = 1'b1;
    push_expect_okay(transfer(32'h1300_0000, 32'h20, 128, 1, 1024, 2));
    read_register(STATUS_ADDRESS, status);
    if (!status[1])
      fail("STATUS.busy low with a burst held");
    axi_hold = 1'b0;
    wait_idle();

    // error bits clear only where a one is written
    write_register(STATUS_ADDRESS, 32'h0000_0003);
    expect_register(STATUS_ADDRESS, 32'h0000_1004 | 32'(active_half), 32'h0000_1F0F);
    write_register(STATUS_ADDRESS, 32'h0000_0008);
    expect_register(STATUS_ADDRESS, 32'h0000_1004 | 32'(active_half), 32'h0000_1F0F);
    write_register(STATUS_ADDRESS, 32'h0000_0004);
    expect_desc_error = 1'b0;
    expect_register(STATUS_ADDRESS, 32'h0000_1000 | 32'(active_half), 32'h0000_1F0F);
    swap_halves();
    read_back(0, HALF_WORDS);
    drain();

    // an error beat with two bursts outstanding
    swap_halves();
    axi_latency = 4;
    axi_interleave = 1'b0;
    axi_gap_percent = 0;
    axi_stall_percent = 0;
    axi_exokay = 1'b0;
    axi_error_at = axi_burst_count + 2;
    push_expect_okay(transfer(32'h1800_0000, 32'h40, 6, 2, 1700, 4));
    push_expect_okay(transfer(32'h1900_0000, 32'h40, 2, 2, 1760, 4));
    start = cycle;
    do
      read_register(STATUS_ADDRESS, status);
    while (!status[3] && cycle - start < 5000);
    if (!status[3])
      fail("STATUS.axi_error not set after an error response");
    if (!status[1])
      fail("STATUS.busy low while the engine holds a queued descriptor");
    bursts_seen = axi_total_bursts;
    wait_cycles(100);
    if (axi_total_bursts != bursts_seen)
      fail("the engine issued bursts while stopped by an error");
    expect_axi_error = 1'b1;
    write_register(STATUS_ADDRESS, 32'h0000_0004);
    write_register(STATUS_ADDRESS, 32'h0000_0000);
    expect_register(STATUS_ADDRESS, 32'h0000_0008, 32'h0000_000C);
    axi_error_at = -1;
    axi_error_delivered = 1'b0;
    expect_axi_error = 1'b0;
    abandon_failed();
    write_register(STATUS_ADDRESS, 32'h0000_0008);
    wait_idle();

    // an error beat in the middle of a long burst
    axi_error_at = axi_burst_count;
    axi_error_beat = 30;
    axi_error_partner = 1'b0;
    push_expect_okay(transfer(32'h1A00_0000, 32'h800, 2, 64, 1800, 128));
    push_expect_okay(transfer(32'h1B00_0000, 32'h40, 1, 2, 1780, 4));
    start = cycle;
    do
      read_register(STATUS_ADDRESS, status);
    while (!status[3] && cycle - start < 5000);
    if (!status[3])
      fail("STATUS.axi_error not set after an error in a long burst");
    axi_error_at = -1;
    axi_error_delivered = 1'b0;
    abandon_failed();
    write_register(STATUS_ADDRESS, 32'h0000_0008);
    wait_idle();
    swap_halves();
    read_back(1696, 352);
    drain();

    // pushes that land while the engine takes the descriptor before them from the queue. The
    // engine waits at the address channel with one descriptor queued behind, and one burst is let
    // through at a growing delay after each push's address phase, so that the engine reads the
    // queue at every offset from the push.
    axi_latency = 2;
    axi_block = 1'b1;
    push_expect_okay(transfer(32'h1C00_0000, 32'h20, 1, 1, 0, 2));
    push_expect_okay(transfer(32'h1C00_1000, 32'h20, 1, 1, 2, 2));
    for (int delay = 0; delay < rolled_count(24); delay++) begin
      start = cycle;
      while (!axi_arvalid && cycle - start < 1000)
        @(negedge clk);
      fork
        push_expect_okay(transfer(32'h1C00_0000 + 32'(delay + 2) * 32'h1000, 32'h20, 1, 1, 2 * (delay + 2), 2));
        begin
          do
            @(posedge ahb_hclk);
          while (!(ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_haddr == PUSH_ADDRESS));
          repeat (delay) @(posedge clk);
          axi_credit = 1;
        end
      join
    end
    axi_block = 1'b0;
    wait_idle();
    swap_halves();
    read_back(0, 52);
    drain();

    // an error beat that arrives while the engine takes the next descriptor from the queue. The
    // next descriptor runs whole, before the stop or after the clear, and the engine stops in
    // every case.
    axi_error_beat = 0;
    axi_error_partner = 1'b0;
    for (int latency = 0; latency < rolled_count(12); latency++) begin
      axi_block = 1'b1;
      axi_latency = latency;
      axi_error_at = axi_burst_count;
      push_expect_okay(transfer(32'h1D00_0000 + 32'(latency) * 32'h1000, 32'h20, 1, 1, 1400 + 4 * latency, 2));
      push_expect_okay(transfer(32'h1E00_0000 + 32'(latency) * 32'h1000, 32'h20, 1, 1, 1402 + 4 * latency, 2));
      start = cycle;
      while (!axi_arvalid && cycle - start < 1000)
        @(negedge clk);
      axi_block = 1'b0;
      start = cycle;
      do
        read_register(STATUS_ADDRESS, status);
      while (!status[3] && cycle - start < 2000);
      if (!status[3])
        fail($sformatf("STATUS.axi_error not set after an error beat %0d cycles after its burst", latency));
      clear_after_stop(40);
      wait_idle();
    end
    swap_halves();
    read_back(1400, 48);
    drain();

    // a swap marker or a descriptor taken and not started when the error beat arrives, with the
    // error on the first and on the last beat of the burst
    error_before_start(1'b1, 1'b0);
    error_before_start(1'b1, 1'b1);
    error_before_start(1'b0, 1'b0);
    error_before_start(1'b0, 1'b1);

    // a descriptor already started behind the one whose burst met the error
    error_behind_started(1, 1'b0, 1'b0, 1'b0);
    error_behind_started(1, 1'b1, 1'b0, 1'b0);
    error_behind_started(2, 1'b0, 1'b0, 1'b0);
    error_behind_started(2, 1'b1, 1'b0, 1'b0);

    // nothing queued behind a held descriptor that stops inside a split row, and a started
    // descriptor whose own first burst also fails
    error_behind_started(0, 1'b1, 1'b0, 1'b1);
    error_behind_started(2, 1'b1, 1'b1, 1'b0);

    // the error beat at each cycle around the start of a descriptor's second row
    for (int delay = 0; delay < rolled_count(10); delay++)
      error_between_rows(delay);
    swap_halves();
    read_back(1440, 120);
    drain();
  endtask

  // after a swap case: the first words of the tile, which a core write accepted after the flip
  // may have hit in the new half
  task automatic read_tile_start();
    forget_word(active_half, 0);
    swap_halves();
    issue_read(0, 0);
    issue_read(1, 1);
    drain();
  endtask

  // One swap with a core write of the old half held at bank 0 behind writes of the new half. The
  // readers read word 85 of bank 0 throughout, whose halves differ, so that their data shows the
  // flip edge F. flip_delay keeps F less the edge that took the last beat before the marker, as
  // measured in the previous call. The holder writes word 0, the first word of the next tile, at
  // F, and the four cores above it write their own words of bank 0 from the next edge on. A write
  // of the holder at the bank beforehand puts them ahead of it in priority, so its write waits long
  // after every other request of the old half has gone. It must still land before the tile. A
  // holder of -1 only measures F.
  int swap_serial = 0;

  task automatic held_write_swap(int holder, inout int flip_delay);
    request_t request;
    int reader_word = word_in_bank(0, 5);
    int reader;
    int writer;
    logic [127:0] old_value;
    logic [127:0] new_value;
    longint last_beat;
    longint accept_at;
    longint flip = -1;
    longint first_new = -1;
    int serial = swap_serial++;
    old_value = word_value[physical_index(active_half, reader_word, 4 + row_width)];
    new_value = word_value[physical_index(active_half ^ 1, reader_word, 4 + row_width)];
    if (!word_known[physical_index(active_half, reader_word, 4 + row_width)]
        || !word_known[physical_index(active_half ^ 1, reader_word, 4 + row_width)] || old_value == new_value)
      fail("word 85 does not hold known and different data in the two halves");
    if (holder >= 0) begin
      issue_write(holder, word_in_bank(0, 50), seed(120, serial));
      drain();
    end

    axi_latency = 1;
    axi_hold = 1'b1;
    push_expect_okay(transfer(32'h0600_0000 + 32'(serial) * 32'h1000, 32'h40, 1, 1, 1028, 16));
    push_expect_okay(swap_marker());
    push_expect_okay(transfer(32'h0700_0000 + 32'(serial) * 32'h1000, 32'h20, 1, 1, 0, 2));
    captured.delete();
    captured_cycle.delete();
    for (int k = 0; k < rolled_count(3); k++) begin
      reader = holder < 0 ? k : (holder + 5 + k) % CORES;
      for (int i = 0; i < rolled_count(120); i++) begin
        request = make_request(1'b0, reader_word, '0, 1'b1);
        request.either = 1'b1;
        request.either_value = new_value;
        request.capture = 1'b1;
        issue(reader, request);
      end
    end
    wait_cycles(20);
    last_beat = beat_cycle;
    axi_hold = 1'b0;
    while (beat_cycle == last_beat)
      @(negedge clk);
    last_beat = beat_cycle;

    // the driver presents a request at the falling edge after it is issued
    if (holder >= 0) begin
      accept_at = beat_cycle + flip_delay;
      do begin
        @(posedge clk);
        #(period_ns / 4);
      end while (cycle < accept_at - 1);
      request = make_request(1'b1, 0, seed(121, serial), 1'b1);
      request.unmodelled = 1'b1;
      issue(holder, request);
      for (int k = 1; k < rolled_count(5); k++) begin
        writer = (holder + k) % CORES;
        for (int i = 0; i < rolled_count(6); i++) begin
          request = make_request(1'b1, word_in_bank(0, 40 + writer), seed(122 + i, serial), 1'b1);
          request.unmodelled = 1'b1;
          request.gap = i == 0 ? 1 : 0;
          issue(writer, request);
        end
      end
    end
    wait_cores_idle();

    // the readers find F: every read accepted up to F sees the old half and every later one the new
    foreach (captured[i]) begin
      if (captured[i] == old_value) begin
        if (first_new >= 0 && captured_cycle[i] > first_new)
          fail($sformatf("read accepted at cycle %0d saw the old half after one accepted at cycle %0d saw the new",
                         captured_cycle[i], first_new));
        if (captured_cycle[i] > flip)
          flip = captured_cycle[i];
      end
      else if (first_new < 0 || captured_cycle[i] < first_new) begin
        first_new = captured_cycle[i];
      end
    end
    if (flip < 0 || first_new < 0)
      fail("the readers did not see the flip");
    else
      flip_delay = int'(flip - last_beat);
    if (holder >= 0 && last_accept_cycle[holder] > flip)
      $display("note: the held write of core %0d was accepted after the flip", holder);

    // the tile lands over the held write in the old half, and the new half is not defined at the
    // words that were written around the flip
    wait_idle();
    for (int k = 1; k < rolled_count(5) && holder >= 0; k++)
      for (int half = 0; half < 2; half++)
        forget_word(half, word_in_bank(0, 40 + (holder + k) % CORES));
    read_tile_start();
  endtask

  // Every core writes bank 0 at the flip edge F after a quiet spell, so that two edges later
  // every request of the old half sits in a transport register and none in a skid buffer, mapper
  // register or partition input. New-half reads of bank 0 then hold the writes for up to 40
  // cycles, and core 0, which wrote the bank last before, writes word 0 of the next tile last.
  // The engine must wait for that write before the tile, so word 0 holds the tile after the next
  // swap. flip_delay is F less the edge that took the last beat before the marker.
  task automatic transport_swap(int flip_delay);
    request_t request;
    int reader_word = word_in_bank(0, 5);
    logic [127:0] new_value;
    longint last_beat;
    longint accept_at;
    int base;
    int serial = swap_serial++;
    new_value = word_value[physical_index(active_half ^ 1, reader_word, 4 + row_width)];
    issue_write(0, word_in_bank(0, 50), seed(130, serial));
    drain();

    axi_latency = 1;
    axi_hold = 1'b1;
    push_expect_okay(transfer(32'h0900_0000 + 32'(serial) * 32'h1000, 32'h40, 1, 1, 1028, 16));
    push_expect_okay(swap_marker());
    push_expect_okay(transfer(32'h0A00_0000 + 32'(serial) * 32'h1000, 32'h20, 1, 1, 0, 2));
    wait_cycles(20);
    last_beat = beat_cycle;
    axi_hold = 1'b0;
    while (beat_cycle == last_beat)
      @(negedge clk);

    accept_at = beat_cycle + flip_delay;
    do begin
      @(posedge clk);
      #(period_ns / 4);
    end while (cycle < accept_at - 1);
    base = accepted_count[0];
    for (int core = 0; core < rolled_count(CORES); core++) begin
      request = make_request(1'b1, core == 0 ? 0 : word_in_bank(0, 40 + core), seed(131, 8 * serial + core), 1'b1);
      request.unmodelled = 1'b1;
      issue(core, request);
      for (int i = 0; i < rolled_count(60); i++) begin
        request = make_request(1'b0, reader_word, '0, 1'b1);
        request.either = 1'b1;
        request.either_value = new_value;
        issue(core, request);
      end
    end
    while (accepted_count[0] == base)
      @(negedge clk);
    if (cycle != accept_at)
      $display("note: the writes of the transport case were accepted at cycle %0d, not at %0d", cycle, accept_at);
    wait_cores_idle();

    wait_idle();
    for (int core = 1; core < rolled_count(CORES); core++)
      for (int half = 0; half < 2; half++)
        forget_word(half, word_in_bank(0, 40 + core));
    read_tile_start();
  endtask

  // The last write of a fill before a swap (word 1, bank 1) waits at the partition input behind
  // core writes to bank 1, while cores 4 to 7 read word 1 throughout. The flip must wait until
  // that write is performed, so a read of word 1 returns the old active half or the tile, never
  // the word that the idle half held before.
  task automatic held_fill_swap();
    request_t request;
    descriptor_t tile;
    logic [255:0] beat;
    int serial = swap_serial++;
    tile = transfer(32'h0B00_0000 + 32'(serial) * 32'h1000, 32'h20, 1, 1, 0, 2);
    beat = source_beat(tile.source);
    if (!word_known[physical_index(active_half, 1, 4 + row_width)]
        || !word_known[physical_index(active_half ^ 1, 1, 4 + row_width)]
        || word_value[physical_index(active_half ^ 1, 1, 4 + row_width)] == beat[255:128]
        || word_value[physical_index(active_half, 1, 4 + row_width)] == beat[255:128]
        || word_value[physical_index(active_half, 1, 4 + row_width)] == word_value[physical_index(active_half ^ 1, 1, 4 + row_width)])
      fail("word 1 does not hold known data apart from the tile in the two halves");

    axi_latency = 1;
    axi_hold = 1'b1;
    push_expect_okay(tile);
    push_expect_okay(swap_marker());
    for (int core = 0; core < rolled_count(CORES); core++) begin
      for (int i = 0; i < rolled_count(core < 4 ? 24 : 120); i++) begin
        if (core < 4) begin
          request = make_request(1'b1, word_in_bank(1, 40 + 4 * core + i % 4), seed(140 + core, serial), 1'b1);
          request.unmodelled = 1'b1;
        end
        else begin
          request = make_request(1'b0, 1, '0, 1'b1);
          request.either = 1'b1;
          request.either_value = beat[255:128];
        end
        issue(core, request);
      end
    end
    wait_cycles(30);
    axi_hold = 1'b0;
    wait_cores_idle();
    wait_idle();
    for (int core = 0; core < rolled_count(4); core++)
      for (int i = 0; i < rolled_count(4); i++)
        for (int half = 0; half < 2; half++)
          forget_word(half, word_in_bank(1, 40 + 4 * core + i));
    issue_read(2, 0);
    issue_read(3, 1);
    drain();
    swap_halves();
  endtask

  task automatic run_swap();
    descriptor_t tile;
    int unsigned address;
    logic [255:0] beat;
    logic [31:0] status;
    int old_half;
    int last;
    int writers;
    int row;
    int source;
    int rows;
    int beats;
    int base [CORES];
    bit all_taken;
    longint start;
    int flip_delay = 0;
    fill(0, 512, 10);
    drain();
    swap_halves();
    fill(0, 512, 11);
    drain();

    // a held write of the old half across a swap, for four holders in both halves
    held_write_swap(-1, flip_delay);
    for (int round = 0; round < rolled_count(8); round++) begin
      held_write_swap(round / 2, flip_delay);
      swap_halves();
    end

    // old-half requests seen only in the transport registers, and a held last write of a fill
    for (int round = 0; round < rolled_count(2); round++) begin
      transport_swap(flip_delay);
      held_fill_swap();
    end

    // descriptor, swap and descriptor with the engine busy, at short and long latency
    for (int round = 0; round < rolled_count(2); round++) begin
      axi_latency = round == 0 ? 2 : 60;
      rows = round == 0 ? 16 : 4;
      beats = round == 0 ? 8 : 4;
      source = 32'h0010_0000 * (round + 1);
      push_expect_okay(transfer(source, 32'h100, rows, beats, 256 * round, 16));
      push_expect_okay(swap_marker());
      push_expect_okay(transfer(source + 32'h0080_0000, 32'h100, rows, beats, 256 * round, 16));
      wait_idle();
      read_back(0, 512);
      drain();
      swap_halves();
      read_back(0, 512);
      drain();
    end

    // a transfer and a swap pushed back to back while the AXI model answers late: reads of the
    // tile see the old half or the tile, and only the tile once STATUS shows the flip
    axi_latency = 60;
    tile = transfer(32'h0300_0000, 32'h100, 8, 8, 0, 16);
    old_half = active_half;
    push_expect_okay(tile);
    for (int core = 0; core < rolled_count(CORES); core++)
      for (int k = 0; k < rolled_count(200); k++) begin
        request_t request = make_request(1'b0, $urandom_range(127), '0, 1'b1);
        address = tile.source + 32'((request.linear / 16) * 32'h100 + (request.linear % 16) / 2 * 32);
        beat = source_beat(address);
        request.either = 1'b1;
        request.either_value = request.linear % 2 == 0 ? beat[127:0] : beat[255:128];
        request.gap = 1 + $urandom_range(2);
        issue(core, request);
      end
    push_expect_okay(swap_marker());
    start = cycle;
    do
      read_register(STATUS_ADDRESS, status);
    while (status[0] == 1'(old_half) && cycle - start < 3000);
    either_strict_after = cycle;
    if (cores_idle())
      fail("the tile reads ended before the flip was seen");
    drain();
    either_strict_after = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_idle();
    read_back(0, 128);
    drain();

    // reader words of bank 0 that hold the same data in both halves
    for (int k = 64; k < rolled_count(96); k++)
      issue_write(k % CORES, word_in_bank(0, k), seed(20, k));
    drain();
    swap_halves();
    for (int k = 64; k < rolled_count(96); k++)
      issue_write(k % CORES, word_in_bank(0, k), seed(20, k));
    drain();
    swap_halves();

    // writes held at bank 0 across a swap: fillers, a word of the next tile and a write that is
    // still in a skid buffer at the flip, from four writer cores while the other four read. The
    // last core has one write more, so that its word of the first tile row is the last request
    // with the old half, and the engine's wait depends on that core alone. Every core takes that
    // place once with each half as the old one.
    for (int round = 0; round < rolled_count(16); round++) begin
      last = round / 2;
      writers = last < 4 ? 0 : 4;
      axi_latency = 1;
      axi_hold = 1'b1;
      push_expect_okay(transfer(32'h0100_0000 + 32'(round) * 32'h0010_0000, 32'h40, 1, 2, 1028, 16));
      push_expect_okay(swap_marker());
      push_expect_okay(transfer(32'h0200_0000 + 32'(round) * 32'h0010_0000, 32'h20, 5, 1, 0, 34));
      for (int core = 0; core < rolled_count(CORES); core++) begin
        if (core < writers || core >= writers + 4) begin
          issue_read(core, 136);
          issue_read(core, 136);
          for (int k = 0; k < rolled_count(48); k++)
            issue_read(core, word_in_bank(0, 64 + (8 * core + k) % 32));
        end
      end
      wait_cycles(6);
      row = 1;
      for (int j = 0; j < rolled_count(4); j++) begin
        base[j] = accepted_count[writers + j];
        issue_write(writers + j, word_in_bank(0, 24 + 2 * j), seed(30 + 10 * round, j));
        issue_write(writers + j, word_in_bank(0, 25 + 2 * j), seed(31 + 10 * round, j));
        if (writers + j == last) begin
          issue_write(writers + j, word_in_bank(0, 20 + j), seed(33 + 10 * round, j));
          issue_write(writers + j, word_in_bank(0, 18), seed(34 + 10 * round, j));
          issue_write(writers + j, 0, seed(32 + 10 * round, j));
        end
        else begin
          issue_write(writers + j, 34 * row, seed(32 + 10 * round, j));
          issue_write(writers + j, word_in_bank(0, 20 + j), seed(33 + 10 * round, j));
          row++;
        end
      end
      start = cycle;
      do begin
        @(negedge clk);
        all_taken = 1'b1;
        for (int j = 0; j < rolled_count(4); j++)
          if (accepted_count[writers + j] < base[j] + (writers + j == last ? 5 : 4))
            all_taken = 1'b0;
      end while (!all_taken && cycle - start < 1000);
      axi_hold = 1'b0;
      drain();
      wait_idle();

      // the old half holds the tile over the held writes, the new half is untouched
      swap_halves();
      for (int j = 0; j < rolled_count(4); j++) begin
        issue_read(j, 34 * j);
        issue_read(j, 34 * j + 1);
        issue_read(j, word_in_bank(0, 20 + j));
        issue_read(j, word_in_bank(0, 24 + 2 * j));
        issue_read(j, word_in_bank(0, 25 + 2 * j));
      end
      issue_read(4, word_in_bank(0, 18));
      issue_read(5, 136);
      issue_read(6, 137);
      read_back(1028, 4);
      drain();
      swap_halves();
      for (int j = 0; j < rolled_count(4); j++) begin
        issue_read(j + 4, 34 * j);
        issue_read(j + 4, word_in_bank(0, 20 + j));
        issue_read(j + 4, word_in_bank(0, 24 + 2 * j));
      end
      read_back(1028, 4);
      drain();
    end

    // core 0 writes a word of the next tile at every edge around a swap while core 1 competes for
    // the bank. Writes accepted up to the flip land in the old half before the tile, the later
    // ones in the new half, and the bench cannot tell which is which until the end.
    axi_latency = 1;
    axi_hold = 1'b1;
    push_expect_okay(transfer(32'h0400_0000, 32'h40, 1, 2, 1028, 16));
    push_expect_okay(swap_marker());
    push_expect_okay(transfer(32'h0500_0000, 32'h20, 1, 1, 0, 2));
    base[0] = accepted_count[0];
    for (int k = 0; k < rolled_count(100); k++) begin
      request_t request = make_request(1'b1, 0, seed(90, k), 1'b1);
      request.unmodelled = 1'b1;
      issue(0, request);
      request = make_request(1'b1, word_in_bank(0, 30), seed(91, k), 1'b1);
      request.unmodelled = 1'b1;
      issue(1, request);
    end
    start = cycle;
    while (accepted_count[0] < base[0] + 10 && cycle - start < 1000)
      @(negedge clk);
    axi_hold = 1'b0;
    drain();
    wait_idle();
    set_word(active_half, 0, pattern(90, 99));
    set_word(active_half, word_in_bank(0, 30), pattern(91, 99));
    forget_word(active_half ^ 1, word_in_bank(0, 30));
    issue_read(2, 0);
    issue_read(3, word_in_bank(0, 30));
    drain();
    swap_halves();
    issue_read(2, 0);
    issue_read(3, 1);
    drain();
  endtask

  // polls TEMP after a reset: throttle must stay low until a code has arrived
  task automatic check_first_code(bit alarm);
    logic [31:0] value;
    int response;
    int waits;
    forever begin
      ahb_transfer(1'b0, TEMP_ADDRESS, '0, 3'd2, value, response, waits);
      if (response != OKAY)
        continue;
      if (value[8])
        break;
      if (value[7:0] != 8'd0)
        fail($sformatf("TEMP %h holds a code before the first one after reset", value));
      if (throttle_rise_cycle >= 0 && throttle_rise_cycle < last_address_cycle)
        fail("throttle rose before the first temperature code after reset");
      if (last_address_cycle > ready_rise_cycle + FIRST_CODE_DELAY + 4) begin
        fail("no temperature code within 320 cycles of req_ready rising");
        break;
      end
    end
    if (value[7:0] != gstm_sensor_env::temperature || value[9] != alarm)
      fail($sformatf("TEMP %h after the first code, expected code %0d and alarm %0d", value, gstm_sensor_env::temperature, alarm));
    if (alarm)
      wait_throttle(1'b1, int'(ready_rise_cycle + FIRST_CODE_DELAY + THROTTLE_DELAY - cycle), "after the first code");
  endtask

  // a core-domain register answers ERROR until the fabric side sees the core domain again
  task automatic wait_core_seen();
    logic [31:0] value;
    int response;
    int waits;
    forever begin
      ahb_transfer(1'b0, CTRL_ADDRESS, '0, 3'd2, value, response, waits);
      if (response == OKAY)
        break;
      if (ready_seen && last_address_time > ready_rise_time + (CORE_SEEN_HCLK + 1) * 2.5) begin
        fail("core-domain register still answers ERROR after the core domain left reset");
        break;
      end
    end
    if (value != CTRL_RESET)
      fail($sformatf("CTRL %h after rst_n, expected %h", value, CTRL_RESET));
  endtask

  // Each round asserts rst_n for the shortest time allowed while every core queues at one bank,
  // so that the partition inputs hold their longest backlog. The next requests are presented
  // during the reset and taken at the first edge with req_ready high. At four banks a writer then
  // waits behind a stream of reads. Ages start from zero, so the write is forced in its fifth
  // cycle at the partition input and the read behind it returns four cycles late. That read goes
  // to another column in every round, because a column whose copy forced the write at another
  // edge shows it only where it serves the read.
  task automatic reset_rounds();
    int bank;
    int column;
    int target;
    int writer;
    int reader;
    request_t request;
    for (int round = 0; round < rolled_count(32); round++) begin

      // backlog at one bank
      bank = 2 * (round % (BANKS / 2)) + round / (BANKS / 2) % 2;
      for (int core = 0; core < rolled_count(CORES); core++)
        for (int k = 0; k < rolled_count(10); k++) begin
          if ((core + k) % 4 == 3)
            issue_write(core, word_in_bank(bank, 64 + 8 * core + k % 8), seed(500 + round, 10 * core + k));
          else
            issue_read(core, word_in_bank(bank, 8 * core + k % 8));
        end
      wait_cycles(6 + round % 5);

      fork
        core_reset(8);
        begin
          wait (!rst_n);
          for (int core = 0; core < rolled_count(CORES); core++) begin
            stimulus[core].delete();
            presenting[core] = 1'b0;
          end
          wait_cycles(3);

          // aging writers, presented during reset
          for (int pair = 0; pair < rolled_count(4); pair++) begin
            bank = 4 * (round % 4) + pair;
            column = (round / 4 + 2 * pair) % (BANKS / 2);
            target = 2 * column + round % 2;
            writer = (2 * pair + round) % CORES;
            reader = (2 * pair + 1 + round) % CORES;
            for (int k = 0; k < rolled_count(6); k++)
              issue_read(reader, word_in_bank(bank, 8 * pair + k));
            issue_read(reader, word_in_bank(target, 40 + pair));
            issue_write(writer, word_in_bank(bank, 100 + round % 8), seed(540 + round, pair));
            request = make_request(1'b0, word_in_bank(target, 50 + pair), '0, 1'b1);
            if (target / 4 != round % 4)
              request.latency = NOMINAL_LATENCY + AGE_LIMIT;
            issue(writer, request);
          end
        end
      join
      wait_ready();
      for (int core = 0; core < rolled_count(CORES); core++)
        if (last_accept_cycle[core] != ready_rise_cycle)
          fail($sformatf("core %0d request presented during rst_n not accepted when req_ready rose", core));
      wait_cores_idle();
    end
  endtask

  task automatic run_core_reset();
    request_t request;
    int performed;
    int discarded;
    logic [31:0] unused;
    int response;
    int waits;
    int bursts_seen;
    longint start;

    // the first requests were presented throughout reset
    for (int core = 0; core < rolled_count(CORES); core++)
      if (first_accept_cycle[core] != ready_rise_cycle)
        fail($sformatf("core %0d first request accepted at cycle %0d, req_ready rose at %0d", core,
                       first_accept_cycle[core], ready_rise_cycle));
    gstm_sensor_env::temperature = 8'd120;
    drain();
    check_first_code(1'b1);

    // rst_n in mid-traffic with two bursts outstanding
    set_row_width(1);
    fill(0, HALF_WORDS, 61);
    drain();
    axi_latency = 150;
    push_expect_okay(transfer(32'h2000_0000, 32'h100, 8, 8, 1024, 16));
    mixed_traffic(400, 30, 1);
    start = cycle;
    while (bursts.size() < 2 && cycle - start < 3000)
      @(negedge clk);
    wait_cycles(100);
    if (bursts.size() < 2)
      fail("two bursts not outstanding when rst_n is asserted");
    fork
      core_reset(40);
      begin
        wait (!rst_n);
        for (int core = 0; core < rolled_count(CORES); core++) begin
          stimulus[core].delete();
          if (!presenting[core])
            issue_read(core, 1024 + 8 * core);
        end
        wait_cycles(12);
        expect_error(1'b0, CTRL_ADDRESS, '0, 3'd2);
        expect_register(ID_ADDRESS, ID_VALUE);
        expect_register(SOURCE_ADDRESS, 32'h2000_0000);
      end
    join
    wait_ready();
    wait_cycles(2);
    for (int core = 0; core < rolled_count(CORES); core++)
      if (presenting[core] || last_accept_cycle[core] != ready_rise_cycle)
        fail($sformatf("core %0d request held through reset not accepted when req_ready rose", core));
    wait_core_seen();
    expect_register(STATUS_ADDRESS, STATUS_RESET);
    check_first_code(1'b1);
    drain();
    expect_register(DROPS_ADDRESS, 32'(drops));
    fill(0, HALF_WORDS, 62);
    mixed_traffic(100, 30, 1);
    drain();

    // a new descriptor after the reset reads fresh beats
    axi_latency = 3;
    push_expect_okay(transfer(32'h2100_0000, 32'h100, 4, 4, 512, 16));
    wait_idle();
    swap_halves();
    read_back(512, 64);
    drain();
    swap_halves();

    // rst_n during a core-domain write, while core 3 has writes held at bank 5 by four readers
    for (int core = 4; core < rolled_count(CORES); core++)
      for (int k = 0; k < rolled_count(60); k++)
        issue_read(core, word_in_bank(5, (8 * core + k) % 64));
    for (int k = 0; k < rolled_count(12); k++)
      issue_write(3, word_in_bank(5, 100 + k), seed(64, k));
    wait_cycles(20);
    fork
      begin
        ahb_transfer(1'b1, CTRL_ADDRESS, 32'h0055_0102, 3'd2, unused, response, waits);
        if (response != ERROR)
          fail($sformatf("CTRL write cut by rst_n answered %s", response_name(response)));
      end
      begin
        wait (ahb_htrans == 2'b10);
        @(posedge ahb_hclk);
        #1.0;
        rst_n = 1'b0;
        for (int core = 0; core < rolled_count(CORES); core++) begin
          stimulus[core].delete();
          presenting[core] = 1'b0;
        end
        repeat (12) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_ready();
    wait_core_seen();

    // the writes of core 3 that were performed are the earliest ones
    captured.delete();
    for (int k = 0; k < rolled_count(12); k++) begin
      request = make_request(1'b0, word_in_bank(5, 100 + k), '0, 1'b1);
      request.capture = 1'b1;
      issue(3, request);
    end
    drain();
    performed = 0;
    discarded = 0;
    for (int k = 0; k < rolled_count(12); k++) begin
      if (k >= captured.size())
        break;
      if (captured[k] == pattern(64, k)) begin
        performed++;
        if (discarded > 0)
          fail($sformatf("write %0d of core 3 performed after an earlier one was discarded by rst_n", k));
      end
      else if (captured[k] == pattern(62, word_in_bank(5, 100 + k))) begin
        discarded++;
      end
      else begin
        fail($sformatf("word of write %0d of core 3 holds neither its old nor its new data after rst_n", k));
      end
    end
    if (captured.size() != 12 || performed == 0 || discarded == 0)
      fail($sformatf("rst_n found %0d of core 3's writes performed and %0d discarded", performed, discarded));
    check_first_code(1'b1);

    // rst_n during a push
    stage(transfer(32'h2200_0000, 32'h100, 2, 2, 700, 16));
    bursts_seen = axi_total_bursts;
    fork
      begin
        ahb_transfer(1'b1, PUSH_ADDRESS, $urandom, 3'd2, unused, response, waits);
        if (response != ERROR)
          fail($sformatf("push cut by rst_n answered %s", response_name(response)));
      end
      begin
        wait (ahb_htrans == 2'b10);
        @(posedge ahb_hclk);
        #1.0;
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_ready();
    wait_core_seen();
    expect_register(STATUS_ADDRESS, STATUS_RESET);
    wait_cycles(200);
    if (axi_total_bursts != bursts_seen)
      fail("a push cut by rst_n was performed");
    expect_register(SOURCE_ADDRESS, 32'h2200_0000);

    // the alarm follows the temperature again
    check_first_code(1'b1);
    gstm_sensor_env::temperature = 8'd100;
    wait_throttle(1'b0, THROTTLE_DELAY, "after the temperature fell below trip");

    reset_rounds();
  endtask

  task automatic run_fabric_reset();
    logic [31:0] value;
    logic [31:0] unused;
    int response;
    int waits;
    int accepted_before;
    int accepted_after;
    descriptor_t entry;
    fill(0, HALF_WORDS, 80);
    drain();
    axi_latency = 8;
    axi_gap_percent = 10;
    withdraw_percent = 20;
    mixed_traffic(500, 30, 1);
    push_expect_okay(transfer(32'h3000_0000, 32'h200, 16, 8, 0, 16));

    // ahb_hresetn during a core-domain write, with core traffic and prefetch running
    accepted_before = 0;
    for (int core = 0; core < rolled_count(CORES); core++)
      accepted_before += accepted_count[core];
    fork
      ahb_transfer(1'b1, CTRL_ADDRESS, {ctrl_value[31:24], 8'h50, ctrl_value[15:0]}, 3'd2, unused, response, waits);
      begin
        wait (ahb_htrans == 2'b10);
        @(posedge ahb_hclk);
        #1.0;
        fabric_reset(6);
      end
    join
    accepted_after = 0;
    for (int core = 0; core < rolled_count(CORES); core++)
      accepted_after += accepted_count[core];
    if (accepted_after == accepted_before)
      fail("core traffic stopped during ahb_hresetn");

    // a fabric-domain register at the third edge
    repeat (2) @(posedge ahb_hclk);
    ahb_transfer(1'b0, ID_ADDRESS, '0, 3'd2, value, response, waits);
    if (response != OKAY || waits != 0 || value != ID_VALUE)
      fail($sformatf("ID at the third edge after ahb_hresetn: %s, %0d wait states, %h", response_name(response), waits, value));
    read_register(CTRL_ADDRESS, value);
    if ((value & 32'hFF00_FFFF) != (ctrl_value & 32'hFF00_FFFF) || (value[23:16] != ctrl_value[23:16] && value[23:16] != 8'h50))
      fail($sformatf("CTRL %h after a write cut by ahb_hresetn, expected %h or trip 50", value, ctrl_value));
    ctrl_value = value;

    // ahb_hresetn during a push
    entry = transfer(32'h3100_0000, 32'h40, 2, 2, 600, 8);
    stage(entry);
    expect_bursts(entry, descriptor_serial);
    fork
      ahb_transfer(1'b1, PUSH_ADDRESS, $urandom, 3'd2, unused, response, waits);
      begin
        wait (ahb_htrans == 2'b10);
        @(posedge ahb_hclk);
        #1.0;
        fabric_reset(4);
      end
    join
    if (response == ERROR)
      fail("push cut by ahb_hresetn answered ERROR");
    entry.maybe = response != OKAY;
    queued.push_back(entry);
    if (entry.maybe)
      forget_bursts(descriptor_serial, 1'b1);
    descriptor_serial++;

    // a core-domain register at the third edge
    repeat (2) @(posedge ahb_hclk);
    ahb_transfer(1'b1, CTRL_ADDRESS, {ctrl_value[31:24], 8'h66, ctrl_value[15:0]}, 3'd2, unused, response, waits);
    if (response != OKAY)
      fail($sformatf("CTRL write at the third edge after ahb_hresetn answered %s", response_name(response)));
    ctrl_value[23:16] = 8'h66;
    expect_register(CTRL_ADDRESS, ctrl_value);
    expect_register(SOURCE_ADDRESS, 32'h3100_0000);
    expect_register(DEST_ADDRESS, 32'h0008_0258);

    // a transfer at the second edge after ahb_hresetn completes with OKAY and is ignored
    fabric_reset(4);
    @(posedge ahb_hclk);
    ahb_transfer(1'b1, CTRL_ADDRESS, {ctrl_value[31:24], 8'h77, ctrl_value[15:0]}, 3'd2, unused, response, waits);
    if (response != OKAY)
      fail($sformatf("transfer at the second edge after ahb_hresetn answered %s", response_name(response)));
    expect_register(CTRL_ADDRESS, ctrl_value);

    drain();
    wait_idle();
    swap_halves();
    read_back(0, 256);
    read_back(600, 12);
    drain();
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] last_code;
    int response;
    int pushes;
    int bursts_seen;
    longint start;
    logic [11:0] unmapped [4] = '{12'h02C, 12'h030, 12'h100, 12'hFFC};
    expect_register(TEMP_ADDRESS, 32'd0);
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(CTRL_ADDRESS, CTRL_RESET);
    expect_register(STATUS_ADDRESS, STATUS_RESET);
    expect_register(DROPS_ADDRESS, 32'd0);
    expect_register(12'h006, CTRL_RESET);
    expect_register(12'h00B, STATUS_RESET);

    // fields, reserved bits and write-only registers
    write_register(CTRL_ADDRESS, 32'hFFFF_FFFF);
    expect_register(CTRL_ADDRESS, 32'h00FF_0103);
    write_register(CTRL_ADDRESS, CTRL_RESET);
    expect_register(CTRL_ADDRESS, CTRL_RESET);
    write_register(SOURCE_ADDRESS, 32'hDEAD_BEEF);
    expect_register(SOURCE_ADDRESS, 32'hDEAD_BEEF);
    write_register(STRIDE_ADDRESS, 32'hFFFF_FFFF);
    expect_register(STRIDE_ADDRESS, 32'h000F_FFFF);
    write_register(SHAPE_ADDRESS, 32'hFFFF_FFFF);
    expect_register(SHAPE_ADDRESS, 32'h0000_3F7F);
    write_register(DEST_ADDRESS, 32'hFFFF_FFFF);
    expect_register(DEST_ADDRESS, 32'h07FF_07FF);
    write_register(SOURCE_ADDRESS, 32'd0);
    write_register(STRIDE_ADDRESS, 32'd0);
    write_register(SHAPE_ADDRESS, 32'd0);
    write_register(DEST_ADDRESS, 32'd0);
    expect_register(SHAPE_ADDRESS, 32'd0);
    write_register(ID_ADDRESS, 32'd0);
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(PUSH_ADDRESS, 32'd0);
    expect_register(SWAP_ADDRESS, 32'd0);
    expect_register(STATUS_ADDRESS, STATUS_RESET);
    for (int i = 0; i < rolled_count(4); i++) begin
      write_register(unmapped[i], $urandom);
      expect_register(unmapped[i], 32'd0);
    end

    // sizes other than a word
    expect_error(1'b0, ID_ADDRESS, '0, 3'd0);
    expect_error(1'b0, STATUS_ADDRESS, '0, 3'd1);
    expect_error(1'b1, CTRL_ADDRESS, 32'h0000_0001, 3'd1);
    expect_error(1'b1, SOURCE_ADDRESS, 32'h1234_5678, 3'd0);
    expect_error(1'b0, DROPS_ADDRESS, '0, 3'd3);
    expect_error(1'b1, PUSH_ADDRESS, '0, 3'd0);
    expect_error(1'b1, SWAP_ADDRESS, '0, 3'd4);
    expect_register(CTRL_ADDRESS, CTRL_RESET);
    expect_register(SOURCE_ADDRESS, 32'd0);
    expect_register(STATUS_ADDRESS, STATUS_RESET);

    // dropped writes of all eight cores at one edge, then three more
    for (int core = 0; core < rolled_count(CORES); core++)
      issue(core, raw_request(1'b1, 16 + core, core, 0, 0, seed(99, core)));
    for (int k = 0; k < rolled_count(3); k++)
      issue(0, raw_request(1'b1, 3, 120 + k, 0, 3 + k, seed(98, k)));
    drain();
    expect_register(DROPS_ADDRESS, 32'(drops));
    write_register(DROPS_ADDRESS, 32'h1234);
    drops = 0;
    expect_register(DROPS_ADDRESS, 32'd0);

    // back-to-back transfers with the next address phase in each data phase
    pipe_write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    pipe_address = '{CTRL_ADDRESS, CTRL_ADDRESS, SOURCE_ADDRESS, SOURCE_ADDRESS, ID_ADDRESS, STATUS_ADDRESS, CTRL_ADDRESS, DROPS_ADDRESS};
    pipe_data = '{32'h0033_0100, 32'h0033_0100, 32'h0BAD_F00D, 32'h0BAD_F00D, ID_VALUE, STATUS_RESET, CTRL_RESET, 32'd0};
    pipe_count = 8;
    operate(DO_PIPELINE, 1'b0, '0, '0, '1, 3'd2);
    expect_register(CTRL_ADDRESS, CTRL_RESET);

    // bus rules, with exactly one descriptor pushed
    operation_entry = transfer(32'h6200_0000, 32'h20, 1, 2, 300, 4);
    operate(DO_RULES, 1'b1, '0, '0, '1, 3'd2);
    wait_idle();

    // pushes into a full queue are refused
    axi_block = 1'b1;
    pushes = 0;
    for (int k = 0; k < rolled_count(20); k++) begin
      push(transfer(32'h6000_0000 + 32'(k) * 32'h1000, 32'h20, 1, 1, 2 * k, 2), response);
      if (response != OKAY)
        break;
      pushes++;
    end
    if (response != ERROR || pushes < 16 || pushes > 17)
      fail($sformatf("%0d pushes taken before %s", pushes, response_name(response)));
    expect_register(STATUS_ADDRESS, 32'h0000_0002, 32'h0000_1F02);
    push(swap_marker(), response);
    if (response != ERROR)
      fail($sformatf("swap into a full queue answered %s", response_name(response)));
    axi_block = 1'b0;
    wait_idle();

    // with the engine stopped by an error response the queue takes exactly 16 descriptors and
    // refuses the 17th. Once the error is cleared the 16 run in order, each with its own data.
    axi_error_at = axi_burst_count;
    axi_error_beat = 0;
    axi_error_partner = 1'b0;
    push_expect_okay(transfer(32'h6300_0000, 32'h20, 1, 1, 1900, 2));
    start = cycle;
    do
      read_register(STATUS_ADDRESS, value);
    while (!value[3] && cycle - start < 5000);
    if (!value[3])
      fail("STATUS.axi_error not set after an error response");
    axi_error_at = -1;
    bursts_seen = axi_total_bursts;
    for (int k = 0; k < rolled_count(16); k++)
      push_expect_okay(transfer(32'h6400_0000 + 32'(k) * 32'h2000, 32'h40, 2, 1 + k % 2, 128 * k, 16));
    push(transfer(32'h6500_0000, 32'h40, 2, 2, 120, 16), response);
    if (response != ERROR)
      fail($sformatf("17th push into a queue stopped by an error answered %s", response_name(response)));
    push(swap_marker(), response);
    if (response != ERROR)
      fail($sformatf("swap into a full queue answered %s", response_name(response)));
    expect_register(STATUS_ADDRESS, 32'h0000_000A, 32'h0000_1F0E);
    if (axi_total_bursts != bursts_seen)
      fail("the engine issued bursts while stopped by an error");
    axi_error_delivered = 1'b0;
    abandon_failed();
    write_register(STATUS_ADDRESS, 32'h0000_0008);
    wait_idle();
    swap_halves();
    for (int k = 0; k < rolled_count(16); k++)
      for (int word = 0; word < rolled_count(8); word++)
        if (word % 4 < 2 * (1 + k % 2))
          issue_read(k % CORES, 128 * k + 16 * (word / 4) + word % 4);
    drain();
    swap_halves();

    // a misaligned descriptor sets desc_error, cleared by writing a one
    push_expect_okay(transfer(32'h6100_0010, 32'h20, 1, 1, 100, 2));
    wait_idle();
    write_register(STATUS_ADDRESS, 32'h0000_0000);
    expect_register(STATUS_ADDRESS, 32'h0000_1004, 32'h0000_1F0F);
    write_register(STATUS_ADDRESS, 32'h0000_0004);
    expect_desc_error = 1'b0;
    expect_register(STATUS_ADDRESS, STATUS_RESET);

    // temperature codes, trip and enable
    gstm_sensor_env::temperature = 8'd77;
    start = cycle;
    do
      read_register(TEMP_ADDRESS, value);
    while (value[7:0] != 8'd77 && cycle - start < FIRST_CODE_DELAY);
    if (value != 32'h0000_0100 + 32'd77)
      fail($sformatf("TEMP %h, expected code 77 without alarm", value));
    if (throttle)
      fail("throttle high below trip");
    ctrl_value[23:16] = 8'd70;
    write_register(CTRL_ADDRESS, ctrl_value);
    wait_throttle(1'b1, THROTTLE_DELAY, "after trip fell below the temperature");
    expect_register(TEMP_ADDRESS, 32'h0000_0200, 32'h0000_0200);
    gstm_sensor_env::temperature = 8'd60;
    wait_throttle(1'b0, THROTTLE_DELAY, "after the temperature fell below trip");
    gstm_sensor_env::temperature = 8'd90;
    wait_throttle(1'b1, THROTTLE_DELAY, "after the temperature rose above trip");
    ctrl_value[8] = 1'b0;
    write_register(CTRL_ADDRESS, ctrl_value);
    wait_throttle(1'b0, THROTTLE_DELAY, "after the sensor was disabled");
    read_register(TEMP_ADDRESS, last_code);
    if (last_code[9])
      fail("TEMP shows the alarm with the sensor disabled");
    gstm_sensor_env::temperature = 8'd33;
    write_register(TEMP_ADDRESS, 32'hFFFF_FFFF);
    wait_cycles(300);
    expect_register(TEMP_ADDRESS, last_code);
    ctrl_value[8] = 1'b1;
    write_register(CTRL_ADDRESS, ctrl_value);
    start = cycle;
    do
      read_register(TEMP_ADDRESS, value);
    while (value[7:0] != 8'd33 && cycle - start < 2 * FIRST_CODE_DELAY);
    if (value[7:0] != 8'd33)
      fail("no temperature code after the sensor was enabled again");
    write_register(CTRL_ADDRESS, CTRL_RESET);
    ctrl_value = CTRL_RESET;
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_up(test_name == "core_reset");
    case (test_name)
      "workload": run_workload();
      "clamp": run_clamp();
      "merge_aging": run_merge_aging();
      "partitions": begin
        run_partitions();
        run_contention();
      end
      "prefetch": run_prefetch();
      "swap": run_swap();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "ahb": run_ahb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    for (int core = 0; core < rolled_count(CORES); core++)
      if (expected[core].size() > 0)
        fail($sformatf("core %0d still waits for %0d responses", core, expected[core].size()));
    finish_run();
  end

  function automatic void finish_run();
    $display("read words checked %0d, with two allowed values %0d, not known %0d", checked_words, either_words, unknown_words);
    $display("cycle model: %0d reads and %0d grants, longest wait %0d cycles for a read and %0d for a write", cycle_reads,
             cycle_grants, longest_read_wait, longest_write_wait);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  initial begin
    #(200us);
    fail("watchdog: the run did not finish");
    $finish;
  end

endmodule
