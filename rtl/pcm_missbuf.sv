// Miss buffer

module pcm_missbuf
  import pcm_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  output logic                           init_done,

  // Lines and triggers from the top
  input  logic                           app_valid,
  input  logic [1:0]                     app_slice,
  input  logic [ENTRY_BITS-1:0]          app_entry,
  input  logic                           app_trigger,
  input  logic                           app_write,
  input  logic [LINE_BITS-1:0]           app_line,
  input  logic [HOST_TAG_BITS-1:0]       app_host_tag,
  input  logic [FRAME_BITS-1:0]          app_frame,
  input  logic [DATA_BITS-1:0]           app_data,
  input  logic [BE_BITS-1:0]             app_be,
  output logic                           app_credit,
  output logic [2*SLICES-1:0]            slot_credit,

  // Replay commands to the top
  output logic                           rep_valid,
  output logic                           rep_write,
  output logic [DRAM_ADDR_BITS-1:0]      rep_addr,
  output logic [HOST_TAG_BITS-1:0]       rep_host_tag,
  output logic [DATA_BITS-1:0]           rep_data,
  output logic [BE_BITS-1:0]             rep_be,
  output logic                           rep_last,
  output logic [1:0]                     rep_slice,
  output logic [ENTRY_BITS-1:0]          rep_entry,
  input  logic                           rep_credit,

  // Test
  input  logic                           scan_en,
  input  logic [MISSBUF_SCAN_CHAINS-1:0] scan_in,
  output logic [MISSBUF_SCAN_CHAINS-1:0] scan_out
);

  localparam int LIST_BITS = 2 + $clog2(MSHR_ENTRIES);
  localparam int LIST_ROW_BITS = 2 + 2 * MB_SLOT_BITS + LINE_BITS + HOST_TAG_BITS;
  localparam int TRIGGER_DEPTH = 8;
  localparam int DATA_BANKS = DATA_BITS / 128;
  localparam int DESCRIPTOR_BITS = 34;

  // Register the reset
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= reset_n;
  end

  assign reset = !reset_n_q;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Input queue
  logic                     decode_valid;
  logic                     lookup_valid;
  logic [LIST_BITS-1:0]     lookup_list;
  logic [1:0]               lookup_slice;
  logic [ENTRY_BITS-1:0]    lookup_entry;
  logic                     lookup_trigger;
  logic                     lookup_write;
  logic [LINE_BITS-1:0]     lookup_line;
  logic                     pop;
  logic [HOST_TAG_BITS-1:0] head_host_tag;
  logic [FRAME_BITS-1:0]    head_frame;
  logic [DATA_BITS-1:0]     head_data;
  logic [BE_BITS-1:0]       head_be;

  pcm_missbuf_input #(
    .LIST_BITS (LIST_BITS)
  ) u_input (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .app_valid        (app_valid),
    .app_slice        (app_slice),
    .app_entry        (app_entry),
    .app_trigger      (app_trigger),
    .app_write        (app_write),
    .app_line         (app_line),
    .app_host_tag     (app_host_tag),
    .app_frame        (app_frame),
    .app_data         (app_data),
    .app_be           (app_be),
    .lookup_skip_head (decode_valid),
    .lookup_valid     (lookup_valid),
    .lookup_list      (lookup_list),
    .lookup_slice     (lookup_slice),
    .lookup_entry     (lookup_entry),
    .lookup_trigger   (lookup_trigger),
    .lookup_write     (lookup_write),
    .lookup_line      (lookup_line),
    .pop              (pop),
    .head_host_tag    (head_host_tag),
    .head_frame       (head_frame),
    .head_data        (head_data),
    .head_be          (head_be)
  );

  // List table
  logic [LIST_ROW_BITS-1:0] lookup_row;
  logic [LIST_ROW_BITS-1:0] last_row;
  logic                     list_write_valid;
  logic [LIST_BITS-1:0]     list_write_list;
  logic [LIST_ROW_BITS-1:0] list_write_row;

  pcm_missbuf_lists #(
    .LIST_BITS (LIST_BITS),
    .ROW_BITS  (LIST_ROW_BITS)
  ) u_lists (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lookup_list (lookup_list),
    .lookup_row  (lookup_row),
    .write_valid (list_write_valid),
    .write_list  (list_write_list),
    .write_row   (list_write_row),
    .last_row    (last_row)
  );

  // Free slots
  logic                    free_ready;
  logic                    slot_available;
  logic [MB_SLOT_BITS-1:0] free_slot;
  logic                    take;
  logic                    release_valid;
  logic [MB_SLOT_BITS-1:0] release_slot;
  logic [1:0]              release_slice;

  pcm_missbuf_free_list u_free_list (
    .clk            (clk),
    .reset          (reset),
    .ready          (free_ready),
    .slot_available (slot_available),
    .slot           (free_slot),
    .take           (take),
    .release_valid  (release_valid),
    .release_slot   (release_slot)
  );

  // Append stage
  logic                     trigger_full;
  logic                     trigger_push;
  logic [1:0]               trigger_push_slice;
  logic [ENTRY_BITS-1:0]    trigger_push_entry;
  logic [FRAME_BITS-1:0]    trigger_push_frame;
  logic [MB_SLOT_BITS-1:0]  trigger_push_head;
  logic                     append_request;
  logic                     append_grant;
  logic                     merge_write;
  logic                     append_data_access;
  logic                     append_data_write;
  logic [MB_SLOT_BITS-1:0]  append_data_address;
  logic                     append_descriptor_access;
  logic [MB_SLOT_BITS-1:0]  append_descriptor_address;
  logic                     append_descriptor_last;
  logic [MB_SLOT_BITS-1:0]  append_descriptor_next;
  logic [LINE_BITS-1:0]     append_descriptor_line;
  logic                     append_descriptor_write;
  logic [HOST_TAG_BITS-1:0] append_descriptor_host_tag;
  logic                     merge_credit;
  logic [1:0]               merge_slice;

  pcm_missbuf_append #(
    .LIST_BITS (LIST_BITS),
    .ROW_BITS  (LIST_ROW_BITS)
  ) u_append (
    .clk                 (clk),
    .reset               (reset),
    .lookup_valid        (lookup_valid),
    .lookup_list         (lookup_list),
    .lookup_slice        (lookup_slice),
    .lookup_entry        (lookup_entry),
    .lookup_trigger      (lookup_trigger),
    .lookup_write        (lookup_write),
    .lookup_line         (lookup_line),
    .lookup_row          (lookup_row),
    .decode_valid        (decode_valid),
    .head_host_tag       (head_host_tag),
    .head_frame          (head_frame),
    .pop                 (pop),
    .last_row            (last_row),
    .write_valid         (list_write_valid),
    .write_list          (list_write_list),
    .write_row           (list_write_row),
    .slot_available      (slot_available),
    .slot                (free_slot),
    .take                (take),
    .trigger_full        (trigger_full),
    .trigger_push        (trigger_push),
    .trigger_slice       (trigger_push_slice),
    .trigger_entry       (trigger_push_entry),
    .trigger_frame       (trigger_push_frame),
    .trigger_head        (trigger_push_head),
    .port_request        (append_request),
    .port_grant          (append_grant),
    .merge_write         (merge_write),
    .data_access         (append_data_access),
    .data_write          (append_data_write),
    .data_address        (append_data_address),
    .descriptor_access   (append_descriptor_access),
    .descriptor_address  (append_descriptor_address),
    .descriptor_last     (append_descriptor_last),
    .descriptor_next     (append_descriptor_next),
    .descriptor_line     (append_descriptor_line),
    .descriptor_write    (append_descriptor_write),
    .descriptor_host_tag (append_descriptor_host_tag),
    .merge_credit        (merge_credit),
    .merge_slice         (merge_slice)
  );

  // Trigger queue
  logic                    trigger_not_empty;
  logic [1:0]              trigger_slice;
  logic [ENTRY_BITS-1:0]   trigger_entry;
  logic [FRAME_BITS-1:0]   trigger_frame;
  logic [MB_SLOT_BITS-1:0] trigger_slot;
  logic                    trigger_pop;

  pcm_missbuf_trigger_queue #(
    .DEPTH (TRIGGER_DEPTH)
  ) u_trigger_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (trigger_push),
    .push_slice (trigger_push_slice),
    .push_entry (trigger_push_entry),
    .push_frame (trigger_push_frame),
    .push_head  (trigger_push_head),
    .full       (trigger_full),
    .pop        (trigger_pop),
    .not_empty  (trigger_not_empty),
    .head_slice (trigger_slice),
    .head_entry (trigger_entry),
    .head_frame (trigger_frame),
    .head_slot  (trigger_slot)
  );

  // Replay
  logic                       replay_request;
  logic                       replay_grant;
  logic                       replay_issue;
  logic [MB_SLOT_BITS-1:0]    replay_address;
  logic [DESCRIPTOR_BITS-1:0] descriptor_read;
  logic [DATA_BITS-1:0]       data_read;
  logic [BE_BITS-1:0]         be_read;
  logic                       read_last;
  logic [1:0]                 read_unused;
  logic [MB_SLOT_BITS-1:0]    read_next;
  logic [LINE_BITS-1:0]       read_line;
  logic                       read_write;
  logic [HOST_TAG_BITS-1:0]   read_host_tag;

  assign {read_last, read_unused, read_next, read_line, read_write, read_host_tag} = descriptor_read;

  pcm_missbuf_replay u_replay (
    .clk                 (clk),
    .reset               (reset),
    .trigger_not_empty   (trigger_not_empty),
    .trigger_slice       (trigger_slice),
    .trigger_entry       (trigger_entry),
    .trigger_frame       (trigger_frame),
    .trigger_slot        (trigger_slot),
    .trigger_pop         (trigger_pop),
    .request             (replay_request),
    .grant               (replay_grant),
    .issue               (replay_issue),
    .address             (replay_address),
    .descriptor_last     (read_last),
    .descriptor_next     (read_next),
    .descriptor_line     (read_line),
    .descriptor_write    (read_write),
    .descriptor_host_tag (read_host_tag),
    .read_data           (data_read),
    .read_be             (be_read),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .release_slice       (release_slice),
    .rep_valid           (rep_valid),
    .rep_write           (rep_write),
    .rep_addr            (rep_addr),
    .rep_host_tag        (rep_host_tag),
    .rep_data            (rep_data),
    .rep_be              (rep_be),
    .rep_last            (rep_last),
    .rep_slice           (rep_slice),
    .rep_entry           (rep_entry),
    .rep_credit          (rep_credit)
  );

  // Memory port arbiter
  logic                    data_access;
  logic                    data_write;
  logic [MB_SLOT_BITS-1:0] data_address;
  logic                    descriptor_access;
  logic                    descriptor_write;
  logic [MB_SLOT_BITS-1:0] descriptor_address;

  pcm_missbuf_arbiter u_arbiter (
    .clk                       (clk),
    .reset                     (reset),
    .append_request            (append_request),
    .append_grant              (append_grant),
    .merge_write               (merge_write),
    .append_data_access        (append_data_access),
    .append_data_write         (append_data_write),
    .append_data_address       (append_data_address),
    .append_descriptor_access  (append_descriptor_access),
    .append_descriptor_address (append_descriptor_address),
    .replay_request            (replay_request),
    .replay_grant              (replay_grant),
    .replay_issue              (replay_issue),
    .replay_address            (replay_address),
    .data_access               (data_access),
    .data_write                (data_write),
    .data_address              (data_address),
    .descriptor_access         (descriptor_access),
    .descriptor_write          (descriptor_write),
    .descriptor_address        (descriptor_address)
  );

  // Merge into the tail slot
  logic [DATA_BITS-1:0] data_write_data;
  logic [BE_BITS-1:0]   be_write_data;

  pcm_missbuf_merge u_merge (
    .merge_write (merge_write),
    .new_data    (head_data),
    .new_be      (head_be),
    .old_data    (data_read),
    .old_be      (be_read),
    .write_data  (data_write_data),
    .write_be    (be_write_data)
  );

  // Data memories
  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : g_data
    pcm_sram_256x128 u_data (
      .clk        (clk),
      .scan_en    (scan_en),
      .access     (data_access),
      .write      (data_write),
      .address    (data_address),
      .write_data (data_write_data[bank*128 +: 128]),
      .read_data  (data_read[bank*128 +: 128])
    );
  end

  // Byte enable memory
  pcm_sram_256x64 u_be (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (data_access),
    .write      (data_write),
    .address    (data_address),
    .write_data (be_write_data),
    .read_data  (be_read)
  );

  // Descriptor memory
  pcm_sram_256x34 u_descriptor (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (descriptor_access),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data ({append_descriptor_last, 2'b00, append_descriptor_next, append_descriptor_line,
                  append_descriptor_write, append_descriptor_host_tag}),
    .read_data  (descriptor_read)
  );

  // Return credits
  logic [2*SLICES-1:0] slot_credit_next;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slot_credit
    assign slot_credit_next[2*slice +: 2] = 2'(release_valid && release_slice == 2'(slice))
                                          + 2'(merge_credit && merge_slice == 2'(slice));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      app_credit  <= 1'b0;
      slot_credit <= '0;
      init_done   <= 1'b0;
    end else begin
      app_credit  <= pop;
      slot_credit <= slot_credit_next;
      init_done   <= free_ready;
    end
  end

endmodule
