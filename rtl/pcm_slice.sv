// Tag slice

module pcm_slice
  import pcm_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  output logic                         init_done,

  // Requests from the router
  input  logic                         req_valid,
  input  logic                         req_write,
  input  logic [SLICE_PAGE_BITS-1:0]   req_page,
  input  logic [LINE_BITS-1:0]         req_line,
  input  logic [HOST_TAG_BITS-1:0]     req_host_tag,
  input  logic [SLOT_BITS-1:0]         req_slot,
  output logic                         req_credit,

  // Hit commands
  output logic                         hit_valid,
  output logic                         hit_write,
  output logic [SET_WAY_BITS-1:0]      hit_set_way,
  output logic [LINE_BITS-1:0]         hit_line,
  output logic [HOST_TAG_BITS-1:0]     hit_host_tag,
  output logic [SLOT_BITS-1:0]         hit_slot,
  input  logic                         hit_credit,

  // Lines and replay triggers for the miss buffer
  output logic                         append_valid,
  output logic                         append_trigger,
  output logic [ENTRY_BITS-1:0]        append_entry,
  output logic                         append_write,
  output logic [LINE_BITS-1:0]         append_line,
  output logic [HOST_TAG_BITS-1:0]     append_host_tag,
  output logic [SLOT_BITS-1:0]         append_slot,
  output logic [SET_WAY_BITS-1:0]      append_set_way,
  input  logic                         append_credit,
  input  logic [1:0]                   slot_credit,

  // Flash commands and completions
  output logic                         fcmd_valid,
  output logic                         fcmd_write,
  output logic [SLICE_PAGE_BITS-1:0]   fcmd_page,
  output logic [SET_WAY_BITS-1:0]      fcmd_set_way,
  output logic [ENTRY_BITS-1:0]        fcmd_entry,
  output logic [FENCE_BITS-1:0]        fcmd_fence,
  input  logic                         fcmd_credit,
  input  logic                         fcpl_valid,
  input  logic                         fcpl_write,
  input  logic [ENTRY_BITS-1:0]        fcpl_entry,

  // End of a replay
  input  logic                         done_valid,
  input  logic [ENTRY_BITS-1:0]        done_entry,

  // Scan
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int ROW_BITS = WAYS * (TAG_BITS + 2);
  localparam int PLRU_BITS = WAYS - 1;

  // Register the reset once more at the partition edge
  logic local_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  // Scan chains are stitched after synthesis
  logic [SLICE_SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Input queue
  logic                       head_valid;
  logic                       head_write;
  logic [SLICE_PAGE_BITS-1:0] head_page;
  logic [LINE_BITS-1:0]       head_line;
  logic [HOST_TAG_BITS-1:0]   head_host_tag;
  logic [SLOT_BITS-1:0]       head_slot;
  logic                       issue;
  logic                       retire;
  logic                       send_back;

  pcm_slice_input_queue u_input_queue (
    .clk           (clk),
    .reset_n       (local_reset_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_page      (req_page),
    .req_line      (req_line),
    .req_host_tag  (req_host_tag),
    .req_slot      (req_slot),
    .req_credit    (req_credit),
    .head_valid    (head_valid),
    .head_write    (head_write),
    .head_page     (head_page),
    .head_line     (head_line),
    .head_host_tag (head_host_tag),
    .head_slot     (head_slot),
    .issue         (issue),
    .retire        (retire),
    .send_back     (send_back)
  );

  // Tag store
  logic                 lookup_valid;
  logic [SET_BITS-1:0]  lookup_set;
  logic [ROW_BITS-1:0]  even_row;
  logic [ROW_BITS-1:0]  odd_row;
  logic                 update_valid;
  logic [SET_BITS-1:0]  update_set;
  logic [ROW_BITS-1:0]  update_row;
  logic [5:0]           plru_read_row;
  logic [63:0]          plru_row;
  logic                 plru_write_valid;
  logic [SET_BITS-1:0]  plru_write_set;
  logic [PLRU_BITS-1:0] plru_write_bits;

  pcm_slice_tag_store u_tag_store (
    .clk              (clk),
    .reset_n          (local_reset_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .lookup_valid     (lookup_valid),
    .lookup_set       (lookup_set),
    .even_row         (even_row),
    .odd_row          (odd_row),
    .update_valid     (update_valid),
    .update_set       (update_set),
    .update_row       (update_row),
    .plru_read_valid  (lookup_valid),
    .plru_read_row    (plru_read_row),
    .plru_row         (plru_row),
    .plru_write_valid (plru_write_valid),
    .plru_write_set   (plru_write_set),
    .plru_write_bits  (plru_write_bits)
  );

  // Miss-status entries
  logic [SLICE_PAGE_BITS-1:0]            lookup_page;
  logic [MSHR_ENTRIES-1:0]               match;
  logic [MSHR_ENTRIES-1:0]               free;
  logic [MSHR_ENTRIES-1:0]               appendable;
  logic [MSHR_ENTRIES-1:0]               replaying;
  logic [MSHR_ENTRIES-1:0]               evicting;
  logic [MSHR_ENTRIES-1:0]               evict_done;
  logic [MSHR_ENTRIES-1:0]               entry_dirty;
  logic [MSHR_ENTRIES-1:0][WAY_BITS-1:0] entry_way;
  logic                                  alloc_valid;
  logic [ENTRY_BITS-1:0]                 alloc_entry;
  logic [SLICE_PAGE_BITS-1:0]            alloc_page;
  logic [WAY_BITS-1:0]                   alloc_way;
  logic                                  alloc_write;
  logic                                  alloc_takeover;
  logic [ENTRY_BITS-1:0]                 takeover_entry;
  logic                                  evict_valid;
  logic [ENTRY_BITS-1:0]                 evict_entry;
  logic [SLICE_PAGE_BITS-1:0]            evict_page;
  logic                                  append_dirty_valid;
  logic [ENTRY_BITS-1:0]                 append_dirty_entry;
  logic                                  install_free_valid;
  logic [ENTRY_BITS-1:0]                 install_free_entry;
  logic                                  install_valid;
  logic [ENTRY_BITS-1:0]                 install_entry;
  logic [SET_BITS-1:0]                   install_set;
  logic [WAY_BITS-1:0]                   install_way;
  logic                                  install_take;
  logic                                  trigger_valid;
  logic [ENTRY_BITS-1:0]                 trigger_entry;
  logic [SET_WAY_BITS-1:0]               trigger_set_way;
  logic                                  trigger_take;
  logic                                  flash_valid;
  logic                                  flash_write;
  logic [SLICE_PAGE_BITS-1:0]            flash_page;
  logic [SET_WAY_BITS-1:0]               flash_set_way;
  logic [ENTRY_BITS-1:0]                 flash_entry;
  logic                                  flash_take;

  pcm_slice_mshr u_mshr (
    .clk                (clk),
    .reset_n            (local_reset_n),
    .fcpl_valid         (fcpl_valid),
    .fcpl_write         (fcpl_write),
    .fcpl_entry         (fcpl_entry),
    .done_valid         (done_valid),
    .done_entry         (done_entry),
    .lookup_page        (lookup_page),
    .match              (match),
    .free               (free),
    .appendable         (appendable),
    .replaying          (replaying),
    .evicting           (evicting),
    .evict_done         (evict_done),
    .entry_dirty        (entry_dirty),
    .entry_way          (entry_way),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_page         (alloc_page),
    .alloc_way          (alloc_way),
    .alloc_write        (alloc_write),
    .alloc_takeover     (alloc_takeover),
    .takeover_entry     (takeover_entry),
    .evict_valid        (evict_valid),
    .evict_entry        (evict_entry),
    .evict_page         (evict_page),
    .append_dirty_valid (append_dirty_valid),
    .append_dirty_entry (append_dirty_entry),
    .install_free_valid (install_free_valid),
    .install_free_entry (install_free_entry),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_set        (install_set),
    .install_way        (install_way),
    .install_take       (install_take),
    .trigger_valid      (trigger_valid),
    .trigger_entry      (trigger_entry),
    .trigger_set_way    (trigger_set_way),
    .trigger_take       (trigger_take),
    .flash_valid        (flash_valid),
    .flash_write        (flash_write),
    .flash_page         (flash_page),
    .flash_set_way      (flash_set_way),
    .flash_entry        (flash_entry),
    .flash_take         (flash_take)
  );

  // Lookup pipeline
  logic                     hit_ready;
  logic                     append_ready;
  logic                     next_hit_valid;
  logic                     next_hit_write;
  logic [SET_WAY_BITS-1:0]  next_hit_set_way;
  logic [LINE_BITS-1:0]     next_hit_line;
  logic [HOST_TAG_BITS-1:0] next_hit_host_tag;
  logic [SLOT_BITS-1:0]     next_hit_slot;
  logic                     next_append_valid;
  logic [ENTRY_BITS-1:0]    next_append_entry;
  logic                     next_append_write;
  logic [LINE_BITS-1:0]     next_append_line;
  logic [HOST_TAG_BITS-1:0] next_append_host_tag;
  logic [SLOT_BITS-1:0]     next_append_slot;
  logic [SET_WAY_BITS-1:0]  next_append_set_way;

  pcm_slice_pipeline u_pipeline (
    .clk                  (clk),
    .reset_n              (local_reset_n),
    .init_done            (init_done),
    .head_valid           (head_valid),
    .head_write           (head_write),
    .head_page            (head_page),
    .head_line            (head_line),
    .head_host_tag        (head_host_tag),
    .head_slot            (head_slot),
    .issue                (issue),
    .retire               (retire),
    .send_back            (send_back),
    .install_valid        (install_valid),
    .install_entry        (install_entry),
    .install_set          (install_set),
    .install_way          (install_way),
    .install_take         (install_take),
    .lookup_valid         (lookup_valid),
    .lookup_set           (lookup_set),
    .even_row             (even_row),
    .odd_row              (odd_row),
    .update_valid         (update_valid),
    .update_set           (update_set),
    .update_row           (update_row),
    .plru_read_row        (plru_read_row),
    .plru_row             (plru_row),
    .plru_write_valid     (plru_write_valid),
    .plru_write_set       (plru_write_set),
    .plru_write_bits      (plru_write_bits),
    .lookup_page          (lookup_page),
    .match                (match),
    .free                 (free),
    .appendable           (appendable),
    .replaying            (replaying),
    .evicting             (evicting),
    .evict_done           (evict_done),
    .entry_dirty          (entry_dirty),
    .entry_way            (entry_way),
    .alloc_valid          (alloc_valid),
    .alloc_entry          (alloc_entry),
    .alloc_page           (alloc_page),
    .alloc_way            (alloc_way),
    .alloc_write          (alloc_write),
    .alloc_takeover       (alloc_takeover),
    .takeover_entry       (takeover_entry),
    .evict_valid          (evict_valid),
    .evict_entry          (evict_entry),
    .evict_page           (evict_page),
    .append_dirty_valid   (append_dirty_valid),
    .append_dirty_entry   (append_dirty_entry),
    .install_free_valid   (install_free_valid),
    .install_free_entry   (install_free_entry),
    .hit_ready            (hit_ready),
    .append_ready         (append_ready),
    .next_hit_valid       (next_hit_valid),
    .next_hit_write       (next_hit_write),
    .next_hit_set_way     (next_hit_set_way),
    .next_hit_line        (next_hit_line),
    .next_hit_host_tag    (next_hit_host_tag),
    .next_hit_slot        (next_hit_slot),
    .next_append_valid    (next_append_valid),
    .next_append_entry    (next_append_entry),
    .next_append_write    (next_append_write),
    .next_append_line     (next_append_line),
    .next_append_host_tag (next_append_host_tag),
    .next_append_slot     (next_append_slot),
    .next_append_set_way  (next_append_set_way)
  );

  // Output channels
  pcm_slice_output u_output (
    .clk                  (clk),
    .reset_n              (local_reset_n),
    .hit_credit           (hit_credit),
    .append_credit        (append_credit),
    .slot_credit          (slot_credit),
    .fcmd_credit          (fcmd_credit),
    .hit_ready            (hit_ready),
    .append_ready         (append_ready),
    .next_hit_valid       (next_hit_valid),
    .next_hit_write       (next_hit_write),
    .next_hit_set_way     (next_hit_set_way),
    .next_hit_line        (next_hit_line),
    .next_hit_host_tag    (next_hit_host_tag),
    .next_hit_slot        (next_hit_slot),
    .next_append_valid    (next_append_valid),
    .next_append_entry    (next_append_entry),
    .next_append_write    (next_append_write),
    .next_append_line     (next_append_line),
    .next_append_host_tag (next_append_host_tag),
    .next_append_slot     (next_append_slot),
    .next_append_set_way  (next_append_set_way),
    .trigger_valid        (trigger_valid),
    .trigger_entry        (trigger_entry),
    .trigger_set_way      (trigger_set_way),
    .trigger_take         (trigger_take),
    .flash_valid          (flash_valid),
    .flash_write          (flash_write),
    .flash_page           (flash_page),
    .flash_set_way        (flash_set_way),
    .flash_entry          (flash_entry),
    .flash_take           (flash_take),
    .hit_valid            (hit_valid),
    .hit_write            (hit_write),
    .hit_set_way          (hit_set_way),
    .hit_line             (hit_line),
    .hit_host_tag         (hit_host_tag),
    .hit_slot             (hit_slot),
    .append_valid         (append_valid),
    .append_trigger       (append_trigger),
    .append_entry         (append_entry),
    .append_write         (append_write),
    .append_line          (append_line),
    .append_host_tag      (append_host_tag),
    .append_slot          (append_slot),
    .append_set_way       (append_set_way),
    .fcmd_valid           (fcmd_valid),
    .fcmd_write           (fcmd_write),
    .fcmd_page            (fcmd_page),
    .fcmd_set_way         (fcmd_set_way),
    .fcmd_entry           (fcmd_entry),
    .fcmd_fence           (fcmd_fence)
  );

endmodule
