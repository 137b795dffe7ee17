package gstm_sensor_env;
  logic [7:0] temperature = 8'd40;
endpackage
