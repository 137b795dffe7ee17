module gstm_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage_n;

  // first stage is cleared through RESETN and the second set through SETN,
  // so the inverting outputs chain without an inverter between them
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_n_in),
    .SETN(1'b1),
    .QN(first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK(clk),
    .D(first_stage_n),
    .RESETN(1'b1),
    .SETN(reset_n_in),
    .QN(reset_n_out)
  );

endmodule
