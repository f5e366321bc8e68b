// Sensor stimulus

package sensor_stimulus_pkg;

  // Codes the sensor model reports, set by the testbench
  int temperature_code = 0;
  int voltage_code = 0;

endpackage
