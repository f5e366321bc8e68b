// Sensor clock divider

module pcm_clock_divider
  import pcm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  output logic divided_clk
);

  localparam int HALF_PERIOD = SENSOR_DIVIDE / 2;

  logic [$clog2(HALF_PERIOD)-1:0] count;
  logic                           phase;

  // Toggle every half period
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      phase <= 1'b0;
    end else if (count == $bits(count)'(HALF_PERIOD - 1)) begin
      count <= '0;
      phase <= ~phase;
    end else begin
      count <= count + 1'b1;
    end
  end

  // Drive the clock from a fixed cell, where the constraints define clk_sensor
  BUFx4f_ASAP7_75t_R u_clock_buffer (
    .A (phase),
    .Y (divided_clk)
  );

endmodule
