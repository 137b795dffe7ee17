module gstm_ahb_regs
  import gstm_pkg::*;
(
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AHB_ADDR_BITS-1:0]   haddr,
  input  logic [1:0]                 htrans,
  input  logic [2:0]                 hburst,
  input  logic [3:0]                 hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [AHB_DATA_BITS-1:0]   hwdata,
  input  logic                       hready,
  output logic                       hreadyout,
  output logic                       hresp,
  output logic [AHB_DATA_BITS-1:0]   hrdata,

  input  logic                       clk,
  input  logic                       rst_n,
  output logic [1:0]                 row_width,
  output logic                       sensor_enable,
  output logic [TEMP_BITS-1:0]       trip,
  output logic                       push_valid,
  output logic [DESCRIPTOR_BITS-1:0] push_descriptor,
  input  logic [QUEUE_FREE_BITS-1:0] queue_free,
  input  logic                       active_half,
  input  logic                       busy,
  input  logic                       desc_error,
  input  logic                       axi_error,
  output logic                       clear_desc_error,
  output logic                       clear_axi_error,
  input  logic [DROPS_BITS-1:0]      drops,
  output logic                       clear_drops,
  input  logic [TEMP_BITS-1:0]       temp,
  input  logic                       temp_seen,
  input  logic                       alarm
);

  // register index, haddr[5:2] of a mapped register
  localparam logic [3:0] INDEX_ID = REG_ID[5:2];
  localparam logic [3:0] INDEX_CTRL = REG_CTRL[5:2];
  localparam logic [3:0] INDEX_STATUS = REG_STATUS[5:2];
  localparam logic [3:0] INDEX_DROPS = REG_DROPS[5:2];
  localparam logic [3:0] INDEX_DESC_SRC = REG_DESC_SRC[5:2];
  localparam logic [3:0] INDEX_DESC_STRIDE = REG_DESC_STRIDE[5:2];
  localparam logic [3:0] INDEX_DESC_SHAPE = REG_DESC_SHAPE[5:2];
  localparam logic [3:0] INDEX_DESC_DEST = REG_DESC_DEST[5:2];
  localparam logic [3:0] INDEX_DESC_PUSH = REG_DESC_PUSH[5:2];
  localparam logic [3:0] INDEX_SWAP = REG_SWAP[5:2];
  localparam logic [3:0] INDEX_TEMP = REG_TEMP[5:2];
  localparam logic [3:0] INDEX_UNMAPPED = 4'hF;

  // fields of a core-domain write that cross with the request
  typedef struct packed {
    logic [TEMP_BITS-1:0] trip;
    logic                 sensor_enable;
    logic                 clear_axi_error;
    logic                 clear_desc_error;
    logic [1:0]           row_width;
  } write_fields_t;

  // address phase decode
  logic       accept;
  logic [3:0] address_index;
  logic       address_core;

  assign accept = hsel & hready & htrans[1];

  always_comb begin
    if ((haddr[AHB_ADDR_BITS-1:6] == '0) && (haddr[5:2] <= INDEX_TEMP))
      address_index = haddr[5:2];
    else
      address_index = INDEX_UNMAPPED;
  end

  always_comb begin
    case (address_index)
      INDEX_CTRL, INDEX_STATUS, INDEX_DROPS, INDEX_DESC_PUSH, INDEX_SWAP, INDEX_TEMP:
        address_core = 1'b1;
      default:
        address_core = 1'b0;
    endcase
  end

  // fabric-side state
  typedef enum logic [2:0] {
    IDLE,
    CORE_START,
    CORE_WAIT,
    CORE_RESULT,
    CORE_DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t        state;
  logic          ready_out;
  logic          error_out;
  logic          local_write;
  logic [3:0]    phase_index;
  logic          request;
  write_fields_t request_fields;
  logic [AHB_DATA_BITS-1:0] response_rdata_fabric;
  logic          response_error_fabric;
  logic [AHB_DATA_BITS-1:0] response_rdata_core;
  logic          response_error_core;
  logic          acknowledge_fabric;
  logic          alive_fabric;
  logic          data_phase_open;

  // hresetn is asserted asynchronously, so the bus sees no wait state and
  // no ERROR from the first moment of the reset
  assign hreadyout = ready_out | ~hresetn;
  assign hresp = error_out & hresetn;
  assign data_phase_open = (state == IDLE) || (state == CORE_DONE) || (state == ERROR_SECOND);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ready_out <= 1'b1;
      error_out <= 1'b0;
      local_write <= 1'b0;
      request <= 1'b0;
    end
    else begin
      local_write <= 1'b0;
      case (state)
        IDLE, CORE_DONE, ERROR_SECOND: begin
          if (accept && (hsize != 3'd2)) begin
            state <= ERROR_FIRST;
            ready_out <= 1'b0;
            error_out <= 1'b1;
          end
          else if (accept && address_core) begin
            state <= CORE_START;
            ready_out <= 1'b0;
            error_out <= 1'b0;
          end
          else begin
            state <= IDLE;
            ready_out <= 1'b1;
            error_out <= 1'b0;
            local_write <= accept & hwrite;
          end
        end

        // no request starts until the last acknowledge has fallen
        CORE_START: begin
          if (!alive_fabric) begin
            state <= ERROR_FIRST;
            error_out <= 1'b1;
          end
          else if (!acknowledge_fabric) begin
            state <= CORE_WAIT;
            request <= 1'b1;
          end
        end

        // a core reset withdraws the request and answers ERROR
        CORE_WAIT: begin
          if (!alive_fabric) begin
            state <= ERROR_FIRST;
            error_out <= 1'b1;
            request <= 1'b0;
          end
          else if (acknowledge_fabric) begin
            state <= CORE_RESULT;
            request <= 1'b0;
          end
        end

        CORE_RESULT: begin
          if (response_error_fabric) begin
            state <= ERROR_FIRST;
            error_out <= 1'b1;
          end
          else begin
            state <= CORE_DONE;
            ready_out <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ready_out <= 1'b1;
        end

        default: begin
          state <= IDLE;
          ready_out <= 1'b1;
          error_out <= 1'b0;
        end
      endcase
    end
  end

  // fabric data registers, without reset
  logic                       phase_write;
  logic [31:0]                desc_src;
  logic [SRC_STRIDE_BITS-1:0] desc_stride;
  logic [ROWS_BITS-1:0]       desc_rows;
  logic [BEATS_BITS-1:0]      desc_beats;
  logic [INDEX_BITS-1:0]      desc_dst_word;
  logic [INDEX_BITS-1:0]      desc_dst_stride;

  always_ff @(posedge hclk) begin
    if (data_phase_open && accept) begin
      phase_index <= address_index;
      phase_write <= hwrite;
    end

    if ((state == CORE_START) && !acknowledge_fabric) begin
      request_fields.trip <= hwdata[23:16];
      request_fields.sensor_enable <= hwdata[8];
      request_fields.clear_axi_error <= hwdata[3];
      request_fields.clear_desc_error <= hwdata[2];
      request_fields.row_width <= hwdata[1:0];
    end

    if ((state == CORE_WAIT) && acknowledge_fabric) begin
      response_rdata_fabric <= response_rdata_core;
      response_error_fabric <= response_error_core;
    end

    if (local_write) begin
      case (phase_index)
        INDEX_DESC_SRC: desc_src <= hwdata;
        INDEX_DESC_STRIDE: desc_stride <= hwdata[SRC_STRIDE_BITS-1:0];
        INDEX_DESC_SHAPE: begin
          desc_rows <= hwdata[ROWS_BITS-1:0];
          desc_beats <= hwdata[8 +: BEATS_BITS];
        end
        INDEX_DESC_DEST: begin
          desc_dst_word <= hwdata[INDEX_BITS-1:0];
          desc_dst_stride <= hwdata[16 +: INDEX_BITS];
        end
        default: ;
      endcase
    end
  end

  // read data of the data phase
  always_comb begin
    hrdata = '0;
    case (phase_index)
      INDEX_ID: hrdata = ID_VALUE;
      INDEX_DESC_SRC: hrdata = desc_src;
      INDEX_DESC_STRIDE: hrdata[SRC_STRIDE_BITS-1:0] = desc_stride;
      INDEX_DESC_SHAPE: begin
        hrdata[ROWS_BITS-1:0] = desc_rows;
        hrdata[8 +: BEATS_BITS] = desc_beats;
      end
      INDEX_DESC_DEST: begin
        hrdata[INDEX_BITS-1:0] = desc_dst_word;
        hrdata[16 +: INDEX_BITS] = desc_dst_stride;
      end
      INDEX_UNMAPPED: hrdata = '0;
      default: hrdata = response_rdata_fabric;
    endcase
  end

  // handshake synchronizers
  logic request_core;
  logic acknowledge_core;
  logic alive_core;
  logic alive_echo_core;

  gstm_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_core)
  );

  gstm_sync u_acknowledge_sync (
    .clk(hclk),
    .data_in(acknowledge_core),
    .data_out(acknowledge_fabric)
  );

  gstm_sync u_alive_sync (
    .clk(hclk),
    .data_in(alive_core),
    .data_out(alive_fabric)
  );

  gstm_sync u_alive_echo_sync (
    .clk(clk),
    .data_in(alive_fabric),
    .data_out(alive_echo_core)
  );

  // after its own reset the core side stays not alive until the fabric side
  // has seen that and the request is low, so a request raised against a
  // stale alive flag is withdrawn before it can be performed
  logic capture;
  logic act;

  assign capture = alive_core & request_core & ~acknowledge_core & ~act;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_core <= 1'b0;
      act <= 1'b0;
      acknowledge_core <= 1'b0;
    end
    else begin
      if (!request_core && !alive_echo_core)
        alive_core <= 1'b1;
      act <= capture;
      if (act)
        acknowledge_core <= 1'b1;
      else if (!request_core)
        acknowledge_core <= 1'b0;
    end
  end

  // request held in the core domain, a swap marker without fields
  logic [3:0]    captured_index;
  logic          captured_write;
  write_fields_t captured_fields;
  logic          captured_swap;
  logic          phase_swap;

  assign phase_swap = phase_index == INDEX_SWAP;
  assign captured_swap = push_descriptor[DESC_KIND_BIT];

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_index <= phase_index;
      captured_write <= phase_write;
      captured_fields <= request_fields;
      push_descriptor[DESC_KIND_BIT] <= phase_swap;
      if (phase_swap)
        push_descriptor[DESC_KIND_BIT-1:0] <= '0;
      else
        push_descriptor[DESC_KIND_BIT-1:0] <= {desc_src, desc_stride, desc_rows, desc_beats,
                                               desc_dst_word, desc_dst_stride};
    end
  end

  // perform
  logic push_request;
  logic queue_full;
  logic [AHB_DATA_BITS-1:0] read_value;

  assign push_request = act & captured_write & ((captured_index == INDEX_DESC_PUSH) | captured_swap);
  assign queue_full = queue_free == '0;

  always_comb begin
    read_value = '0;
    case (captured_index)
      INDEX_CTRL: begin
        read_value[1:0] = row_width;
        read_value[8] = sensor_enable;
        read_value[23:16] = trip;
      end
      INDEX_STATUS: begin
        read_value[0] = active_half;
        read_value[1] = busy;
        read_value[2] = desc_error;
        read_value[3] = axi_error;
        read_value[8 +: QUEUE_FREE_BITS] = queue_free;
      end
      INDEX_DROPS: read_value[DROPS_BITS-1:0] = drops;
      INDEX_TEMP: begin
        read_value[TEMP_BITS-1:0] = temp;
        read_value[8] = temp_seen;
        read_value[9] = alarm;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (act) begin
      response_rdata_core <= captured_write ? '0 : read_value;
      response_error_core <= push_request & queue_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_width <= ROW_WIDTH_RESET;
      sensor_enable <= SENSOR_ENABLE_RESET;
      trip <= TRIP_RESET;
      push_valid <= 1'b0;
      clear_desc_error <= 1'b0;
      clear_axi_error <= 1'b0;
      clear_drops <= 1'b0;
    end
    else begin
      if (act && captured_write && (captured_index == INDEX_CTRL)) begin
        row_width <= captured_fields.row_width;
        sensor_enable <= captured_fields.sensor_enable;
        trip <= captured_fields.trip;
      end
      push_valid <= push_request & ~queue_full;
      clear_desc_error <= act & captured_write & (captured_index == INDEX_STATUS) & captured_fields.clear_desc_error;
      clear_axi_error <= act & captured_write & (captured_index == INDEX_STATUS) & captured_fields.clear_axi_error;
      clear_drops <= act & captured_write & (captured_index == INDEX_DROPS);
    end
  end

endmodule
