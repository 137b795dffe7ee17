module gstm_mapper
  import gstm_pkg::*;
(
  input  logic [COORD_BITS-1:0]  x,
  input  logic [COORD_BITS-1:0]  y,
  input  logic [OFFSET_BITS-1:0] dx,
  input  logic [OFFSET_BITS-1:0] dy,
  input  logic                   write,
  input  logic [1:0]             row_width,
  input  logic                   half,
  output logic [BANK_BITS-1:0]   bank,
  output logic [ADDR_BITS-1:0]   addr,
  output logic                   out_of_range
);

  // effective coordinate, two's complement over 9 bits
  logic [8:0] effective_x;
  logic [8:0] effective_y;

  assign effective_x = {2'b00, x} + {{6{dx[OFFSET_BITS-1]}}, dx};
  assign effective_y = {2'b00, y} + {{6{dy[OFFSET_BITS-1]}}, dy};

  // range checks against the half's row width and row count
  logic below_x;
  logic below_y;
  logic above_x;
  logic above_y;
  logic [COORD_BITS-1:0] last_x;
  logic [COORD_BITS-1:0] last_y;

  assign below_x = effective_x[8];
  assign below_y = effective_y[8];

  always_comb begin
    case (row_width)
      2'd0: begin
        above_x = |effective_x[7:4];
        above_y = effective_y[7];
        last_x = 7'd15;
        last_y = 7'd127;
      end
      2'd1: begin
        above_x = |effective_x[7:5];
        above_y = |effective_y[7:6];
        last_x = 7'd31;
        last_y = 7'd63;
      end
      2'd2: begin
        above_x = |effective_x[7:6];
        above_y = |effective_y[7:5];
        last_x = 7'd63;
        last_y = 7'd31;
      end
      default: begin
        above_x = effective_x[7];
        above_y = |effective_y[7:4];
        last_x = 7'd127;
        last_y = 7'd15;
      end
    endcase
  end

  // clamp to the edges of the half
  logic [COORD_BITS-1:0] clamped_x;
  logic [COORD_BITS-1:0] clamped_y;

  always_comb begin
    if (below_x)
      clamped_x = '0;
    else if (above_x)
      clamped_x = last_x;
    else
      clamped_x = effective_x[COORD_BITS-1:0];

    if (below_y)
      clamped_y = '0;
    else if (above_y)
      clamped_y = last_y;
    else
      clamped_y = effective_y[COORD_BITS-1:0];
  end

  assign out_of_range = write & (below_x | above_x | below_y | above_y);

  // linear index within the half
  logic [INDEX_BITS-1:0] linear_index;

  always_comb begin
    case (row_width)
      2'd0: linear_index = {clamped_y[6:0], clamped_x[3:0]};
      2'd1: linear_index = {clamped_y[5:0], clamped_x[4:0]};
      2'd2: linear_index = {clamped_y[4:0], clamped_x[5:0]};
      default: linear_index = {clamped_y[3:0], clamped_x[6:0]};
    endcase
  end

  // xor bank hash and word address
  assign bank = linear_index[BANK_BITS-1:0] ^ clamped_y[BANK_BITS-1:0];
  assign addr = {half, linear_index[INDEX_BITS-1:BANK_BITS]};

endmodule
