module gstm_bank_arbiter
  import gstm_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [NUM_REQUESTERS-1:0]                read_candidate,
  input  logic [NUM_REQUESTERS-1:0]                write_candidate,
  input  logic [NUM_REQUESTERS*NUM_REQUESTERS-1:0] same_word,
  output logic [NUM_REQUESTERS-1:0]                read_grant,
  output logic [NUM_REQUESTERS-1:0]                write_grant,
  output logic [NUM_REQUESTERS-1:0]                access_select,
  output logic                                     chip_enable,
  output logic                                     write_enable
);

  // priority_mask marks the requesters at or after the pointer, which are
  // searched first. an all-zero mask acts as a pointer at requester 0.
  function automatic logic [NUM_REQUESTERS-1:0] rotating_pick(
    input logic [NUM_REQUESTERS-1:0] candidates,
    input logic [NUM_REQUESTERS-1:0] priority_mask
  );
    logic [NUM_REQUESTERS-1:0] preferred;
    logic [NUM_REQUESTERS-1:0] below;
    logic                      any_preferred;
    preferred = candidates & priority_mask;
    any_preferred = |preferred;
    for (int i = 0; i < NUM_REQUESTERS; i++) begin
      below = (NUM_REQUESTERS'(1) << i) - NUM_REQUESTERS'(1);
      rotating_pick[i] = (preferred[i] & ~|(preferred & below)) | (candidates[i] & ~any_preferred & ~|(candidates & below));
    end
  endfunction

  function automatic logic [NUM_REQUESTERS-1:0] mask_after(
    input logic [NUM_REQUESTERS-1:0] winner
  );
    logic [NUM_REQUESTERS-1:0] below;
    for (int i = 0; i < NUM_REQUESTERS; i++) begin
      below = (NUM_REQUESTERS'(1) << i) - NUM_REQUESTERS'(1);
      mask_after[i] = |(winner & below);
    end
  endfunction

  logic [NUM_REQUESTERS-1:0] read_mask;
  logic [NUM_REQUESTERS-1:0] write_mask;
  logic [AGE_BITS-1:0]       age;
  logic [NUM_REQUESTERS-1:0] read_winner;
  logic [NUM_REQUESTERS-1:0] write_winner;
  logic [NUM_REQUESTERS-1:0] merged;
  logic                      any_read;
  logic                      any_write;
  logic                      aged;
  logic                      write_allowed;
  logic                      write_first;
  logic                      write_granted;
  logic                      read_granted;

  // winners
  assign read_winner = rotating_pick(read_candidate, read_mask);
  assign write_winner = rotating_pick(write_candidate, write_mask);

  // read merge
  for (genvar s = 0; s < NUM_REQUESTERS; s++) begin : gen_merge
    assign merged[s] = |(read_winner & same_word[s*NUM_REQUESTERS +: NUM_REQUESTERS]);
  end

  // aging
  assign any_read = |read_candidate;
  assign any_write = |write_candidate;
  assign aged = age >= AGE_BITS'(WRITE_AGE_LIMIT);
  assign write_allowed = ~any_read | aged;
  assign write_first = any_write & aged;
  assign write_granted = any_write & write_allowed;
  assign read_granted = any_read & ~write_first;

  // grants
  assign read_grant = read_candidate & merged & {NUM_REQUESTERS{~write_first}};
  assign write_grant = write_winner & {NUM_REQUESTERS{write_allowed}};

  // macro pins
  assign access_select = write_granted ? write_winner : read_winner;
  assign chip_enable = any_read | any_write;
  assign write_enable = write_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask <= '0;
      write_mask <= '0;
      age <= '0;
    end else begin
      if (read_granted) begin
        read_mask <= mask_after(read_winner);
      end
      if (write_granted) begin
        write_mask <= mask_after(write_winner);
        age <= '0;
      end else if (any_write && !aged) begin
        age <= age + AGE_BITS'(1);
      end
    end
  end

endmodule
