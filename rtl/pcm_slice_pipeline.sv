// Lookup pipeline, stages 1 to 3

module pcm_slice_pipeline
  import pcm_pkg::*;
#(
  localparam int FIELD_BITS = TAG_BITS + 2,
  localparam int ROW_BITS = WAYS * FIELD_BITS,
  localparam int PLRU_BITS = WAYS - 1
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  init_done,

  // Oldest request not yet issued
  input  logic                                  head_valid,
  input  logic                                  head_write,
  input  logic [SLICE_PAGE_BITS-1:0]            head_page,
  input  logic [LINE_BITS-1:0]                  head_line,
  input  logic [HOST_TAG_BITS-1:0]              head_host_tag,
  input  logic [SLOT_BITS-1:0]                  head_slot,
  output logic                                  issue,
  output logic                                  retire,
  output logic                                  send_back,

  // Installation waiting to enter stage 1
  input  logic                                  install_valid,
  input  logic [ENTRY_BITS-1:0]                 install_entry,
  input  logic [SET_BITS-1:0]                   install_set,
  input  logic [WAY_BITS-1:0]                   install_way,
  output logic                                  install_take,

  // Tag store
  output logic                                  lookup_valid,
  output logic [SET_BITS-1:0]                   lookup_set,
  input  logic [ROW_BITS-1:0]                   even_row,
  input  logic [ROW_BITS-1:0]                   odd_row,
  output logic                                  update_valid,
  output logic [SET_BITS-1:0]                   update_set,
  output logic [ROW_BITS-1:0]                   update_row,
  output logic [5:0]                            plru_read_row,
  input  logic [63:0]                           plru_row,
  output logic                                  plru_write_valid,
  output logic [SET_BITS-1:0]                   plru_write_set,
  output logic [PLRU_BITS-1:0]                  plru_write_bits,

  // Entry table
  output logic [SLICE_PAGE_BITS-1:0]            lookup_page,
  input  logic [MSHR_ENTRIES-1:0]               match,
  input  logic [MSHR_ENTRIES-1:0]               free,
  input  logic [MSHR_ENTRIES-1:0]               appendable,
  input  logic [MSHR_ENTRIES-1:0]               replaying,
  input  logic [MSHR_ENTRIES-1:0]               evicting,
  input  logic [MSHR_ENTRIES-1:0]               evict_done,
  input  logic [MSHR_ENTRIES-1:0]               entry_dirty,
  input  logic [MSHR_ENTRIES-1:0][WAY_BITS-1:0] entry_way,
  output logic                                  alloc_valid,
  output logic [ENTRY_BITS-1:0]                 alloc_entry,
  output logic [SLICE_PAGE_BITS-1:0]            alloc_page,
  output logic [WAY_BITS-1:0]                   alloc_way,
  output logic                                  alloc_write,
  output logic                                  alloc_takeover,
  output logic [ENTRY_BITS-1:0]                 takeover_entry,
  output logic                                  evict_valid,
  output logic [ENTRY_BITS-1:0]                 evict_entry,
  output logic [SLICE_PAGE_BITS-1:0]            evict_page,
  output logic                                  append_dirty_valid,
  output logic [ENTRY_BITS-1:0]                 append_dirty_entry,
  output logic                                  install_free_valid,
  output logic [ENTRY_BITS-1:0]                 install_free_entry,

  // Output channels
  input  logic                                  hit_ready,
  input  logic                                  append_ready,
  output logic                                  next_hit_valid,
  output logic                                  next_hit_write,
  output logic [SET_WAY_BITS-1:0]               next_hit_set_way,
  output logic [LINE_BITS-1:0]                  next_hit_line,
  output logic [HOST_TAG_BITS-1:0]              next_hit_host_tag,
  output logic [SLOT_BITS-1:0]                  next_hit_slot,
  output logic                                  next_append_valid,
  output logic [ENTRY_BITS-1:0]                 next_append_entry,
  output logic                                  next_append_write,
  output logic [LINE_BITS-1:0]                  next_append_line,
  output logic [HOST_TAG_BITS-1:0]              next_append_host_tag,
  output logic [SLOT_BITS-1:0]                  next_append_slot,
  output logic [SET_WAY_BITS-1:0]               next_append_set_way
);

  localparam int PLRU_SETS_PER_ROW = 8;

  // Stage 3 decision, used by the forwarding below
  logic                      retire_decided;
  logic                      send_back_decided;
  logic                      hit;
  logic [WAY_BITS-1:0]       hit_way;
  logic                      append;
  logic                      append_to_match;
  logic [WAY_BITS-1:0]       match_way;
  logic [ENTRY_BITS-1:0]     match_entry;
  logic                      allocate;
  logic                      takeover;
  logic                      evict;
  logic                      victim_dirty;
  logic [SLICE_PAGE_BITS-1:0] victim_page;
  logic                      install_done;
  logic                      row_write;
  logic [ROW_BITS-1:0]       new_row;
  logic                      plru_write;
  logic [PLRU_BITS-1:0]      new_plru;

  // Stage 1
  logic                       s1_valid;
  logic                       s1_install;
  logic                       s1_write;
  logic [SLICE_PAGE_BITS-1:0] s1_page;
  logic [LINE_BITS-1:0]       s1_line;
  logic [HOST_TAG_BITS-1:0]   s1_host_tag;
  logic [SLOT_BITS-1:0]       s1_slot;
  logic [ENTRY_BITS-1:0]      s1_entry;
  logic [WAY_BITS-1:0]        s1_way;

  // Stage 2
  logic                       s2_valid;
  logic                       s2_install;
  logic                       s2_write;
  logic [SLICE_PAGE_BITS-1:0] s2_page;
  logic [LINE_BITS-1:0]       s2_line;
  logic [HOST_TAG_BITS-1:0]   s2_host_tag;
  logic [SLOT_BITS-1:0]       s2_slot;
  logic [ENTRY_BITS-1:0]      s2_entry;
  logic [WAY_BITS-1:0]        s2_way;
  logic [ROW_BITS-1:0]        s2_row;
  logic [PLRU_BITS-1:0]       s2_plru;

  // Stage 3
  logic                       s3_valid;
  logic                       s3_install;
  logic                       s3_write;
  logic [SLICE_PAGE_BITS-1:0] s3_page;
  logic [LINE_BITS-1:0]       s3_line;
  logic [HOST_TAG_BITS-1:0]   s3_host_tag;
  logic [SLOT_BITS-1:0]       s3_slot;
  logic [ENTRY_BITS-1:0]      s3_entry;
  logic [WAY_BITS-1:0]        s3_way;
  logic [ROW_BITS-1:0]        s3_row;
  logic [PLRU_BITS-1:0]       s3_plru;
  logic [WAYS-1:0]            s3_hit_ways;
  logic [MSHR_ENTRIES-1:0]    s3_match;
  logic                       s3_victim_found;
  logic [WAY_BITS-1:0]        s3_victim_way;
  logic                       s3_one_free;
  logic                       s3_two_free;
  logic [ENTRY_BITS-1:0]      s3_free_lowest;
  logic [ENTRY_BITS-1:0]      s3_free_highest;
  logic                       s3_may_allocate;

  // Row and PLRU writes decided in stage 3 reach the memories one cycle later
  logic                       row_pending;
  logic [SET_BITS-1:0]        row_pending_set;
  logic [ROW_BITS-1:0]        row_pending_data;
  logic                       plru_pending;
  logic [SET_BITS-1:0]        plru_pending_set;
  logic [PLRU_BITS-1:0]       plru_pending_bits;
  logic                       plru_previous;
  logic [SET_BITS-1:0]        plru_previous_set;
  logic [PLRU_BITS-1:0]       plru_previous_bits;

  // One-hot form of an entry index
  function automatic logic [MSHR_ENTRIES-1:0] entry_bit(input logic [ENTRY_BITS-1:0] entry);
    return MSHR_ENTRIES'(1) << entry;
  endfunction

  // Issue

  logic install_go;
  logic request_go;

  // Installations go first. A bank is not read in the cycle that it is written.
  assign install_go = init_done && install_valid && !(row_pending && (row_pending_set[0] == install_set[0]));
  assign request_go = init_done && !install_valid && head_valid && !(row_pending && (row_pending_set[0] == head_page[0]));
  assign install_take = install_go;
  assign issue = request_go && !send_back;

  assign lookup_valid = install_go || request_go;
  assign lookup_set = install_valid ? install_set : head_page[SET_BITS-1:0];
  assign plru_read_row = lookup_set[SET_BITS-1:3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_install <= 1'b0;
    end else begin
      s1_valid <= install_go || issue;
      s1_install <= install_go;
    end
    if (lookup_valid) begin
      s1_write <= head_write;
      s1_page <= install_valid ? {{TAG_BITS{1'b0}}, install_set} : head_page;
      s1_line <= head_line;
      s1_host_tag <= head_host_tag;
      s1_slot <= head_slot;
      s1_entry <= install_entry;
      s1_way <= install_way;
    end
  end

  // Stage 1: row and PLRU bits read

  logic [ROW_BITS-1:0]  s1_read_row;
  logic [PLRU_BITS-1:0] s1_read_plru;
  logic [ROW_BITS-1:0]  s1_row;
  logic [PLRU_BITS-1:0] s1_plru;
  logic [7:0]           unused_plru_bits;

  assign s1_read_row = s1_page[0] ? odd_row : even_row;

  always_comb begin
    s1_read_plru = '0;
    for (int k = 0; k < PLRU_SETS_PER_ROW; k++) begin
      if (s1_page[2:0] == 3'(k)) begin
        s1_read_plru = plru_row[k*PLRU_BITS +: PLRU_BITS];
      end
    end
  end

  // Bits 63:56 of a PLRU row hold no set
  assign unused_plru_bits = plru_row[63:56];

  // Forward the writes that the read missed, the newest first
  always_comb begin
    if (row_write && (s3_page[SET_BITS-1:0] == s1_page[SET_BITS-1:0])) begin
      s1_row = new_row;
    end else if (row_pending && (row_pending_set == s1_page[SET_BITS-1:0])) begin
      s1_row = row_pending_data;
    end else begin
      s1_row = s1_read_row;
    end
  end

  // The register file returns old data for a write in the cycle of the read, so the previous write is forwarded too
  always_comb begin
    if (plru_write && (s3_page[SET_BITS-1:0] == s1_page[SET_BITS-1:0])) begin
      s1_plru = new_plru;
    end else if (plru_pending && (plru_pending_set == s1_page[SET_BITS-1:0])) begin
      s1_plru = plru_pending_bits;
    end else if (plru_previous && (plru_previous_set == s1_page[SET_BITS-1:0])) begin
      s1_plru = plru_previous_bits;
    end else begin
      s1_plru = s1_read_plru;
    end
  end

  // A send-back flushes requests but lets installations pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_install <= 1'b0;
    end else begin
      s2_valid <= s1_valid && (s1_install || !send_back);
      s2_install <= s1_install;
    end
    if (s1_valid) begin
      s2_write <= s1_write;
      s2_page <= s1_page;
      s2_line <= s1_line;
      s2_host_tag <= s1_host_tag;
      s2_slot <= s1_slot;
      s2_entry <= s1_entry;
      s2_way <= s1_way;
      s2_row <= s1_row;
      s2_plru <= s1_plru;
    end
  end

  // Stage 2: tag compare, entry match, victim and free entries

  logic [WAYS-1:0]        tag_equal;
  logic [WAYS-1:0]        way_valid;
  logic [WAYS-1:0]        way_filling;
  logic [WAYS-1:0]        way_empty;
  logic                   same_set;
  logic                   same_page;
  logic [WAYS-1:0]        reserved_way;
  logic                   forward_plru;
  logic                   victim_found;
  logic [WAY_BITS-1:0]    read_victim_way;
  logic                   unused_forwarded_found;
  logic [WAY_BITS-1:0]    forwarded_victim_way;
  logic [WAY_BITS-1:0]    victim_way;
  logic [MSHR_ENTRIES-1:0] reserved_fetch;
  logic [MSHR_ENTRIES-1:0] reserved_eviction;
  logic [MSHR_ENTRIES-1:0] reserved_entries;
  logic                   one_free;
  logic                   two_free;
  logic [ENTRY_BITS-1:0]  free_lowest;
  logic [ENTRY_BITS-1:0]  free_highest;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      tag_equal[i] = s2_row[i*FIELD_BITS +: TAG_BITS] == s2_page[SLICE_PAGE_BITS-1:SET_BITS];
      way_valid[i] = s2_row[i*FIELD_BITS + TAG_BITS];
      way_filling[i] = s2_row[i*FIELD_BITS + TAG_BITS +: 2] == 2'b10;
      way_empty[i] = s2_row[i*FIELD_BITS + TAG_BITS +: 2] == 2'b00;
    end
  end

  assign lookup_page = s2_page;

  // Compare with stage 3 from registers only
  assign same_set = s3_valid && (s3_page[SET_BITS-1:0] == s2_page[SET_BITS-1:0]);
  assign same_page = same_set && (s3_page[SLICE_PAGE_BITS-1:SET_BITS] == s2_page[SLICE_PAGE_BITS-1:SET_BITS]);

  // Leave out the way and entries that stage 3 may allocate in this cycle, the highest entry only for an eviction
  assign reserved_way = (same_set && s3_may_allocate) ? WAYS'(1) << s3_victim_way : '0;
  assign reserved_fetch = s3_may_allocate ? entry_bit(s3_free_lowest) : '0;
  assign reserved_eviction = (s3_may_allocate && victim_dirty) ? entry_bit(s3_free_highest) : '0;
  assign reserved_entries = reserved_fetch | reserved_eviction;

  // Pick the victim from both the PLRU bits read and those that stage 3 writes to this set, and choose between
  // them last. The stage 3 decision settles late, so it must not run through the tree.
  assign forward_plru = plru_write && same_set;

  pcm_slice_plru_victim u_victim (
    .plru       (s2_plru),
    .candidates (~way_filling & ~reserved_way),
    .empty      (way_empty & ~reserved_way),
    .found      (victim_found),
    .way        (read_victim_way)
  );

  pcm_slice_plru_victim u_forwarded_victim (
    .plru       (new_plru),
    .candidates (~way_filling & ~reserved_way),
    .empty      (way_empty & ~reserved_way),
    .found      (unused_forwarded_found),
    .way        (forwarded_victim_way)
  );

  assign victim_way = forward_plru ? forwarded_victim_way : read_victim_way;

  pcm_slice_free_pick u_free_pick (
    .free     (free & ~reserved_entries),
    .one_free (one_free),
    .two_free (two_free),
    .lowest   (free_lowest),
    .highest  (free_highest)
  );

  // Apply the stage 3 row write and entry changes to the results passed on
  logic                    forward_row;
  logic [ROW_BITS-1:0]     s2_row_next;
  logic [WAYS-1:0]         next_valid;
  logic [WAYS-1:0]         hit_ways_next;
  logic [MSHR_ENTRIES-1:0] retired_entries;
  logic [MSHR_ENTRIES-1:0] kept_match;
  logic                    allocated_same_page;
  logic                    evicted_same_page;
  logic [MSHR_ENTRIES-1:0] match_next;
  logic                    may_allocate_next;
  logic                    s2_advance;

  assign forward_row = row_write && same_set;
  assign s2_row_next = forward_row ? new_row : s2_row;

  // An allocated way turns filling, so its old tag can no longer hit
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      next_valid[i] = s2_row_next[i*FIELD_BITS + TAG_BITS];
    end
  end

  assign hit_ways_next = tag_equal & next_valid;

  // Drop freed entries and take the match of a new entry or eviction for this page
  assign retired_entries = evict_done | (install_done ? entry_bit(s3_entry) : '0);
  assign kept_match = match & ~retired_entries;
  assign allocated_same_page = allocate && same_page;
  assign evicted_same_page = evict && same_set && tag_equal[s3_victim_way];

  always_comb begin
    if (allocated_same_page) begin
      match_next = entry_bit(s3_free_lowest);
    end else if (evicted_same_page) begin
      match_next = entry_bit(s3_free_highest);
    end else begin
      match_next = kept_match;
    end
  end

  // Predict from registers whether this request may allocate in stage 3, so that the next one leaves its
  // victim way and entries alone. A hit on the way that stage 3 may allocate can turn into a miss. A request
  // behind a possible allocation for its own page appends to that entry or is flushed with it.
  assign may_allocate_next = !s2_install && !(same_page && s3_may_allocate) &&
                             ((!(|(tag_equal & way_valid)) && !(|(match & (appendable | replaying)))) ||
                              (|(tag_equal & way_valid & reserved_way)));

  assign s2_advance = s2_valid && (s2_install || !send_back);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s3_install <= 1'b0;
      s3_may_allocate <= 1'b0;
    end else begin
      s3_valid <= s2_advance;
      s3_install <= s2_install;
      s3_may_allocate <= s2_advance && may_allocate_next;
    end
    if (s2_valid) begin
      s3_write <= s2_write;
      s3_page <= s2_page;
      s3_line <= s2_line;
      s3_host_tag <= s2_host_tag;
      s3_slot <= s2_slot;
      s3_entry <= s2_entry;
      s3_way <= s2_way;
      s3_row <= s2_row_next;
      s3_plru <= forward_plru ? new_plru : s2_plru;
      s3_hit_ways <= hit_ways_next;
      s3_match <= match_next;
      s3_victim_found <= victim_found;
      s3_victim_way <= victim_way;
      s3_one_free <= one_free;
      s3_two_free <= two_free;
      s3_free_lowest <= free_lowest;
      s3_free_highest <= free_highest;
    end
  end

  // Stage 3: decide and write

  pcm_slice_decide u_decide (
    .valid           (s3_valid),
    .install         (s3_install),
    .write           (s3_write),
    .page            (s3_page),
    .install_entry   (s3_entry),
    .install_way     (s3_way),
    .row             (s3_row),
    .plru            (s3_plru),
    .hit_ways        (s3_hit_ways),
    .match           (s3_match),
    .victim_found    (s3_victim_found),
    .victim_way      (s3_victim_way),
    .one_free        (s3_one_free),
    .two_free        (s3_two_free),
    .appendable      (appendable),
    .evicting        (evicting),
    .entry_dirty     (entry_dirty),
    .entry_way       (entry_way),
    .hit_ready       (hit_ready),
    .append_ready    (append_ready),
    .victim_dirty    (victim_dirty),
    .retire          (retire_decided),
    .send_back       (send_back_decided),
    .hit             (hit),
    .hit_way         (hit_way),
    .append          (append),
    .append_to_match (append_to_match),
    .match_way       (match_way),
    .match_entry     (match_entry),
    .allocate        (allocate),
    .takeover        (takeover),
    .evict           (evict),
    .evict_page      (victim_page),
    .install_done    (install_done),
    .row_write       (row_write),
    .new_row         (new_row),
    .plru_write      (plru_write),
    .new_plru        (new_plru)
  );

  assign retire = retire_decided;
  assign send_back = send_back_decided;

  // Memory writes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_pending <= 1'b0;
      plru_pending <= 1'b0;
      plru_previous <= 1'b0;
    end else begin
      row_pending <= row_write;
      plru_pending <= plru_write;
      plru_previous <= plru_pending;
    end
    row_pending_set <= s3_page[SET_BITS-1:0];
    row_pending_data <= new_row;
    plru_pending_set <= s3_page[SET_BITS-1:0];
    plru_pending_bits <= new_plru;
    plru_previous_set <= plru_pending_set;
    plru_previous_bits <= plru_pending_bits;
  end

  assign update_valid = row_pending;
  assign update_set = row_pending_set;
  assign update_row = row_pending_data;
  assign plru_write_valid = plru_pending;
  assign plru_write_set = plru_pending_set;
  assign plru_write_bits = plru_pending_bits;

  // Entry table changes
  assign alloc_valid = allocate;
  assign alloc_entry = s3_free_lowest;
  assign alloc_page = s3_page;
  assign alloc_way = s3_victim_way;
  assign alloc_write = s3_write;
  assign alloc_takeover = takeover;
  assign takeover_entry = match_entry;
  assign evict_valid = evict;
  assign evict_entry = s3_free_highest;
  assign evict_page = victim_page;
  assign append_dirty_valid = append_to_match && s3_write;
  assign append_dirty_entry = match_entry;
  assign install_free_valid = install_done;
  assign install_free_entry = s3_entry;

  // Hit command
  assign next_hit_valid = hit;
  assign next_hit_write = s3_write;
  assign next_hit_set_way = {s3_page[SET_BITS-1:0], hit_way};
  assign next_hit_line = s3_line;
  assign next_hit_host_tag = s3_host_tag;
  assign next_hit_slot = s3_slot;

  // Line for the miss buffer, to a new entry or to the matching one
  assign next_append_valid = append;
  assign next_append_entry = allocate ? s3_free_lowest : match_entry;
  assign next_append_write = s3_write;
  assign next_append_line = s3_line;
  assign next_append_host_tag = s3_host_tag;
  assign next_append_slot = s3_slot;
  assign next_append_set_way = {s3_page[SET_BITS-1:0], allocate ? s3_victim_way : match_way};

endmodule
