module gstm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage_n;

  // both stages invert, so the pair passes the level through unchanged
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_L u_first (
      .CLK(clk),
      .D(data_in[i]),
      .QN(first_stage_n[i])
    );

    DFFHQNx1_ASAP7_75t_L u_second (
      .CLK(clk),
      .D(first_stage_n[i]),
      .QN(data_out[i])
    );
  end

endmodule
