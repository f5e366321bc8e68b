// Miss buffer trigger queue

module pcm_missbuf_trigger_queue
  import pcm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Triggered list
  input  logic                    push,
  input  logic [1:0]              push_slice,
  input  logic [ENTRY_BITS-1:0]   push_entry,
  input  logic [FRAME_BITS-1:0]   push_frame,
  input  logic [MB_SLOT_BITS-1:0] push_head,
  output logic                    full,

  // Oldest triggered list
  input  logic                    pop,
  output logic                    not_empty,
  output logic [1:0]              head_slice,
  output logic [ENTRY_BITS-1:0]   head_entry,
  output logic [FRAME_BITS-1:0]   head_frame,
  output logic [MB_SLOT_BITS-1:0] head_slot
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Push register
  // Rows are written one cycle after the push, so that the row clock gates see
  // a registered enable.
  logic                    push_q;
  logic [1:0]              push_slice_q;
  logic [ENTRY_BITS-1:0]   push_entry_q;
  logic [FRAME_BITS-1:0]   push_frame_q;
  logic [MB_SLOT_BITS-1:0] push_head_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      push_slice_q <= push_slice;
      push_entry_q <= push_entry;
      push_frame_q <= push_frame;
      push_head_q  <= push_head;
    end
  end

  // Pointers
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [COUNT_BITS-1:0]   count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q  <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (push_q) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push_q) - COUNT_BITS'(pop);
    end
  end

  assign full      = count_q == COUNT_BITS'(DEPTH)
                  || (push_q && count_q == COUNT_BITS'(DEPTH - 1));
  assign not_empty = count_q != '0;

  // Rows
  logic [1:0]              row_slice [DEPTH];
  logic [ENTRY_BITS-1:0]   row_entry [DEPTH];
  logic [FRAME_BITS-1:0]   row_frame [DEPTH];
  logic [MB_SLOT_BITS-1:0] row_head  [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clk;

    pcm_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push_q && write_q == POINTER_BITS'(row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [1:0]              slice_q;
    logic [ENTRY_BITS-1:0]   entry_q;
    logic [FRAME_BITS-1:0]   frame_q;
    logic [MB_SLOT_BITS-1:0] head_q;

    always_ff @(posedge row_clk) begin
      slice_q <= push_slice_q;
      entry_q <= push_entry_q;
      frame_q <= push_frame_q;
      head_q  <= push_head_q;
    end

    assign row_slice[row] = slice_q;
    assign row_entry[row] = entry_q;
    assign row_frame[row] = frame_q;
    assign row_head[row]  = head_q;
  end

  assign head_slice = row_slice[read_q];
  assign head_entry = row_entry[read_q];
  assign head_frame = row_frame[read_q];
  assign head_slot  = row_head[read_q];

endmodule
