module gstm_clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clock0),
    .A2(select_n),
    .B1(clock1),
    .B2(select),
    .Y(clock_out)
  );

endmodule
