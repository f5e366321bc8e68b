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
  input  logic                     buffer_select_load,
  input  logic                     buffer_issue_granted,
  output logic [WB_SLOTS-1:0]      buffer_select_next,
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
  localparam int TRIGGER_BIT = APPEND_BITS - 1;
  localparam int WRITE_BIT   = TRIGGER_BIT - ENTRY_BITS - 1;
  localparam int SLOT_LOW    = SET_WAY_BITS;

  logic [APPEND_BITS-1:0]    fifo_entry [SLICES][APPEND_FIFO_DEPTH];
  logic [INDEX_BITS-1:0]     write_index [SLICES];
  logic [INDEX_BITS-1:0]     read_index [SLICES];
  logic [INDEX_BITS:0]       count [SLICES];
  logic [SLICES-1:0]         request;

  logic [SLICES-1:0]         after_last;
  logic [SLICES-1:0]         request_after;
  logic [SLICES-1:0]         choose;
  logic [SLICES-1:0]         after_choose;
  logic                      choose_any;
  logic [1:0]                choose_slice;
  logic [APPEND_BITS-1:0]    choose_entry;
  logic                      select_enable;
  logic [WB_SLOTS-1:0]       select_chosen;
  logic [WB_SLOTS-1:0]       select_held;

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
  logic                      buffer_owned;

  logic [CREDIT_BITS-1:0]    missbuf_credit;
  logic                      send;
  logic                      data_clk;

  // Queue each slice's appends
  for (genvar s = 0; s < SLICES; s++) begin : g_fifo

    logic pop;
    logic full;

    assign pop        = select_enable && choose[s];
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
  end

  // Take the slices in turn, one-hot
  assign request_after = request & after_last;
  assign choose_any    = (request != '0);
  assign choose_slice  = {choose[2] || choose[3], choose[1] || choose[3]};

  always_comb begin
    choose = '0;
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (request[i]) begin
        choose = SLICES'(1) << i;
      end
    end
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (request_after[i]) begin
        choose = SLICES'(1) << i;
      end
    end
  end

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      after_choose[i] = passed;
      passed = passed || choose[i];
    end
  end

  always_comb begin
    choose_entry = '0;
    for (int s = 0; s < SLICES; s++) begin
      choose_entry |= fifo_entry[s][read_index[s]] & {APPEND_BITS{choose[s]}};
    end
  end

  assign select_enable = !selected_valid || send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last     <= '0;
      selected_valid <= 1'b0;
    end else if (select_enable) begin
      selected_valid <= choose_any;
      if (choose_any) begin
        after_last <= after_choose;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_enable && choose_any) begin
      selected_slice <= choose_slice;
      {selected_trigger, selected_entry, selected_write, selected_line, selected_host_tag, selected_slot,
       selected_set_way} <= choose_entry;
    end
  end

  // Name the write buffer slot of the next cycle's line one cycle ahead. The
  // buffer takes it when the select loads and no hit write is granted, and
  // the line may then be sent in the next cycle.
  always_comb begin
    select_chosen = '0;
    select_held   = '0;
    for (int slot = 0; slot < WB_SLOTS; slot++) begin
      select_chosen[slot] = !choose_entry[TRIGGER_BIT] && choose_entry[WRITE_BIT] &&
                            (choose_entry[SLOT_LOW +: SLOT_BITS] == SLOT_BITS'(slot));
      select_held[slot]   = selected_write_line && (selected_slot == SLOT_BITS'(slot));
    end
  end

  assign buffer_select_next = select_enable ? select_chosen : select_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_owned <= 1'b0;
    end else begin
      buffer_owned <= buffer_select_load && !buffer_issue_granted;
    end
  end

  // Send when the miss buffer has room and, for a write line, the buffer port
  // reads its slot
  assign selected_write_line = !selected_trigger && selected_write;
  assign send                = selected_valid && (missbuf_credit != '0) && !(selected_write_line && !buffer_owned);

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
