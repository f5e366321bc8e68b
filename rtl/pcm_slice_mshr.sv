// Miss-status entries

module pcm_slice_mshr
  import pcm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  // Flash completion and replay end ports
  input  logic                                  fcpl_valid,
  input  logic                                  fcpl_write,
  input  logic [ENTRY_BITS-1:0]                 fcpl_entry,
  input  logic                                  done_valid,
  input  logic [ENTRY_BITS-1:0]                 done_entry,

  // Page match for stage 2
  input  logic [SLICE_PAGE_BITS-1:0]            lookup_page,
  output logic [MSHR_ENTRIES-1:0]               match,

  // Entry state for stages 2 and 3
  output logic [MSHR_ENTRIES-1:0]               free,
  output logic [MSHR_ENTRIES-1:0]               appendable,
  output logic [MSHR_ENTRIES-1:0]               replaying,
  output logic [MSHR_ENTRIES-1:0]               evicting,
  output logic [MSHR_ENTRIES-1:0]               evict_done,
  output logic [MSHR_ENTRIES-1:0]               entry_dirty,
  output logic [MSHR_ENTRIES-1:0][WAY_BITS-1:0] entry_way,

  // Changes from stage 3
  input  logic                                  alloc_valid,
  input  logic [ENTRY_BITS-1:0]                 alloc_entry,
  input  logic [SLICE_PAGE_BITS-1:0]            alloc_page,
  input  logic [WAY_BITS-1:0]                   alloc_way,
  input  logic                                  alloc_write,
  input  logic                                  alloc_takeover,
  input  logic [ENTRY_BITS-1:0]                 takeover_entry,
  input  logic                                  evict_valid,
  input  logic [ENTRY_BITS-1:0]                 evict_entry,
  input  logic [SLICE_PAGE_BITS-1:0]            evict_page,
  input  logic                                  append_dirty_valid,
  input  logic [ENTRY_BITS-1:0]                 append_dirty_entry,
  input  logic                                  install_free_valid,
  input  logic [ENTRY_BITS-1:0]                 install_free_entry,

  // Installation ready to enter stage 1
  output logic                                  install_valid,
  output logic [ENTRY_BITS-1:0]                 install_entry,
  output logic [SET_BITS-1:0]                   install_set,
  output logic [WAY_BITS-1:0]                   install_way,
  input  logic                                  install_take,

  // Replay trigger ready to leave
  output logic                                  trigger_valid,
  output logic [ENTRY_BITS-1:0]                 trigger_entry,
  output logic [SET_WAY_BITS-1:0]               trigger_set_way,
  input  logic                                  trigger_take,

  // Flash command ready to leave
  output logic                                  flash_valid,
  output logic                                  flash_write,
  output logic [SLICE_PAGE_BITS-1:0]            flash_page,
  output logic [SET_WAY_BITS-1:0]               flash_set_way,
  output logic [ENTRY_BITS-1:0]                 flash_entry,
  input  logic                                  flash_take
);

  // Entry states
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_WAITING = 3'd1;
  localparam logic [2:0] STATE_FETCHING = 3'd2;
  localparam logic [2:0] STATE_REPLAYING = 3'd3;
  localparam logic [2:0] STATE_EVICTING = 3'd4;
  localparam logic [2:0] STATE_HANDED_OVER = 3'd5;

  logic [MSHR_ENTRIES-1:0][2:0]                 state;
  logic [MSHR_ENTRIES-1:0][2:0]                 state_next;
  logic [MSHR_ENTRIES-1:0][SLICE_PAGE_BITS-1:0] page;
  logic [MSHR_ENTRIES-1:0][WAY_BITS-1:0]        way;
  logic [MSHR_ENTRIES-1:0]                      dirty;
  logic [MSHR_ENTRIES-1:0][ENTRY_BITS-1:0]      predecessor;

  // Capture the ports
  logic                  completion_valid;
  logic                  completion_write;
  logic [ENTRY_BITS-1:0] completion_entry;
  logic                  replay_done_valid;
  logic [ENTRY_BITS-1:0] replay_done_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      completion_valid <= 1'b0;
      replay_done_valid <= 1'b0;
    end else begin
      completion_valid <= fcpl_valid;
      replay_done_valid <= done_valid;
    end
    completion_write <= fcpl_write;
    completion_entry <= fcpl_entry;
    replay_done_entry <= done_entry;
  end

  // Decode the entry indices of this cycle
  logic [MSHR_ENTRIES-1:0] alloc_hit;
  logic [MSHR_ENTRIES-1:0] evict_hit;
  logic [MSHR_ENTRIES-1:0] takeover_hit;
  logic [MSHR_ENTRIES-1:0] append_dirty_hit;
  logic [MSHR_ENTRIES-1:0] install_free_hit;
  logic [MSHR_ENTRIES-1:0] completion_hit;
  logic [MSHR_ENTRIES-1:0] fetch_done;
  logic [MSHR_ENTRIES-1:0] successor_start;

  always_comb begin
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      alloc_hit[i] = alloc_valid && (alloc_entry == ENTRY_BITS'(i));
      evict_hit[i] = evict_valid && (evict_entry == ENTRY_BITS'(i));
      takeover_hit[i] = alloc_valid && alloc_takeover && (takeover_entry == ENTRY_BITS'(i));
      append_dirty_hit[i] = append_dirty_valid && (append_dirty_entry == ENTRY_BITS'(i));
      install_free_hit[i] = install_free_valid && (install_free_entry == ENTRY_BITS'(i));
      completion_hit[i] = completion_valid && (completion_entry == ENTRY_BITS'(i));
    end
  end

  // A completion is taken to name an entry in the matching state, which the flash back-end guarantees.
  // A waiting entry watches the eviction it follows, so no lookup of the completed entry is needed.
  always_comb begin
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      evict_done[i] = completion_hit[i] && completion_write;
      fetch_done[i] = completion_hit[i] && !completion_write && (state[i] == STATE_FETCHING);
      successor_start[i] = completion_valid && completion_write && (state[i] == STATE_WAITING) &&
                           (predecessor[i] == completion_entry);
    end
  end

  // An eviction that completes in the cycle of its takeover lets the new entry fetch at once
  logic takeover_completed;
  logic fetch_push;

  assign takeover_completed = |(takeover_hit & evict_done);
  assign fetch_push = alloc_valid && (!alloc_takeover || takeover_completed);

  // Next state of each entry
  always_comb begin
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      state_next[i] = state[i];
      if (alloc_hit[i]) begin
        state_next[i] = fetch_push ? STATE_FETCHING : STATE_WAITING;
      end else if (evict_hit[i]) begin
        state_next[i] = STATE_EVICTING;
      end else if (evict_done[i]) begin
        state_next[i] = STATE_FREE;
      end else if (takeover_hit[i]) begin
        state_next[i] = STATE_HANDED_OVER;
      end else if (fetch_done[i]) begin
        state_next[i] = STATE_REPLAYING;
      end else if (install_free_hit[i]) begin
        state_next[i] = STATE_FREE;
      end else if (successor_start[i]) begin
        state_next[i] = STATE_FETCHING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= '0;
    end else begin
      state <= state_next;
    end
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      if (alloc_hit[i]) begin
        page[i] <= alloc_page;
        way[i] <= alloc_way;
        dirty[i] <= alloc_write;
        predecessor[i] <= takeover_entry;
      end else if (evict_hit[i]) begin
        page[i] <= evict_page;
        way[i] <= alloc_way;
        dirty[i] <= 1'b0;
      end else if (append_dirty_hit[i]) begin
        dirty[i] <= 1'b1;
      end
    end
  end

  // State vectors and page match
  always_comb begin
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      free[i] = state[i] == STATE_FREE;
      appendable[i] = (state[i] == STATE_WAITING) || (state[i] == STATE_FETCHING);
      replaying[i] = state[i] == STATE_REPLAYING;
      evicting[i] = state[i] == STATE_EVICTING;
      match[i] = (appendable[i] || replaying[i] || evicting[i]) && (page[i] == lookup_page);
    end
  end

  assign entry_dirty = dirty;
  assign entry_way = way;

  // Encode the entry whose wait ended; one completion a cycle starts at most one
  logic [ENTRY_BITS-1:0] successor_entry;

  always_comb begin
    successor_entry = '0;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      successor_entry = successor_entry | (successor_start[i] ? ENTRY_BITS'(i) : '0);
    end
  end

  // Register the pushes of a cycle, which keeps the ring update off the stage 3 and completion paths
  logic [2:0]                 flash_push_valid;
  logic [2:0][ENTRY_BITS-1:0] flash_push_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flash_push_valid <= '0;
    end else begin
      flash_push_valid <= {|successor_start, fetch_push, evict_valid};
    end
    flash_push_entry <= {successor_entry, alloc_entry, evict_entry};
  end

  // Flash commands leave in queue order, an eviction ahead of the fetch into its frame
  logic                  flash_head_valid;
  logic [ENTRY_BITS-1:0] flash_head_entry;
  logic                  flash_load;

  pcm_slice_entry_fifo #(
    .PUSHES (3)
  ) u_flash_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push_valid (flash_push_valid),
    .push_entry (flash_push_entry),
    .pop        (flash_load),
    .head_valid (flash_head_valid),
    .head_entry (flash_head_entry)
  );

  // Replay triggers, one for each completed fetch
  logic                  trigger_head_valid;
  logic [ENTRY_BITS-1:0] trigger_head_entry;
  logic                  trigger_load;

  pcm_slice_entry_fifo #(
    .PUSHES (1)
  ) u_trigger_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push_valid (|fetch_done),
    .push_entry (completion_entry),
    .pop        (trigger_load),
    .head_valid (trigger_head_valid),
    .head_entry (trigger_head_entry)
  );

  // Installations, one for each finished replay
  logic                  install_head_valid;
  logic [ENTRY_BITS-1:0] install_head_entry;
  logic                  install_load;

  pcm_slice_entry_fifo #(
    .PUSHES (1)
  ) u_install_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push_valid (replay_done_valid),
    .push_entry (replay_done_entry),
    .pop        (install_load),
    .head_valid (install_head_valid),
    .head_entry (install_head_entry)
  );

  // Read the entry fields of each queue head
  logic [2:0]                 flash_head_state;
  logic [SLICE_PAGE_BITS-1:0] flash_head_page;
  logic [WAY_BITS-1:0]        flash_head_way;
  logic [SET_BITS-1:0]        trigger_head_set;
  logic [WAY_BITS-1:0]        trigger_head_way;
  logic [SET_BITS-1:0]        install_head_set;
  logic [WAY_BITS-1:0]        install_head_way;

  always_comb begin
    flash_head_state = '0;
    flash_head_page = '0;
    flash_head_way = '0;
    trigger_head_set = '0;
    trigger_head_way = '0;
    install_head_set = '0;
    install_head_way = '0;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      if (flash_head_entry == ENTRY_BITS'(i)) begin
        flash_head_state = flash_head_state | state[i];
        flash_head_page = flash_head_page | page[i];
        flash_head_way = flash_head_way | way[i];
      end
      if (trigger_head_entry == ENTRY_BITS'(i)) begin
        trigger_head_set = trigger_head_set | page[i][SET_BITS-1:0];
        trigger_head_way = trigger_head_way | way[i];
      end
      if (install_head_entry == ENTRY_BITS'(i)) begin
        install_head_set = install_head_set | page[i][SET_BITS-1:0];
        install_head_way = install_head_way | way[i];
      end
    end
  end

  // Hold each head in a register in front of its consumer
  assign flash_load = flash_head_valid && (!flash_valid || flash_take);
  assign trigger_load = trigger_head_valid && (!trigger_valid || trigger_take);
  assign install_load = install_head_valid && (!install_valid || install_take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flash_valid <= 1'b0;
      trigger_valid <= 1'b0;
      install_valid <= 1'b0;
    end else begin
      flash_valid <= flash_load || (flash_valid && !flash_take);
      trigger_valid <= trigger_load || (trigger_valid && !trigger_take);
      install_valid <= install_load || (install_valid && !install_take);
    end
    if (flash_load) begin
      flash_write <= (flash_head_state == STATE_EVICTING) || (flash_head_state == STATE_HANDED_OVER);
      flash_page <= flash_head_page;
      flash_set_way <= {flash_head_page[SET_BITS-1:0], flash_head_way};
      flash_entry <= flash_head_entry;
    end
    if (trigger_load) begin
      trigger_entry <= trigger_head_entry;
      trigger_set_way <= {trigger_head_set, trigger_head_way};
    end
    if (install_load) begin
      install_entry <= install_head_entry;
      install_set <= install_head_set;
      install_way <= install_head_way;
    end
  end

endmodule
