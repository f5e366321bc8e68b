// Miss buffer memory port arbiter

module pcm_missbuf_arbiter
  import pcm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Append stage
  input  logic                    append_request,
  output logic                    append_grant,
  input  logic                    merge_write,
  input  logic                    append_data_access,
  input  logic                    append_data_write,
  input  logic [MB_SLOT_BITS-1:0] append_data_address,
  input  logic                    append_descriptor_access,
  input  logic [MB_SLOT_BITS-1:0] append_descriptor_address,

  // Replay, which reads both memories
  input  logic                    replay_request,
  output logic                    replay_grant,
  input  logic                    replay_issue,
  input  logic [MB_SLOT_BITS-1:0] replay_address,

  // Data and byte enable memories
  output logic                    data_access,
  output logic                    data_write,
  output logic [MB_SLOT_BITS-1:0] data_address,

  // Descriptor memory
  output logic                    descriptor_access,
  output logic                    descriptor_write,
  output logic [MB_SLOT_BITS-1:0] descriptor_address
);

  // Alternate between the two on a conflict
  // The second cycle of a merge owns the data port, so replay waits for it.
  logic prefer_replay_q;
  logic conflict;

  assign conflict     = replay_request && append_request && !merge_write;
  assign replay_grant = replay_request && !merge_write && (!append_request || prefer_replay_q);
  assign append_grant = !replay_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_replay_q <= 1'b0;
    end else if (conflict) begin
      prefer_replay_q <= !replay_grant;
    end
  end

  // Steer the memories
  assign data_access        = replay_issue || append_data_access;
  assign data_write         = !replay_issue && append_data_write;
  assign data_address       = replay_issue ? replay_address : append_data_address;
  assign descriptor_access  = replay_issue || append_descriptor_access;
  assign descriptor_write   = !replay_issue;
  assign descriptor_address = replay_issue ? replay_address : append_descriptor_address;

endmodule
