// DRAM command arbiter

module pcm_dram_arbiter
  import pcm_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      epoch,

  // Hit commands from the slices
  input  logic [SLICES-1:0]         hit_valid,
  input  logic                      hit_write    [SLICES],
  input  logic [SET_WAY_BITS-1:0]   hit_set_way  [SLICES],
  input  logic [LINE_BITS-1:0]      hit_line     [SLICES],
  input  logic [HOST_TAG_BITS-1:0]  hit_host_tag [SLICES],
  input  logic [SLOT_BITS-1:0]      hit_slot     [SLICES],
  output logic [SLICES-1:0]         hit_credit,

  // Replay commands from the miss buffer
  input  logic                      rep_valid,
  input  logic                      rep_write,
  input  logic [DRAM_ADDR_BITS-1:0] rep_addr,
  input  logic [HOST_TAG_BITS-1:0]  rep_host_tag,
  input  logic [DATA_BITS-1:0]      rep_data,
  input  logic [BE_BITS-1:0]        rep_be,
  input  logic                      rep_last,
  input  logic [1:0]                rep_slice,
  input  logic [ENTRY_BITS-1:0]     rep_entry,
  output logic                      rep_credit,

  // Write buffer read port and release
  output logic                      buffer_read_granted,
  output logic [WB_SLOTS-1:0]       buffer_select_granted,
  output logic                      buffer_select_load,
  input  logic [DATA_BITS-1:0]      buffer_read_data,
  input  logic [BE_BITS-1:0]        buffer_read_be,
  output logic                      slot_free,
  output logic [SLOT_BITS-1:0]      slot_free_slot,

  // East command port
  output logic                      dram_cmd_valid,
  input  logic                      dram_cmd_ready,
  output logic                      dram_cmd_write,
  output logic [DRAM_ADDR_BITS-1:0] dram_cmd_addr,
  output logic [DRAM_TAG_BITS-1:0]  dram_cmd_tag,
  output logic [DATA_BITS-1:0]      dram_cmd_data,
  output logic [BE_BITS-1:0]        dram_cmd_be,

  // Results of accepted commands
  output logic                      completion_valid,
  output logic [HOST_TAG_BITS-1:0]  completion_tag,
  output logic [SLICES-1:0]         done_valid,
  output logic [ENTRY_BITS-1:0]     done_entry,
  output logic [FENCE_BITS-1:0]     hit_accepted [SLICES]
);

  localparam int SOURCES         = SLICES + 1;
  localparam int REPLAY          = SLICES;
  localparam int HIT_BITS        = 1 + SET_WAY_BITS + LINE_BITS + HOST_TAG_BITS + SLOT_BITS;
  localparam int HIT_INDEX_BITS  = $clog2(HIT_FIFO_DEPTH);
  localparam int REP_INDEX_BITS  = $clog2(REPLAY_FIFO_DEPTH);

  // Hit FIFOs
  logic [HIT_BITS-1:0]         hit_entry [SLICES][HIT_FIFO_DEPTH];
  logic [HIT_INDEX_BITS-1:0]   hit_write_index [SLICES];
  logic [HIT_INDEX_BITS-1:0]   hit_read_index [SLICES];
  logic [HIT_INDEX_BITS:0]     hit_count [SLICES];
  logic [HIT_BITS-1:0]         hit_head [SLICES];

  // Replay FIFO, with entries granted but not yet sent east
  logic                        rep_entry_write   [REPLAY_FIFO_DEPTH];
  logic [DRAM_ADDR_BITS-1:0]   rep_entry_addr    [REPLAY_FIFO_DEPTH];
  logic [HOST_TAG_BITS-1:0]    rep_entry_tag     [REPLAY_FIFO_DEPTH];
  logic [DATA_BITS-1:0]        rep_entry_data    [REPLAY_FIFO_DEPTH];
  logic [BE_BITS-1:0]          rep_entry_be      [REPLAY_FIFO_DEPTH];
  logic                        rep_entry_last    [REPLAY_FIFO_DEPTH];
  logic [1:0]                  rep_entry_slice   [REPLAY_FIFO_DEPTH];
  logic [ENTRY_BITS-1:0]       rep_entry_number  [REPLAY_FIFO_DEPTH];
  logic [REP_INDEX_BITS-1:0]   rep_write_index;
  logic [REP_INDEX_BITS-1:0]   rep_grant_index;
  logic [REP_INDEX_BITS-1:0]   rep_release_index;
  logic [REP_INDEX_BITS:0]     rep_waiting;
  logic [REP_INDEX_BITS:0]     rep_waiting_kept;

  // Arbitration
  logic [SOURCES-1:0]          request;
  logic [SOURCES-1:0]          after_last;
  logic [SOURCES-1:0]          request_after;
  logic [SOURCES-1:0]          grant;
  logic [SOURCES-1:0]          after_grant;
  logic                        grant_any;
  logic                        grant_enable;
  logic [HIT_BITS-1:0]         grant_hit;

  // Grant register
  logic                        grant_valid;
  logic                        grant_replay;
  logic [1:0]                  grant_slice;
  logic                        grant_write;
  logic [SET_WAY_BITS-1:0]     grant_set_way;
  logic [LINE_BITS-1:0]        grant_line;
  logic [HOST_TAG_BITS-1:0]    grant_host_tag;
  logic [SLOT_BITS-1:0]        grant_slot;
  logic                        buffer_read;

  // East register
  logic                        east_load;
  logic                        east_data_load;
  logic                        east_data_clk;
  logic                        east_clk;
  logic                        grant_to_east;
  logic                        east_accept;
  logic                        east_hit;
  logic [1:0]                  east_slice;
  logic [SLOT_BITS-1:0]        east_slot;
  logic                        east_last;
  logic [1:0]                  east_rep_slice;
  logic [ENTRY_BITS-1:0]       east_rep_entry;
  logic [SLICES-1:0]           hit_accept_slice;

  assign east_load     = !dram_cmd_valid || dram_cmd_ready;
  assign grant_to_east = grant_valid && east_load;
  assign east_accept   = dram_cmd_valid && dram_cmd_ready;
  assign grant_enable  = !grant_valid || grant_to_east;

  // Queue each slice's hits
  for (genvar s = 0; s < SLICES; s++) begin : g_hit_fifo

    logic chosen;
    logic pop;
    logic full;
    logic [HIT_INDEX_BITS:0] count_kept;

    assign chosen      = grant[s];
    assign pop         = grant_enable && chosen;
    assign full        = (hit_count[s] == (HIT_INDEX_BITS+1)'(HIT_FIFO_DEPTH));
    assign hit_head[s] = hit_entry[s][hit_read_index[s]];
    assign request[s]  = (hit_count[s] != '0);

    // Let the late east ready only select the new count
    assign count_kept  = hit_count[s] + (HIT_INDEX_BITS+1)'(hit_valid[s]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hit_write_index[s] <= '0;
        hit_read_index[s]  <= '0;
        hit_count[s]       <= '0;
        hit_credit[s]      <= 1'b0;
      end else begin
        hit_write_index[s] <= hit_write_index[s] + HIT_INDEX_BITS'(hit_valid[s]);
        hit_read_index[s]  <= hit_read_index[s] + HIT_INDEX_BITS'(pop);
        hit_count[s]       <= pop ? count_kept - 1'b1 : count_kept;
        hit_credit[s]      <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (hit_valid[s]) begin
        hit_entry[s][hit_write_index[s]] <= {hit_write[s], hit_set_way[s], hit_line[s], hit_host_tag[s], hit_slot[s]};
      end
    end
  end

  // Queue the replays, each entry behind its own clock gate
  for (genvar e = 0; e < REPLAY_FIFO_DEPTH; e++) begin : g_replay

    logic                      entry_clk;
    logic                      stored_write;
    logic [DRAM_ADDR_BITS-1:0] stored_addr;
    logic [HOST_TAG_BITS-1:0]  stored_tag;
    logic [DATA_BITS-1:0]      stored_data;
    logic [BE_BITS-1:0]        stored_be;
    logic                      stored_last;
    logic [1:0]                stored_slice;
    logic [ENTRY_BITS-1:0]     stored_entry;

    pcm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (rep_valid && (rep_write_index == REP_INDEX_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_write <= rep_write;
      stored_addr  <= rep_addr;
      stored_tag   <= rep_host_tag;
      stored_data  <= rep_data;
      stored_be    <= rep_be;
      stored_last  <= rep_last;
      stored_slice <= rep_slice;
      stored_entry <= rep_entry;
    end

    assign rep_entry_write[e]  = stored_write;
    assign rep_entry_addr[e]   = stored_addr;
    assign rep_entry_tag[e]    = stored_tag;
    assign rep_entry_data[e]   = stored_data;
    assign rep_entry_be[e]     = stored_be;
    assign rep_entry_last[e]   = stored_last;
    assign rep_entry_slice[e]  = stored_slice;
    assign rep_entry_number[e] = stored_entry;

  end

  assign request[REPLAY]  = (rep_waiting != '0);
  assign rep_waiting_kept = rep_waiting + (REP_INDEX_BITS+1)'(rep_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rep_write_index   <= '0;
      rep_grant_index   <= '0;
      rep_release_index <= '0;
      rep_waiting       <= '0;
      rep_credit        <= 1'b0;
    end else begin
      rep_write_index   <= rep_write_index + REP_INDEX_BITS'(rep_valid);
      rep_grant_index   <= rep_grant_index + REP_INDEX_BITS'(grant_enable && grant[REPLAY]);
      rep_release_index <= rep_release_index + REP_INDEX_BITS'(grant_to_east && grant_replay);
      rep_waiting       <= (grant_enable && grant[REPLAY]) ? rep_waiting_kept - 1'b1 : rep_waiting_kept;
      rep_credit        <= grant_to_east && grant_replay;
    end
  end

  // Grant round robin, first the sources after the last one granted, then
  // the lowest. Both the grant and its position are one-hot, to keep the
  // request-to-grant path short.
  assign request_after = request & after_last;
  assign grant_any     = (request != '0);

  always_comb begin
    grant = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (request[i]) begin
        grant = SOURCES'(1) << i;
      end
    end
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (request_after[i]) begin
        grant = SOURCES'(1) << i;
      end
    end
  end

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      after_grant[i] = passed;
      passed = passed || grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last  <= '0;
      grant_valid <= 1'b0;
    end else if (grant_enable) begin
      grant_valid <= grant_any;
      if (grant_any) begin
        after_last <= after_grant;
      end
    end
  end

  // Select the granted hit
  always_comb begin
    grant_hit = '0;
    for (int s = 0; s < SLICES; s++) begin
      grant_hit |= hit_head[s] & {HIT_BITS{grant[s]}};
    end
  end

  always_ff @(posedge clk) begin
    if (grant_enable && grant_any) begin
      grant_replay <= grant[REPLAY];
      grant_slice  <= {grant[2] || grant[3], grant[1] || grant[3]};
      {grant_write, grant_set_way, grant_line, grant_host_tag, grant_slot} <= grant_hit;
    end
  end

  // Hold the write buffer port while a hit write waits for the east port, to keep
  // dram_cmd_ready out of the read path
  assign buffer_read = grant_valid && !grant_replay && grant_write;

  // Name the slot of a granted hit write one cycle ahead, so that the write
  // buffer can register its one-hot select. The select loads whenever the
  // grant may change, and keeps the slot of a hit write that waits for the
  // east port. Only the load enable sees dram_cmd_ready.
  always_comb begin
    buffer_read_granted   = 1'b0;
    buffer_select_granted = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s] && hit_head[s][HIT_BITS-1]) begin
        buffer_read_granted = 1'b1;
        for (int slot = 0; slot < WB_SLOTS; slot++) begin
          buffer_select_granted[slot] |= (hit_head[s][SLOT_BITS-1:0] == SLOT_BITS'(slot));
        end
      end
    end
  end

  assign buffer_select_load = grant_enable || !buffer_read;

  // Load the east port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dram_cmd_valid <= 1'b0;
    end else if (east_load) begin
      dram_cmd_valid <= grant_valid;
    end
  end

  // Gate the east register, so that dram_cmd_ready drives clock gate enables
  // rather than a multiplexer at every bit
  pcm_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (grant_to_east),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_hit   <= !grant_replay;
    east_slice <= grant_slice;
    east_slot  <= grant_slot;
    if (grant_replay) begin
      dram_cmd_write <= rep_entry_write[rep_release_index];
      dram_cmd_addr  <= rep_entry_addr[rep_release_index];
      dram_cmd_tag   <= {epoch, rep_entry_tag[rep_release_index]};
      east_last      <= rep_entry_last[rep_release_index];
      east_rep_slice <= rep_entry_slice[rep_release_index];
      east_rep_entry <= rep_entry_number[rep_release_index];
    end else begin
      dram_cmd_write <= grant_write;
      dram_cmd_addr  <= {grant_slice, grant_set_way, grant_line};
      dram_cmd_tag   <= {epoch, grant_host_tag};
      east_last      <= 1'b0;
    end
  end

  // Move write data only for writes, behind a clock gate
  assign east_data_load = grant_to_east && (grant_replay ? rep_entry_write[rep_release_index] : grant_write);

  pcm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (east_data_load),
    .scan_en   (scan_en),
    .gated_clk (east_data_clk)
  );

  always_ff @(posedge east_data_clk) begin
    dram_cmd_data <= grant_replay ? rep_entry_data[rep_release_index] : buffer_read_data;
    dram_cmd_be   <= grant_replay ? rep_entry_be[rep_release_index] : buffer_read_be;
  end

  // Report accepted commands. Hits are counted for the flash fences a cycle
  // after acceptance, to keep dram_cmd_ready off the counters, which only
  // holds a fenced flash command one cycle longer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_free        <= 1'b0;
      completion_valid <= 1'b0;
      done_valid       <= '0;
      hit_accept_slice <= '0;
      for (int s = 0; s < SLICES; s++) begin
        hit_accepted[s] <= '0;
      end
    end else begin
      slot_free        <= east_accept && east_hit && dram_cmd_write;
      completion_valid <= east_accept && east_hit && dram_cmd_write;
      for (int s = 0; s < SLICES; s++) begin
        done_valid[s]       <= east_accept && !east_hit && east_last && (east_rep_slice == 2'(s));
        hit_accept_slice[s] <= east_accept && east_hit && (east_slice == 2'(s));
        if (hit_accept_slice[s]) begin
          hit_accepted[s] <= hit_accepted[s] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_free_slot <= east_slot;
    completion_tag <= dram_cmd_tag[HOST_TAG_BITS-1:0];
    done_entry     <= east_rep_entry;
  end

endmodule
