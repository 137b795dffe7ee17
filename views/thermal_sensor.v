module thermal_sensor (
  input            clk,
  input            enable,
  input      [7:0] trip,
  output reg [7:0] temp,
  output reg       temp_valid,
  output reg       alarm
);

  reg [2:0] sample_count;

  // the temperature comes from the testbench through gstm_sensor_env
  always @(posedge clk) begin
    if (!enable) begin
      sample_count <= 3'd0;
      temp_valid <= 1'b0;
      alarm <= 1'b0;
    end
    else begin
      sample_count <= sample_count + 3'd1;
      if (sample_count == 3'd7) begin
        temp <= gstm_sensor_env::temperature;
        temp_valid <= 1'b1;
      end
      else begin
        temp_valid <= 1'b0;
      end
      alarm <= (gstm_sensor_env::temperature >= trip);
    end
  end

endmodule
