module gstm_prefetch_queue
  import gstm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        push_valid,
  input  logic [DESCRIPTOR_BITS-1:0]  push_descriptor,
  output logic [QUEUE_FREE_BITS-1:0]  queue_free,
  output logic                        queue_empty,

  input  logic                        fetch,
  input  logic                        pop,
  output logic                        entry_valid,
  output logic                        entry_second,
  output logic [QUEUE_ENTRY_BITS-1:0] entry_data
);

  localparam int SLOT_BITS = $clog2(QUEUE_DESCRIPTORS);
  localparam int HALF_BITS = DESCRIPTOR_BITS / 2;
  localparam int PAD_BITS = QUEUE_ENTRY_BITS - HALF_BITS;

  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic                 push_accept;

  assign push_accept = push_valid && (queue_free != '0);
  assign queue_empty = (queue_free == QUEUE_FREE_BITS'(QUEUE_DESCRIPTORS));

  // second entry of a push, written one cycle after the first
  logic                 second_pending;
  logic [HALF_BITS-1:0] second_half;
  logic                 second_clk;

  gstm_clock_gate u_second_gate (
    .clk(clk),
    .enable(push_accept),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_half <= push_descriptor[HALF_BITS-1:0];
  end

  // fetch sequencer, two reads per descriptor
  logic reading;
  logic read_second;
  logic write_enable;
  logic read_enable;

  assign write_enable = push_accept || second_pending;
  assign read_enable = reading && !write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      queue_free <= QUEUE_FREE_BITS'(QUEUE_DESCRIPTORS);
      second_pending <= 1'b0;
      reading <= 1'b0;
      read_second <= 1'b0;
      entry_valid <= 1'b0;
      entry_second <= 1'b0;
    end
    else begin
      second_pending <= push_accept;
      if (second_pending)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      if (push_accept && !pop)
        queue_free <= queue_free - 1'b1;
      else if (pop && !push_accept)
        queue_free <= queue_free + 1'b1;

      if (fetch) begin
        reading <= 1'b1;
        read_second <= 1'b0;
      end
      else if (read_enable) begin
        reading <= !read_second;
        read_second <= 1'b1;
      end
      entry_valid <= read_enable;
      entry_second <= read_second;
    end
  end

  // one port, pushes first
  logic [SLOT_BITS:0]          ram_address;
  logic [QUEUE_ENTRY_BITS-1:0] ram_write_data;

  // pushes come from a clock-domain handshake, so they are many cycles apart and a push never
  // meets the second write of the previous one
  always_comb begin
    if (write_enable)
      ram_address = {tail, second_pending};
    else
      ram_address = {head, read_second};
    if (second_pending)
      ram_write_data = {{PAD_BITS{1'b0}}, second_half};
    else
      ram_write_data = {{PAD_BITS{1'b0}}, push_descriptor[DESCRIPTOR_BITS-1:HALF_BITS]};
  end

  gstm_sram_32x46 u_ram (
    .clk(clk),
    .chip_enable(write_enable || read_enable),
    .write_enable(write_enable),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(entry_data)
  );

endmodule
