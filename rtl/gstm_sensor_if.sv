module gstm_sensor_if
  import gstm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 scan_mode,
  input  logic                 sensor_enable,
  input  logic [TEMP_BITS-1:0] trip,
  output logic [TEMP_BITS-1:0] temp,
  output logic                 temp_seen,
  output logic                 alarm,
  output logic                 throttle
);

  // configuration, registered next to the sensor
  logic                 enable_local;
  logic [TEMP_BITS-1:0] trip_local;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_local <= 1'b0;
    else
      enable_local <= sensor_enable;
  end

  always_ff @(posedge clk) begin
    trip_local <= trip;
  end

  // divide by 16, stopped in reset
  logic [3:0] divider;

  always_ff @(posedge clk) begin
    if (!rst_n)
      divider <= '0;
    else
      divider <= divider + 4'd1;
  end

  // sensor_clk is defined as a generated clock on this mux output. in shift
  // the sensor-domain registers take clk and the sensor pin is held low.
  logic sensor_clk;
  logic sensor_pin_clk;

  gstm_clock_mux u_sample_clock_mux (
    .clock0(divider[3]),
    .clock1(clk),
    .select(scan_mode),
    .clock_out(sensor_clk)
  );

  gstm_clock_mux u_sensor_pin_mux (
    .clock0(sensor_clk),
    .clock1(1'b0),
    .select(scan_mode),
    .clock_out(sensor_pin_clk)
  );

  // sensor_clk has no edge during reset, so the sensor domain is reset after
  // the divider restarts. sensor_rst_n stays low over its first two rising
  // edges, and the sensor outputs are ignored until the sensor has seen
  // enable low.
  logic [1:0] restart_count;
  logic       sensor_settled;

  always_ff @(posedge clk) begin
    if (!rst_n)
      restart_count <= '0;
    else if ((divider == 4'd7) && (restart_count != 2'd3))
      restart_count <= restart_count + 2'd1;
  end

  assign sensor_settled = restart_count == 2'd3;

  // sensor-domain reset stage
  logic sensor_rst_n;

  always_ff @(posedge sensor_clk) begin
    sensor_rst_n <= restart_count[1];
  end

  // sensor-domain registers at the sensor pins
  logic                 sensor_enable_pin;
  logic [TEMP_BITS-1:0] sensor_trip_pin;

  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n)
      sensor_enable_pin <= 1'b0;
    else
      sensor_enable_pin <= enable_local;
  end

  always_ff @(posedge sensor_clk) begin
    sensor_trip_pin <= trip_local;
  end

  logic [TEMP_BITS-1:0] sensor_temp;
  logic                 sensor_temp_valid;
  logic                 sensor_alarm;

  thermal_sensor u_sensor (
    .clk(sensor_pin_clk),
    .enable(sensor_enable_pin),
    .trip(sensor_trip_pin),
    .temp(sensor_temp),
    .temp_valid(sensor_temp_valid),
    .alarm(sensor_alarm)
  );

  // sensor outputs, taken straight into the core domain
  logic sample_valid;

  assign sample_valid = sensor_settled & sensor_temp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temp <= '0;
      temp_seen <= 1'b0;
      alarm <= 1'b0;
      throttle <= 1'b0;
    end
    else begin
      if (sample_valid)
        temp <= sensor_temp;
      temp_seen <= temp_seen | sample_valid;
      alarm <= sensor_settled & sensor_alarm;
      throttle <= temp_seen & alarm;
    end
  end

endmodule
