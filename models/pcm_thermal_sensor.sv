// Simulation model of the thermal and voltage sensor

module pcm_thermal_sensor (
  input  logic       clk,
  input  logic       enable,
  output logic [9:0] temperature,
  output logic [9:0] voltage,
  output logic       valid
);

  logic [3:0] phase;
  logic [9:0] temperature_code;
  logic [9:0] voltage_code;

  initial begin
    phase       = 4'd0;
    temperature = 10'd0;
    voltage     = 10'd0;
    valid       = 1'b0;
  end

  // Clip the stimulus to the 10-bit code range
  function automatic logic [9:0] clip(input int code);
    if (code < 0) begin
      return 10'd0;
    end else if (code > 1023) begin
      return 10'd1023;
    end
    return code[9:0];
  endfunction

  assign temperature_code = clip(sensor_stimulus_pkg::temperature_code);
  assign voltage_code     = clip(sensor_stimulus_pkg::voltage_code);

  // Deliver a reading every 16 cycles while enabled
  always @(posedge clk) begin
    if (!enable) begin
      phase <= 4'd0;
      valid <= 1'b0;
    end else begin
      phase <= phase + 4'd1;
      valid <= (phase == 4'd15);
      if (phase == 4'd15) begin
        temperature <= temperature_code;
        voltage     <= voltage_code;
      end
    end
  end

endmodule
