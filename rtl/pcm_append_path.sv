// Append path to the miss buffer

module pcm_append_path
  import pcm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // Lines and triggers from the slices
  input  logic [SLICES-1:0]        append_valid,
  input  logic                     append_trigger  [SLICES],
  input  logic [ENTRY_BITS-1:0]    append_entry    [SLICES],
  input  logic                     append_write    [SLICES],
  input  logic [LINE_BITS-1:0]     append_line     [SLICES],
  input  logic [HOST_TAG_BITS-1:0] append_host_tag [SLICES],
  input  logic [SLOT_BITS-1:0]     append_slot     [SLICES],
  input  logic [SET_WAY_BITS-1:0]  append_set_way  [SLICES],
  output logic [SLICES-1:0]        append_credit,

  // Miss buffer input
  output logic                     app_valid,
  output logic [1:0]               app_slice,
  output logic [ENTRY_BITS-1:0]    app_entry,
  output logic                     app_trigger,
  output logic                     app_write,
  output logic [LINE_BITS-1:0]     app_line,
  output logic [HOST_TAG_BITS-1:0] app_host_tag,
  output logic [FRAME_BITS-1:0]    app_frame,
  output logic [DATA_BITS-1:0]     app_data,
  output logic [BE_BITS-1:0]       app_be,
  input  logic                     app_credit,

  // Write buffer read port, after DRAM issue
  input  logic                     buffer_busy,
  output logic [SLOT_BITS-1:0]     buffer_read_slot,
  input  logic [DATA_BITS-1:0]     buffer_read_data,
  input  logic [BE_BITS-1:0]       buffer_read_be,
  output logic                     slot_free,
  output logic [SLOT_BITS-1:0]     slot_free_slot,

  // Write completions
  output logic                     completion_valid,
  output logic [HOST_TAG_BITS-1:0] completion_tag
);

  localparam int APPEND_BITS = 1 + ENTRY_BITS + 1 + LINE_BITS + HOST_TAG_BITS + SLOT_BITS + SET_WAY_BITS;
  localparam int INDEX_BITS  = $clog2(APPEND_FIFO_DEPTH);
  localparam int CREDIT_BITS = $clog2(MB_APPEND_DEPTH + 1);

  logic [APPEND_BITS-1:0]    fifo_entry [SLICES][APPEND_FIFO_DEPTH];
  logic [INDEX_BITS-1:0]     write_index [SLICES];
  logic [INDEX_BITS-1:0]     read_index [SLICES];
  logic [INDEX_BITS:0]       count [SLICES];
  logic [SLICES-1:0]         request;

  logic [1:0]                last_slice;
  logic                      choose_any;
  logic [1:0]                choose_slice;
  logic                      select_enable;

  logic                      selected_valid;
  logic [1:0]                selected_slice;
  logic                      selected_trigger;
  logic [ENTRY_BITS-1:0]     selected_entry;
  logic                      selected_write;
  logic [LINE_BITS-1:0]      selected_line;
  logic [HOST_TAG_BITS-1:0]  selected_host_tag;
  logic [SLOT_BITS-1:0]      selected_slot;
  logic [SET_WAY_BITS-1:0]   selected_set_way;
  logic                      selected_write_line;

  logic [CREDIT_BITS-1:0]    missbuf_credit;
  logic                      send;
  logic                      data_clk;

  // Queue each slice's appends
  for (genvar s = 0; s < SLICES; s++) begin : g_fifo

    logic pop;
    logic full;

    assign pop        = select_enable && choose_any && (choose_slice == 2'(s));
    assign full       = (count[s] == (INDEX_BITS+1)'(APPEND_FIFO_DEPTH));
    assign request[s] = (count[s] != '0);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_index[s]   <= '0;
        read_index[s]    <= '0;
        count[s]         <= '0;
        append_credit[s] <= 1'b0;
      end else begin
        write_index[s]   <= write_index[s] + INDEX_BITS'(append_valid[s]);
        read_index[s]    <= read_index[s] + INDEX_BITS'(pop);
        count[s]         <= count[s] + (INDEX_BITS+1)'(append_valid[s]) - (INDEX_BITS+1)'(pop);
        append_credit[s] <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (append_valid[s]) begin
        fifo_entry[s][write_index[s]] <= {append_trigger[s], append_entry[s], append_write[s], append_line[s],
                                          append_host_tag[s], append_slot[s], append_set_way[s]};
      end
    end

    // A slice never sends without a credit
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                     !append_valid[s] || pop || !full);

  end

  // Take the slices in turn
  always_comb begin
    choose_any   = 1'b0;
    choose_slice = '0;
    for (int offset = SLICES; offset >= 1; offset--) begin
      logic [1:0] candidate;
      candidate = last_slice + 2'(offset);
      if (request[candidate]) begin
        choose_any   = 1'b1;
        choose_slice = candidate;
      end
    end
  end

  assign select_enable = !selected_valid || send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_slice     <= 2'(SLICES - 1);
      selected_valid <= 1'b0;
    end else if (select_enable) begin
      selected_valid <= choose_any;
      if (choose_any) begin
        last_slice <= choose_slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_enable && choose_any) begin
      selected_slice <= choose_slice;
      {selected_trigger, selected_entry, selected_write, selected_line, selected_host_tag, selected_slot,
       selected_set_way} <= fifo_entry[choose_slice][read_index[choose_slice]];
    end
  end

  // Send when the miss buffer has room and the buffer port is free for a write line
  assign selected_write_line = !selected_trigger && selected_write;
  assign send                = selected_valid && (missbuf_credit != '0) && !(selected_write_line && buffer_busy);
  assign buffer_read_slot    = selected_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      missbuf_credit <= CREDIT_BITS'(MB_APPEND_DEPTH);
    end else begin
      missbuf_credit <= missbuf_credit - CREDIT_BITS'(send) + CREDIT_BITS'(app_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      app_valid        <= 1'b0;
      slot_free        <= 1'b0;
      completion_valid <= 1'b0;
    end else begin
      app_valid        <= send;
      slot_free        <= send && selected_write_line;
      completion_valid <= send && selected_write_line;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      app_slice      <= selected_slice;
      app_entry      <= selected_entry;
      app_trigger    <= selected_trigger;
      app_write      <= selected_write;
      app_line       <= selected_line;
      app_host_tag   <= selected_host_tag;
      app_frame      <= {selected_slice, selected_set_way};
      slot_free_slot <= selected_slot;
      completion_tag <= selected_host_tag;
    end
  end

  // Gate the data register, which loads only for write lines
  pcm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (send && selected_write_line),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    app_data <= buffer_read_data;
    app_be   <= buffer_read_be;
  end

endmodule
