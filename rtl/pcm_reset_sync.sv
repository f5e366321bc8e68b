// Reset synchronizer

module pcm_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic released,
  output logic reset_n
);

  logic [1:0] release_stage;
  logic [1:0] retime_stage;

  // Release on clk, assert at once. The second stage's output, released, rises
  // after the second edge that follows the release.
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Retime the assertion as well, so that every synchronous reset sees it on the same edge
  always_ff @(posedge clk) begin
    retime_stage <= {retime_stage[0], release_stage[1]};
  end

  assign released = release_stage[1];
  assign reset_n  = retime_stage[1];

endmodule
