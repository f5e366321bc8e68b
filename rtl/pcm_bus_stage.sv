// Register stages for a long bus

module pcm_bus_stage #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  if (STAGES == 0) begin : g_wire

    assign valid_out = valid_in;
    assign data_out  = data_in;

  end else begin : g_stages

    logic             valid_stage [STAGES];
    logic [WIDTH-1:0] data_stage  [STAGES];

    // Shift valid with reset, data without
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        for (int i = 0; i < STAGES; i++) begin
          valid_stage[i] <= 1'b0;
        end
      end else begin
        valid_stage[0] <= valid_in;
        for (int i = 1; i < STAGES; i++) begin
          valid_stage[i] <= valid_stage[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      data_stage[0] <= data_in;
      for (int i = 1; i < STAGES; i++) begin
        data_stage[i] <= data_stage[i-1];
      end
    end

    assign valid_out = valid_stage[STAGES-1];
    assign data_out  = data_stage[STAGES-1];

  end

endmodule
