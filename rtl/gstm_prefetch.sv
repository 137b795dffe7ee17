module gstm_prefetch
  import gstm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  output logic                        arid,
  output logic [AXI_ADDR_BITS-1:0]    araddr,
  output logic [7:0]                  arlen,
  output logic [2:0]                  arsize,
  output logic [1:0]                  arburst,
  output logic [3:0]                  arcache,
  output logic [2:0]                  arprot,
  output logic                        arvalid,
  input  logic                        arready,
  input  logic                        rid,
  input  logic [AXI_DATA_BITS-1:0]    rdata,
  // exokay counts as okay, so only rresp[1] is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                  rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        rlast,
  input  logic                        rvalid,
  output logic                        rready,

  input  logic                        push_valid,
  input  logic [DESCRIPTOR_BITS-1:0]  push_descriptor,
  output logic [QUEUE_FREE_BITS-1:0]  queue_free,

  input  logic [1:0]                  row_width,
  output logic                        active_half,
  input  logic [1:0]                  half_pending,

  output logic                        busy,
  output logic                        desc_error,
  output logic                        axi_error,
  input  logic                        clear_desc_error,
  input  logic                        clear_axi_error,

  output logic                        wr_valid,
  output logic [BANK_BITS-1:0]        wr_bank,
  output logic [ADDR_BITS-1:0]        wr_addr,
  output logic [WORD_BITS-1:0]        wr_wdata,
  input  logic                        wr_hold,
  input  logic                        wr_in_transport
);

  localparam int BEAT_ADDR_BITS = AXI_ADDR_BITS - 5;
  localparam int PAGE_BEAT_BITS = 7;
  localparam int STRIDE_BEAT_BITS = SRC_STRIDE_BITS - 5;
  localparam int DST_BEAT_BITS = INDEX_BITS - 1;

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    DECIDE,
    ROW_PREP,
    ISSUE,
    WAIT_AR,
    ADVANCE,
    SWAP_DRAIN,
    SWAP_SETTLE,
    SWAP_WAIT,
    ERROR_WAIT,
    HELD
  } state_t;

  state_t state;

  // descriptor queue
  logic                        queue_empty;
  logic                        fetch;
  logic                        pop;
  logic                        entry_valid;
  logic                        entry_second;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUEUE_ENTRY_BITS-1:0] entry_data;
  /* verilator lint_on UNUSEDSIGNAL */

  gstm_prefetch_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_descriptor(push_descriptor),
    .queue_free(queue_free),
    .queue_empty(queue_empty),
    .fetch(fetch),
    .pop(pop),
    .entry_valid(entry_valid),
    .entry_second(entry_second),
    .entry_data(entry_data)
  );

  // read channel register
  logic                     ready;
  logic                     beat_valid;
  logic                     beat_id;
  logic                     beat_last;
  logic                     beat_error;
  logic [AXI_DATA_BITS-1:0] beat_data;
  logic                     beat_clk;

  gstm_clock_gate u_beat_gate (
    .clk(clk),
    .enable(rvalid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_id <= rid;
    beat_last <= rlast;
    beat_error <= rresp[1];
    beat_data <= rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
    end
    else begin
      ready <= 1'b1;
      beat_valid <= rvalid && ready;
    end
  end

  // address channel, driven from the piece registers
  logic                        address_valid;
  logic                        next_buffer;
  logic [BEAT_ADDR_BITS-1:0]   piece_beat;
  logic [BEATS_BITS-1:0]       piece_last;
  logic [DST_BEAT_BITS-1:0]    piece_dst;
  logic                        raise;

  // rst_n also gates the two valid outputs, so they are low from the cycle in which reset is seen
  assign arvalid = address_valid && rst_n;
  assign rready = ready && rst_n;
  assign arid = next_buffer;
  assign araddr = {piece_beat, 5'd0};
  assign arlen = {2'b00, piece_last};
  assign arsize = AXI_SIZE;
  assign arburst = AXI_BURST_INCR;
  assign arcache = AXI_CACHE;
  assign arprot = AXI_PROT;

  // ping-pong buffers
  logic [1:0]               buffer_busy;
  logic [1:0]               buffer_full;
  logic [1:0]               buffer_bad;
  logic [1:0]               buffer_current;
  logic                     take;
  logic [1:0]               fill_write;
  logic [1:0]               release_buffer;
  logic [BEATS_BITS-1:0]    fill_beat [2];
  logic [DST_BEAT_BITS-1:0] buffer_dst [2];
  logic [BEATS_BITS-1:0]    buffer_last [2];
  logic [AXI_DATA_BITS-1:0] buffer_data [2];
  logic                     drain_buffer;
  logic                     drain_running;
  logic                     drain_active;
  logic                     drain_start;
  logic                     drain_read;
  logic [BEATS_BITS-1:0]    drain_beat;
  logic                     error_pending;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic                  ram_read;
    logic [BEATS_BITS-1:0] ram_address;

    assign fill_write[b] = beat_valid && (beat_id == 1'(b)) && buffer_busy[b] && !buffer_full[b];
    assign ram_read = drain_read && (drain_buffer == 1'(b));
    assign ram_address = fill_write[b] ? fill_beat[b] : drain_beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_busy[b] <= 1'b0;
        buffer_full[b] <= 1'b0;
        buffer_bad[b] <= 1'b0;
        buffer_current[b] <= 1'b0;
        fill_beat[b] <= '0;
      end
      else begin
        if (raise && (next_buffer == 1'(b)))
          buffer_busy[b] <= 1'b1;

        // burst of the descriptor in work
        if (take)
          buffer_current[b] <= 1'b0;
        else if (raise && (next_buffer == 1'(b)))
          buffer_current[b] <= 1'b1;

        if (fill_write[b]) begin
          if (beat_last) begin
            fill_beat[b] <= '0;
            buffer_full[b] <= 1'b1;
          end
          else
            fill_beat[b] <= fill_beat[b] + 1'b1;
          if (beat_error)
            buffer_bad[b] <= 1'b1;
        end
        if (release_buffer[b]) begin
          buffer_busy[b] <= 1'b0;
          buffer_full[b] <= 1'b0;
          buffer_bad[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (raise && (next_buffer == 1'(b))) begin
        buffer_dst[b] <= piece_dst;
        buffer_last[b] <= piece_last;
      end
    end

    gstm_sram_64x256 u_ram (
      .clk(clk),
      .chip_enable(fill_write[b] || ram_read),
      .write_enable(fill_write[b]),
      .address(ram_address),
      .write_data(beat_data),
      .read_data(buffer_data[b])
    );
  end

  // drain in issue order; a burst with an error beat is released unwritten
  assign drain_start = !drain_running && buffer_full[drain_buffer] && !buffer_bad[drain_buffer];

  always_comb begin
    release_buffer = '0;
    if (drain_running && !drain_active)
      release_buffer[drain_buffer] = 1'b1;
    if (!drain_running && buffer_full[drain_buffer] && buffer_bad[drain_buffer])
      release_buffer[drain_buffer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_buffer <= 1'b0;
      drain_running <= 1'b0;
      error_pending <= 1'b0;
    end
    else begin
      if (drain_start)
        drain_running <= 1'b1;
      else if (!drain_active)
        drain_running <= 1'b0;
      if (|release_buffer)
        drain_buffer <= !drain_buffer;
      if (|(fill_write & {beat_error, beat_error}))
        error_pending <= 1'b1;
      else if ((state == ERROR_WAIT) && !(|buffer_busy))
        error_pending <= 1'b0;
    end
  end

  gstm_prefetch_drain u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(drain_start),
    .first_beat(buffer_dst[drain_buffer]),
    .last_beat(buffer_last[drain_buffer]),
    .half(!active_half),
    .row_width(row_width),
    .active(drain_active),
    .read_enable(drain_read),
    .read_beat(drain_beat),
    .read_data(buffer_data[drain_buffer]),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_wdata(wr_wdata),
    .wr_hold(wr_hold)
  );

  // own writes all granted: register, transport register and partition copy all empty or
  // moving on in the previous cycle, so the transport register and the copy are empty now
  logic own_idle;
  logic [1:0] pending_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_idle <= 1'b1;
      pending_seen <= '0;
    end
    else begin
      own_idle <= !wr_valid && !wr_in_transport && !wr_hold;
      pending_seen <= half_pending;
    end
  end

  // descriptor in work
  logic                         kind;
  logic                         misaligned;
  logic [BEAT_ADDR_BITS-1:0]    row_beat;
  logic [STRIDE_BEAT_BITS-1:0]  stride_beats;
  logic [ROWS_BITS-1:0]         rows_left;
  logic [BEATS_BITS-1:0]        row_last;
  logic [DST_BEAT_BITS-1:0]     row_dst;
  logic [DST_BEAT_BITS-1:0]     dst_stride;
  logic                         split_pending;
  logic [BEATS_BITS-1:0]        split_last;

  // a row crosses 4 KB when its last beat lies past the end of its page
  logic [PAGE_BEAT_BITS:0] row_end;
  logic                    row_crosses;

  assign row_end = {1'b0, row_beat[PAGE_BEAT_BITS-1:0]} + (PAGE_BEAT_BITS+1)'(row_last);
  assign row_crosses = row_end[PAGE_BEAT_BITS];

  // queue entries: bits 87:44 of the descriptor in the first, 43:0 in the second
  logic second_entry;
  logic first_entry;

  assign first_entry = (state == FETCH) && entry_valid && !entry_second;
  assign second_entry = (state == FETCH) && entry_valid && entry_second;

  always_ff @(posedge clk) begin
    if (first_entry) begin
      kind <= entry_data[43];
      row_beat <= entry_data[42:16];
      stride_beats[14:4] <= entry_data[10:0];
    end
    if (second_entry) begin
      stride_beats[3:0] <= entry_data[43:40];
      rows_left <= entry_data[34:28];
      row_last <= entry_data[27:22];
      row_dst <= entry_data[21:12];
      dst_stride <= entry_data[10:1];
    end
    if (first_entry)
      misaligned <= |entry_data[15:11];
    else if (second_entry)
      misaligned <= misaligned || (|entry_data[39:35]) || entry_data[11] || entry_data[0];

    if (state == ROW_PREP) begin
      piece_beat <= row_beat;
      piece_dst <= row_dst;
      split_pending <= row_crosses;
      split_last <= row_end[BEATS_BITS-1:0];
      if (row_crosses)
        piece_last <= ~row_beat[BEATS_BITS-1:0];
      else
        piece_last <= row_last;
    end

    if (state == ADVANCE) begin
      if (split_pending) begin
        piece_beat <= {piece_beat[BEAT_ADDR_BITS-1:PAGE_BEAT_BITS] + 1'b1, PAGE_BEAT_BITS'(0)};
        piece_dst <= piece_dst + DST_BEAT_BITS'(piece_last) + 1'b1;
        piece_last <= split_last;
        split_pending <= 1'b0;
      end
      else begin
        row_beat <= row_beat + BEAT_ADDR_BITS'(stride_beats);
        row_dst <= row_dst + dst_stride;
        rows_left <= rows_left - 1'b1;
      end
    end
  end

  // engine control
  logic reject;
  logic flip;
  logic started;
  logic own_error;
  logic resume_valid;
  logic resume_issue;

  assign take = (state == IDLE) && !queue_empty && !axi_error && !error_pending;
  assign fetch = take;
  assign reject = (state == DECIDE) && !error_pending && !kind && misaligned;
  // an entry leaves the queue only when it starts (first burst, flip or rejection), so one that
  // an error stops before then is fetched again once axi_error is cleared
  assign pop = reject || (raise && !started) || flip;
  // a beat with an error response blocks a new burst in the cycle before error_pending is set
  assign raise = (state == ISSUE) && !error_pending && !(beat_valid && beat_error) && !buffer_busy[next_buffer];
  assign flip = (state == SWAP_DRAIN) && !error_pending && !(|buffer_busy) && !wr_valid && own_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      address_valid <= 1'b0;
      next_buffer <= 1'b0;
      active_half <= 1'b0;
      desc_error <= 1'b0;
      axi_error <= 1'b0;
      busy <= 1'b0;
      started <= 1'b0;
      own_error <= 1'b0;
      resume_valid <= 1'b0;
      resume_issue <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (error_pending) begin
            state <= ERROR_WAIT;
            resume_valid <= 1'b0;
          end
          else if (take)
            state <= FETCH;
        end
        FETCH: begin
          if (second_entry)
            state <= DECIDE;
        end
        DECIDE: begin
          if (error_pending) begin
            state <= ERROR_WAIT;
            resume_valid <= 1'b0;
          end
          else if (kind)
            state <= SWAP_DRAIN;
          else if (misaligned)
            state <= IDLE;
          else
            state <= ROW_PREP;
        end
        // a descriptor stopped here after its first burst is resumed at the same state after the
        // clear, unless one of its own bursts met the error
        ROW_PREP: begin
          if (error_pending) begin
            state <= ERROR_WAIT;
            resume_valid <= started;
            resume_issue <= 1'b0;
          end
          else
            state <= ISSUE;
        end
        ISSUE: begin
          if (error_pending) begin
            state <= ERROR_WAIT;
            resume_valid <= started;
            resume_issue <= 1'b1;
          end
          else if (raise)
            state <= WAIT_AR;
        end
        // the burst was taken at the edge that cleared address_valid, so the engine moves on a
        // cycle after it: arready comes from the far west end with 500 ps of the period gone,
        // and feeds only address_valid and next_buffer, not the state decode
        WAIT_AR: begin
          if (!address_valid)
            state <= ADVANCE;
        end
        // an error is acted on in the next state, where the piece and row registers have moved on
        ADVANCE: begin
          if (split_pending)
            state <= ISSUE;
          else if (rows_left != '0)
            state <= ROW_PREP;
          else
            state <= IDLE;
        end
        SWAP_DRAIN: begin
          if (error_pending) begin
            state <= ERROR_WAIT;
            resume_valid <= 1'b0;
          end
          else if (flip)
            state <= SWAP_SETTLE;
        end
        // half_pending is registered, so the first sample after the flip is one cycle old
        SWAP_SETTLE: begin
          state <= SWAP_WAIT;
        end
        SWAP_WAIT: begin
          if (!pending_seen[!active_half])
            state <= IDLE;
        end
        HELD: begin
          if (!axi_error) begin
            if (resume_issue)
              state <= ISSUE;
            else
              state <= ROW_PREP;
          end
        end
        // error wait, also taken by the unused codes
        default: begin
          if (!(|buffer_busy)) begin
            if (resume_valid && !own_error)
              state <= HELD;
            else
              state <= IDLE;
          end
        end
      endcase

      if (raise)
        address_valid <= 1'b1;
      else if (arready)
        address_valid <= 1'b0;
      if (address_valid && arready)
        next_buffer <= !next_buffer;

      if (flip)
        active_half <= !active_half;

      if (take)
        started <= 1'b0;
      else if (raise)
        started <= 1'b1;

      if (take)
        own_error <= 1'b0;
      else if (beat_error && |(fill_write & buffer_current))
        own_error <= 1'b1;

      if (reject)
        desc_error <= 1'b1;
      else if (clear_desc_error)
        desc_error <= 1'b0;

      if ((state == ERROR_WAIT) && !(|buffer_busy))
        axi_error <= 1'b1;
      else if (clear_axi_error)
        axi_error <= 1'b0;

      busy <= !queue_empty || (state != IDLE) || (|buffer_busy) || wr_valid || wr_in_transport || wr_hold
              || error_pending;
    end
  end

endmodule
