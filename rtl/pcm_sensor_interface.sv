// Thermal sensor interface

module pcm_sensor_interface
  import pcm_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        clk_sensor,
  input  logic                        sensor_reset_n,
  input  logic                        scan_mode,
  input  logic [SENSOR_CODE_BITS-1:0] threshold,
  input  logic                        alarm_enable,

  // Sensor black box
  output logic                        sensor_enable,
  input  logic [SENSOR_CODE_BITS-1:0] sensor_temperature,
  input  logic [SENSOR_CODE_BITS-1:0] sensor_voltage,
  input  logic                        sensor_valid,

  // Readings on clk
  output logic [SENSOR_CODE_BITS-1:0] temperature,
  output logic [SENSOR_CODE_BITS-1:0] voltage,
  output logic                        reading_valid,
  output logic                        alarm_status,
  output logic                        ot_alarm
);

  // clk_sensor stops while the core is in reset, so its own reset takes effect
  // only on its third edge after release. Ignore its registers until then.
  localparam int SETTLE_CYCLES = 8 * SENSOR_DIVIDE;
  localparam int SETTLE_BITS   = $clog2(SETTLE_CYCLES + 1);

  logic [SENSOR_CODE_BITS-1:0] sampled_temperature;
  logic [SENSOR_CODE_BITS-1:0] sampled_voltage;
  logic                        sampled_any;
  logic                        sampled_alarm;
  logic [SETTLE_BITS-1:0]      settle_count;
  logic                        settled;
  logic                        ot_alarm_register;

  // Run the sensor and sample its readings
  always_ff @(posedge clk_sensor) begin
    if (!sensor_reset_n) begin
      sensor_enable <= 1'b0;
      sampled_any   <= 1'b0;
      sampled_alarm <= 1'b0;
    end else begin
      sensor_enable <= 1'b1;
      if (sensor_valid) begin
        sampled_any   <= 1'b1;
        sampled_alarm <= (sensor_temperature >= threshold);
      end
    end
  end

  always_ff @(posedge clk_sensor) begin
    if (!sensor_reset_n) begin
      sampled_temperature <= '0;
      sampled_voltage     <= '0;
    end else if (sensor_valid) begin
      sampled_temperature <= sensor_temperature;
      sampled_voltage     <= sensor_voltage;
    end
  end

  // Wait for the sensor domain after a core reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = (settle_count == SETTLE_BITS'(SETTLE_CYCLES));

  // Copy the readings to clk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      temperature       <= '0;
      voltage           <= '0;
      reading_valid     <= 1'b0;
      alarm_status      <= 1'b0;
      ot_alarm_register <= 1'b0;
    end else if (settled) begin
      temperature       <= sampled_temperature;
      voltage           <= sampled_voltage;
      reading_valid     <= sampled_any;
      alarm_status      <= sampled_alarm;
      ot_alarm_register <= sampled_alarm && alarm_enable;
    end
  end

  // Keep the pin quiet during scan
  assign ot_alarm = ot_alarm_register && !scan_mode;

endmodule
