// Miss buffer input queue

module pcm_missbuf_input
  import pcm_pkg::*;
#(
  parameter int LIST_BITS = 7
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Append port
  input  logic                     app_valid,
  input  logic [1:0]               app_slice,
  input  logic [ENTRY_BITS-1:0]    app_entry,
  input  logic                     app_trigger,
  input  logic                     app_write,
  input  logic [LINE_BITS-1:0]     app_line,
  input  logic [HOST_TAG_BITS-1:0] app_host_tag,
  input  logic [FRAME_BITS-1:0]    app_frame,
  input  logic [DATA_BITS-1:0]     app_data,
  input  logic [BE_BITS-1:0]       app_be,

  // Lookup of the next entry to decode
  input  logic                     lookup_skip_head,
  output logic                     lookup_valid,
  output logic [LIST_BITS-1:0]     lookup_list,
  output logic [1:0]               lookup_slice,
  output logic [ENTRY_BITS-1:0]    lookup_entry,
  output logic                     lookup_trigger,
  output logic                     lookup_write,
  output logic [LINE_BITS-1:0]     lookup_line,

  // Head entry, the one being executed
  input  logic                     pop,
  output logic [HOST_TAG_BITS-1:0] head_host_tag,
  output logic [FRAME_BITS-1:0]    head_frame,
  output logic [DATA_BITS-1:0]     head_data,
  output logic [BE_BITS-1:0]       head_be
);

  localparam int DEPTH = MB_APPEND_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_INDEX_BITS = LIST_BITS - 2;

  // Port registers
  logic                     in_valid_q;
  logic [1:0]               in_slice_q;
  logic [ENTRY_BITS-1:0]    in_entry_q;
  logic                     in_trigger_q;
  logic                     in_write_q;
  logic [LINE_BITS-1:0]     in_line_q;
  logic [HOST_TAG_BITS-1:0] in_host_tag_q;
  logic [FRAME_BITS-1:0]    in_frame_q;
  logic [DATA_BITS-1:0]     in_data_q;
  logic [BE_BITS-1:0]       in_be_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= app_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_slice_q    <= app_slice;
    in_entry_q    <= app_entry;
    in_trigger_q  <= app_trigger;
    in_write_q    <= app_write;
    in_line_q     <= app_line;
    in_host_tag_q <= app_host_tag;
    in_frame_q    <= app_frame;
    in_data_q     <= app_data;
    in_be_q       <= app_be;
  end

  // Queue pointers
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [COUNT_BITS-1:0]   count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (in_valid_q) begin
        tail_q <= tail_q + 1'b1;
      end
      if (pop) begin
        head_q <= head_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(in_valid_q) - COUNT_BITS'(pop);
    end
  end

  // Queue rows, each behind its own clock gate
  logic [1:0]               row_slice    [DEPTH];
  logic [ENTRY_BITS-1:0]    row_entry    [DEPTH];
  logic                     row_trigger  [DEPTH];
  logic                     row_write    [DEPTH];
  logic [LINE_BITS-1:0]     row_line     [DEPTH];
  logic [HOST_TAG_BITS-1:0] row_host_tag [DEPTH];
  logic [FRAME_BITS-1:0]    row_frame    [DEPTH];
  logic [DATA_BITS-1:0]     row_data     [DEPTH];
  logic [BE_BITS-1:0]       row_be       [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clk;

    pcm_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (in_valid_q && tail_q == POINTER_BITS'(row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [1:0]               slice_q;
    logic [ENTRY_BITS-1:0]    entry_q;
    logic                     trigger_q;
    logic                     write_q;
    logic [LINE_BITS-1:0]     line_q;
    logic [HOST_TAG_BITS-1:0] host_tag_q;
    logic [FRAME_BITS-1:0]    frame_q;
    logic [DATA_BITS-1:0]     data_q;
    logic [BE_BITS-1:0]       be_q;

    always_ff @(posedge row_clk) begin
      slice_q    <= in_slice_q;
      entry_q    <= in_entry_q;
      trigger_q  <= in_trigger_q;
      write_q    <= in_write_q;
      line_q     <= in_line_q;
      host_tag_q <= in_host_tag_q;
      frame_q    <= in_frame_q;
      data_q     <= in_data_q;
      be_q       <= in_be_q;
    end

    assign row_slice[row]    = slice_q;
    assign row_entry[row]    = entry_q;
    assign row_trigger[row]  = trigger_q;
    assign row_write[row]    = write_q;
    assign row_line[row]     = line_q;
    assign row_host_tag[row] = host_tag_q;
    assign row_frame[row]    = frame_q;
    assign row_data[row]     = data_q;
    assign row_be[row]       = be_q;
  end

  // Select the lookup entry
  // The entry still in the port register is looked up directly, which saves a
  // cycle of the credit loop when the queue is empty.
  logic [POINTER_BITS-1:0] lookup_pointer;
  logic                    lookup_from_port;

  assign lookup_pointer   = head_q + POINTER_BITS'(lookup_skip_head);
  assign lookup_from_port = count_q == COUNT_BITS'(lookup_skip_head);
  assign lookup_valid     = lookup_from_port ? in_valid_q : 1'b1;

  always_comb begin
    if (lookup_from_port) begin
      lookup_slice   = in_slice_q;
      lookup_entry   = in_entry_q;
      lookup_trigger = in_trigger_q;
      lookup_write   = in_write_q;
      lookup_line    = in_line_q;
    end else begin
      lookup_slice   = row_slice[lookup_pointer];
      lookup_entry   = row_entry[lookup_pointer];
      lookup_trigger = row_trigger[lookup_pointer];
      lookup_write   = row_write[lookup_pointer];
      lookup_line    = row_line[lookup_pointer];
    end
  end

  assign lookup_list = {lookup_slice, lookup_entry[ENTRY_INDEX_BITS-1:0]};

  // Read the head entry
  assign head_host_tag = row_host_tag[head_q];
  assign head_frame    = row_frame[head_q];
  assign head_data     = row_data[head_q];
  assign head_be       = row_be[head_q];

endmodule
