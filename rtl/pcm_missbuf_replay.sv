// Miss buffer replay

module pcm_missbuf_replay
  import pcm_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Oldest triggered list
  input  logic                      trigger_not_empty,
  input  logic [1:0]                trigger_slice,
  input  logic [ENTRY_BITS-1:0]     trigger_entry,
  input  logic [FRAME_BITS-1:0]     trigger_frame,
  input  logic [MB_SLOT_BITS-1:0]   trigger_slot,
  output logic                      trigger_pop,

  // Memory ports
  output logic                      request,
  input  logic                      grant,
  output logic                      issue,
  output logic [MB_SLOT_BITS-1:0]   address,
  input  logic                      descriptor_last,
  input  logic [MB_SLOT_BITS-1:0]   descriptor_next,
  input  logic [LINE_BITS-1:0]      descriptor_line,
  input  logic                      descriptor_write,
  input  logic [HOST_TAG_BITS-1:0]  descriptor_host_tag,
  input  logic [DATA_BITS-1:0]      read_data,
  input  logic [BE_BITS-1:0]        read_be,

  // Freed slot
  output logic                      release_valid,
  output logic [MB_SLOT_BITS-1:0]   release_slot,
  output logic [1:0]                release_slice,

  // Replay port
  output logic                      rep_valid,
  output logic                      rep_write,
  output logic [DRAM_ADDR_BITS-1:0] rep_addr,
  output logic [HOST_TAG_BITS-1:0]  rep_host_tag,
  output logic [DATA_BITS-1:0]      rep_data,
  output logic [BE_BITS-1:0]        rep_be,
  output logic                      rep_last,
  output logic [1:0]                rep_slice,
  output logic [ENTRY_BITS-1:0]     rep_entry,
  input  logic                      rep_credit
);

  localparam int CREDIT_BITS = $clog2(REPLAY_FIFO_DEPTH + 1);

  // Replay credits
  logic                   rep_credit_q;
  logic [CREDIT_BITS-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rep_credit_q <= 1'b0;
      credit_q     <= CREDIT_BITS'(REPLAY_FIFO_DEPTH);
    end else begin
      rep_credit_q <= rep_credit;
      credit_q     <= credit_q + CREDIT_BITS'(rep_credit_q) - CREDIT_BITS'(issue);
    end
  end

  // Walk state
  logic                    step_valid_q;
  logic [MB_SLOT_BITS-1:0] step_slot_q;
  logic [1:0]              step_slice_q;
  logic [ENTRY_BITS-1:0]   step_entry_q;
  logic [FRAME_BITS-1:0]   step_frame_q;
  logic                    hold_valid_q;
  logic [MB_SLOT_BITS-1:0] hold_slot_q;
  logic [1:0]              list_slice_q;
  logic [ENTRY_BITS-1:0]   list_entry_q;
  logic [FRAME_BITS-1:0]   list_frame_q;

  // Choose the next slot
  // The next slot comes straight from the descriptor read in the previous
  // cycle, so one list replays a slot every cycle. The request is made from
  // registers only, and a grant is left unused when the list just ended and no
  // other list waits.
  logic                    have_next;
  logic [MB_SLOT_BITS-1:0] next_slot;
  logic                    start;

  assign have_next   = (step_valid_q && !descriptor_last) || hold_valid_q;
  assign next_slot   = step_valid_q ? descriptor_next : hold_slot_q;
  assign start       = !have_next && trigger_not_empty;
  assign request     = credit_q != '0 && (step_valid_q || hold_valid_q || trigger_not_empty);
  assign issue       = grant && (have_next || start);
  assign address     = have_next ? next_slot : trigger_slot;
  assign trigger_pop = issue && start;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      step_valid_q <= issue;
      hold_valid_q <= have_next && !issue;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid_q) begin
      hold_slot_q <= descriptor_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      step_slot_q <= address;
      if (start) begin
        step_slice_q <= trigger_slice;
        step_entry_q <= trigger_entry;
        step_frame_q <= trigger_frame;
      end else begin
        step_slice_q <= list_slice_q;
        step_entry_q <= list_entry_q;
        step_frame_q <= list_frame_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trigger_pop) begin
      list_slice_q <= trigger_slice;
      list_entry_q <= trigger_entry;
      list_frame_q <= trigger_frame;
    end
  end

  // Free the slot as its command leaves
  assign release_valid = step_valid_q;
  assign release_slot  = step_slot_q;
  assign release_slice = step_slice_q;

  // Port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rep_valid <= 1'b0;
      rep_write <= 1'b0;
      rep_last  <= 1'b0;
      rep_slice <= '0;
      rep_entry <= '0;
    end else begin
      rep_valid <= step_valid_q;
      if (step_valid_q) begin
        rep_write <= descriptor_write;
        rep_last  <= descriptor_last;
        rep_slice <= step_slice_q;
        rep_entry <= step_entry_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid_q) begin
      rep_addr     <= {step_frame_q, descriptor_line};
      rep_host_tag <= descriptor_host_tag;
    end
  end

  always_ff @(posedge clk) begin
    rep_data <= read_data;
    rep_be   <= read_be;
  end

endmodule
