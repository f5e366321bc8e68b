// Thermal and voltage sensor, black box

(* blackbox *)
module pcm_thermal_sensor (
  input  logic       clk,
  input  logic       enable,
  output logic [9:0] temperature,
  output logic [9:0] voltage,
  output logic       valid
);

endmodule
