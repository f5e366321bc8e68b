// Page-cache manager top level

module pcm_top
  import pcm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,

  // West request and completion ports
  input  logic                      cxl_req_valid,
  output logic                      cxl_req_ready,
  input  logic                      cxl_req_write,
  input  logic [ADDR_BITS-1:0]      cxl_req_addr,
  input  logic [HOST_TAG_BITS-1:0]  cxl_req_tag,
  input  logic [DATA_BITS-1:0]      cxl_req_data,
  input  logic [BE_BITS-1:0]        cxl_req_be,
  output logic                      cxl_cpl_valid,
  input  logic                      cxl_cpl_ready,
  output logic                      cxl_cpl_write,
  output logic [HOST_TAG_BITS-1:0]  cxl_cpl_tag,
  output logic [DATA_BITS-1:0]      cxl_cpl_data,
  output logic                      cxl_cpl_status,

  // East DRAM ports
  output logic                      dram_cmd_valid,
  input  logic                      dram_cmd_ready,
  output logic                      dram_cmd_write,
  output logic [DRAM_ADDR_BITS-1:0] dram_cmd_addr,
  output logic [DRAM_TAG_BITS-1:0]  dram_cmd_tag,
  output logic [DATA_BITS-1:0]      dram_cmd_data,
  output logic [BE_BITS-1:0]        dram_cmd_be,
  input  logic                      dram_rd_valid,
  output logic                      dram_rd_ready,
  input  logic [DRAM_TAG_BITS-1:0]  dram_rd_tag,
  input  logic [DATA_BITS-1:0]      dram_rd_data,

  // East flash ports
  output logic                      flash_cmd_valid,
  input  logic                      flash_cmd_ready,
  output logic [FLASH_BITS-1:0]     flash_cmd_data,
  input  logic                      flash_cpl_valid,
  output logic                      flash_cpl_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // A completion carries only bits 63 and 8:0 of its command
  input  logic [FLASH_BITS-1:0]     flash_cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // North AHB-Lite port
  input  logic [31:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [2:0]                hburst,
  input  logic [3:0]                hprot,
  input  logic                      hmastlock,
  input  logic [31:0]               hwdata,
  input  logic                      hsel,
  input  logic                      hready,
  output logic [31:0]               hrdata,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic                      ot_alarm,

  // Test
  input  logic                      scan_en,
  input  logic                      scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains are stitched after synthesis
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int PARTITIONS   = SLICES + 1;
  localparam int MISSBUF      = SLICES;
  localparam int RESET_STAGES = 2;
  localparam int READ_STAGES  = 1;
  localparam int TOP_CHAIN    = SLICES * SLICE_SCAN_CHAINS + MISSBUF_SCAN_CHAINS;

  // Resets and clocks
  logic                       reset_n;
  logic                       ahb_reset_n;
  logic                       ahb_released;
  logic                       ahb_reset_n_core;
  logic                       reset_n_delayed;
  logic                       epoch;
  logic [RESET_STAGES-1:0]    partition_reset_stage [PARTITIONS];
  logic [PARTITIONS-1:0]      partition_reset_n;
  logic                       divided_clk;
  logic                       clk_sensor;
  logic                       sensor_reset_n;

  // Partition state
  logic [PARTITIONS-1:0]      init_done;
  logic [PARTITIONS-1:0]      init_seen_low;
  logic [PARTITIONS-1:0]      partition_ready;
  logic                       core_ready;
  logic                       core_busy;

  // Register copies
  logic                       control_valid;
  logic                       control_enable;
  logic                       control_alarm_enable;
  logic [SENSOR_CODE_BITS-1:0] threshold;

  // Requests to the slices
  logic [SLICES-1:0]          req_valid;
  logic                       req_write;
  logic [SLICE_PAGE_BITS-1:0] req_page;
  logic [LINE_BITS-1:0]       req_line;
  logic [HOST_TAG_BITS-1:0]   req_host_tag;
  logic [SLOT_BITS-1:0]       req_slot;
  logic [SLICES-1:0]          raw_req_credit;

  // Hit commands
  logic [SLICES-1:0]          raw_hit_valid;
  logic                       hit_write    [SLICES];
  logic [SET_WAY_BITS-1:0]    hit_set_way  [SLICES];
  logic [LINE_BITS-1:0]       hit_line     [SLICES];
  logic [HOST_TAG_BITS-1:0]   hit_host_tag [SLICES];
  logic [SLOT_BITS-1:0]       hit_slot     [SLICES];
  logic [SLICES-1:0]          hit_credit;

  // Appends
  logic [SLICES-1:0]          raw_append_valid;
  logic                       append_trigger  [SLICES];
  logic [ENTRY_BITS-1:0]      append_entry    [SLICES];
  logic                       append_write    [SLICES];
  logic [LINE_BITS-1:0]       append_line     [SLICES];
  logic [HOST_TAG_BITS-1:0]   append_host_tag [SLICES];
  logic [SLOT_BITS-1:0]       append_slot     [SLICES];
  logic [SET_WAY_BITS-1:0]    append_set_way  [SLICES];
  logic [SLICES-1:0]          append_credit;
  logic [1:0]                 slot_credit [SLICES];

  // Flash commands and completions
  logic [SLICES-1:0]          raw_fcmd_valid;
  logic                       fcmd_write   [SLICES];
  logic [SLICE_PAGE_BITS-1:0] fcmd_page    [SLICES];
  logic [SET_WAY_BITS-1:0]    fcmd_set_way [SLICES];
  logic [ENTRY_BITS-1:0]      fcmd_entry   [SLICES];
  logic [FENCE_BITS-1:0]      fcmd_fence   [SLICES];
  logic [SLICES-1:0]          fcmd_credit;
  logic [SLICES-1:0]          fcpl_valid;
  logic                       fcpl_write;
  logic [ENTRY_BITS-1:0]      fcpl_entry;
  logic [FENCE_BITS-1:0]      hit_accepted [SLICES];

  // Replay ends
  logic [SLICES-1:0]          done_valid;
  logic [ENTRY_BITS-1:0]      done_entry;

  // Miss buffer
  logic                       app_valid;
  logic [1:0]                 app_slice;
  logic [ENTRY_BITS-1:0]      app_entry;
  logic                       app_trigger;
  logic                       app_write;
  logic [LINE_BITS-1:0]       app_line;
  logic [HOST_TAG_BITS-1:0]   app_host_tag;
  logic [FRAME_BITS-1:0]      app_frame;
  logic [DATA_BITS-1:0]       app_data;
  logic [BE_BITS-1:0]         app_be;
  logic                       raw_app_credit;
  logic [2*SLICES-1:0]        raw_slot_credit;
  logic [2*SLICES-1:0]        slot_credit_stage;
  logic                       raw_rep_valid;
  logic                       rep_write;
  logic [DRAM_ADDR_BITS-1:0]  rep_addr;
  logic [HOST_TAG_BITS-1:0]   rep_host_tag;
  logic [DATA_BITS-1:0]       rep_data;
  logic [BE_BITS-1:0]         rep_be;
  logic                       rep_last;
  logic [1:0]                 rep_slice;
  logic [ENTRY_BITS-1:0]      rep_entry;
  logic                       rep_credit;

  // Write buffer
  logic                       slot_allocate;
  logic [SLOT_BITS-1:0]       allocate_slot;
  logic                       slot_available;
  logic                       spare_slot_available;
  logic                       buffer_write_valid;
  logic [SLOT_BITS-1:0]       buffer_write_slot;
  logic [DATA_BITS-1:0]       buffer_write_data;
  logic [BE_BITS-1:0]         buffer_write_be;
  logic                       issue_read_granted;
  logic [WB_SLOTS-1:0]        issue_select_granted;
  logic                       read_select_load;
  logic [WB_SLOTS-1:0]        copy_select_next;
  logic [WB_SLOTS-1:0]        read_select_next;
  logic [DATA_BITS-1:0]       buffer_read_data;
  logic [BE_BITS-1:0]         buffer_read_be;
  logic                       issue_free;
  logic [SLOT_BITS-1:0]       issue_free_slot;
  logic                       copy_free;
  logic [SLOT_BITS-1:0]       copy_free_slot;

  // Completions
  logic                       refuse_valid;
  logic                       refuse_write;
  logic [HOST_TAG_BITS-1:0]   refuse_tag;
  logic                       hit_completion_valid;
  logic [HOST_TAG_BITS-1:0]   hit_completion_tag;
  logic                       copy_completion_valid;
  logic [HOST_TAG_BITS-1:0]   copy_completion_tag;
  logic                       completion_credit;
  logic                       stale_read;
  logic                       stale_flash;

  // Sensor
  logic                       sensor_enable;
  logic [SENSOR_CODE_BITS-1:0] sensor_temperature_raw;
  logic [SENSOR_CODE_BITS-1:0] sensor_voltage_raw;
  logic                       sensor_valid_raw;
  logic [SENSOR_CODE_BITS-1:0] sensor_temperature;
  logic [SENSOR_CODE_BITS-1:0] sensor_voltage;
  logic                       sensor_valid;
  logic                       sensor_alarm;

  // Synchronize the resets
  /* verilator lint_off PINCONNECTEMPTY */
  pcm_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .released      (),
    .reset_n       (reset_n)
  );

  pcm_reset_sync u_ahb_reset (
    .clk           (hclk),
    .async_reset_n (hresetn),
    .released      (ahb_released),
    .reset_n       (ahb_reset_n)
  );

  pcm_reset_sync u_sensor_reset (
    .clk           (clk_sensor),
    .async_reset_n (rst_n),
    .released      (),
    .reset_n       (sensor_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Delay the core reset equally to every partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition_reset

    always_ff @(posedge clk) begin
      partition_reset_stage[p] <= {partition_reset_stage[p][RESET_STAGES-2:0], reset_n};
    end

    assign partition_reset_n[p] = partition_reset_stage[p][RESET_STAGES-1];

  end

  // Toggle the epoch on each core reset, and clear it when both resets are asserted
  pcm_sync u_ahb_reset_core (
    .clk (clk),
    .d   (ahb_reset_n),
    .q   (ahb_reset_n_core)
  );

  always_ff @(posedge clk) begin
    reset_n_delayed <= reset_n;
    if (!reset_n && !ahb_reset_n_core) begin
      epoch <= 1'b0;
    end else if (!reset_n && reset_n_delayed) begin
      epoch <= !epoch;
    end
  end

  // Track partition readiness. A partition counts as ready only after its
  // init_done has been seen low, because it leaves reset after the top.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_seen_low   <= '0;
      partition_ready <= '0;
      core_ready      <= 1'b0;
      core_busy       <= 1'b1;
    end else begin
      init_seen_low   <= init_seen_low | ~init_done;
      partition_ready <= init_seen_low & init_done;
      core_ready      <= (&partition_ready) && control_valid;
      core_busy       <= !(&partition_ready);
    end
  end

  // Divide the sensor clock, and replace it with clk in test mode
  pcm_clock_divider u_clock_divider (
    .clk         (clk),
    .reset_n     (reset_n),
    .divided_clk (divided_clk)
  );

  pcm_clock_mux u_sensor_clock_mux (
    .clk_functional (divided_clk),
    .clk_test       (clk),
    .select_test    (scan_mode),
    .clk_out        (clk_sensor)
  );

  // Tag slices
  pcm_slice u_slice0 (
    .clk             (clk),
    .reset_n         (partition_reset_n[0]),
    .init_done       (init_done[0]),
    .req_valid       (req_valid[0]),
    .req_write       (req_write),
    .req_page        (req_page),
    .req_line        (req_line),
    .req_host_tag    (req_host_tag),
    .req_slot        (req_slot),
    .req_credit      (raw_req_credit[0]),
    .hit_valid       (raw_hit_valid[0]),
    .hit_write       (hit_write[0]),
    .hit_set_way     (hit_set_way[0]),
    .hit_line        (hit_line[0]),
    .hit_host_tag    (hit_host_tag[0]),
    .hit_slot        (hit_slot[0]),
    .hit_credit      (hit_credit[0]),
    .append_valid    (raw_append_valid[0]),
    .append_trigger  (append_trigger[0]),
    .append_entry    (append_entry[0]),
    .append_write    (append_write[0]),
    .append_line     (append_line[0]),
    .append_host_tag (append_host_tag[0]),
    .append_slot     (append_slot[0]),
    .append_set_way  (append_set_way[0]),
    .append_credit   (append_credit[0]),
    .slot_credit     (slot_credit[0]),
    .fcmd_valid      (raw_fcmd_valid[0]),
    .fcmd_write      (fcmd_write[0]),
    .fcmd_page       (fcmd_page[0]),
    .fcmd_set_way    (fcmd_set_way[0]),
    .fcmd_entry      (fcmd_entry[0]),
    .fcmd_fence      (fcmd_fence[0]),
    .fcmd_credit     (fcmd_credit[0]),
    .fcpl_valid      (fcpl_valid[0]),
    .fcpl_write      (fcpl_write),
    .fcpl_entry      (fcpl_entry),
    .done_valid      (done_valid[0]),
    .done_entry      (done_entry),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0 +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[0 +: SLICE_SCAN_CHAINS])
  );

  pcm_slice u_slice1 (
    .clk             (clk),
    .reset_n         (partition_reset_n[1]),
    .init_done       (init_done[1]),
    .req_valid       (req_valid[1]),
    .req_write       (req_write),
    .req_page        (req_page),
    .req_line        (req_line),
    .req_host_tag    (req_host_tag),
    .req_slot        (req_slot),
    .req_credit      (raw_req_credit[1]),
    .hit_valid       (raw_hit_valid[1]),
    .hit_write       (hit_write[1]),
    .hit_set_way     (hit_set_way[1]),
    .hit_line        (hit_line[1]),
    .hit_host_tag    (hit_host_tag[1]),
    .hit_slot        (hit_slot[1]),
    .hit_credit      (hit_credit[1]),
    .append_valid    (raw_append_valid[1]),
    .append_trigger  (append_trigger[1]),
    .append_entry    (append_entry[1]),
    .append_write    (append_write[1]),
    .append_line     (append_line[1]),
    .append_host_tag (append_host_tag[1]),
    .append_slot     (append_slot[1]),
    .append_set_way  (append_set_way[1]),
    .append_credit   (append_credit[1]),
    .slot_credit     (slot_credit[1]),
    .fcmd_valid      (raw_fcmd_valid[1]),
    .fcmd_write      (fcmd_write[1]),
    .fcmd_page       (fcmd_page[1]),
    .fcmd_set_way    (fcmd_set_way[1]),
    .fcmd_entry      (fcmd_entry[1]),
    .fcmd_fence      (fcmd_fence[1]),
    .fcmd_credit     (fcmd_credit[1]),
    .fcpl_valid      (fcpl_valid[1]),
    .fcpl_write      (fcpl_write),
    .fcpl_entry      (fcpl_entry),
    .done_valid      (done_valid[1]),
    .done_entry      (done_entry),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  pcm_slice u_slice2 (
    .clk             (clk),
    .reset_n         (partition_reset_n[2]),
    .init_done       (init_done[2]),
    .req_valid       (req_valid[2]),
    .req_write       (req_write),
    .req_page        (req_page),
    .req_line        (req_line),
    .req_host_tag    (req_host_tag),
    .req_slot        (req_slot),
    .req_credit      (raw_req_credit[2]),
    .hit_valid       (raw_hit_valid[2]),
    .hit_write       (hit_write[2]),
    .hit_set_way     (hit_set_way[2]),
    .hit_line        (hit_line[2]),
    .hit_host_tag    (hit_host_tag[2]),
    .hit_slot        (hit_slot[2]),
    .hit_credit      (hit_credit[2]),
    .append_valid    (raw_append_valid[2]),
    .append_trigger  (append_trigger[2]),
    .append_entry    (append_entry[2]),
    .append_write    (append_write[2]),
    .append_line     (append_line[2]),
    .append_host_tag (append_host_tag[2]),
    .append_slot     (append_slot[2]),
    .append_set_way  (append_set_way[2]),
    .append_credit   (append_credit[2]),
    .slot_credit     (slot_credit[2]),
    .fcmd_valid      (raw_fcmd_valid[2]),
    .fcmd_write      (fcmd_write[2]),
    .fcmd_page       (fcmd_page[2]),
    .fcmd_set_way    (fcmd_set_way[2]),
    .fcmd_entry      (fcmd_entry[2]),
    .fcmd_fence      (fcmd_fence[2]),
    .fcmd_credit     (fcmd_credit[2]),
    .fcpl_valid      (fcpl_valid[2]),
    .fcpl_write      (fcpl_write),
    .fcpl_entry      (fcpl_entry),
    .done_valid      (done_valid[2]),
    .done_entry      (done_entry),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  pcm_slice u_slice3 (
    .clk             (clk),
    .reset_n         (partition_reset_n[3]),
    .init_done       (init_done[3]),
    .req_valid       (req_valid[3]),
    .req_write       (req_write),
    .req_page        (req_page),
    .req_line        (req_line),
    .req_host_tag    (req_host_tag),
    .req_slot        (req_slot),
    .req_credit      (raw_req_credit[3]),
    .hit_valid       (raw_hit_valid[3]),
    .hit_write       (hit_write[3]),
    .hit_set_way     (hit_set_way[3]),
    .hit_line        (hit_line[3]),
    .hit_host_tag    (hit_host_tag[3]),
    .hit_slot        (hit_slot[3]),
    .hit_credit      (hit_credit[3]),
    .append_valid    (raw_append_valid[3]),
    .append_trigger  (append_trigger[3]),
    .append_entry    (append_entry[3]),
    .append_write    (append_write[3]),
    .append_line     (append_line[3]),
    .append_host_tag (append_host_tag[3]),
    .append_slot     (append_slot[3]),
    .append_set_way  (append_set_way[3]),
    .append_credit   (append_credit[3]),
    .slot_credit     (slot_credit[3]),
    .fcmd_valid      (raw_fcmd_valid[3]),
    .fcmd_write      (fcmd_write[3]),
    .fcmd_page       (fcmd_page[3]),
    .fcmd_set_way    (fcmd_set_way[3]),
    .fcmd_entry      (fcmd_entry[3]),
    .fcmd_fence      (fcmd_fence[3]),
    .fcmd_credit     (fcmd_credit[3]),
    .fcpl_valid      (fcpl_valid[3]),
    .fcpl_write      (fcpl_write),
    .fcpl_entry      (fcpl_entry),
    .done_valid      (done_valid[3]),
    .done_entry      (done_entry),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );
  // Miss buffer
  pcm_missbuf u_missbuf (
    .clk          (clk),
    .reset_n      (partition_reset_n[MISSBUF]),
    .init_done    (init_done[MISSBUF]),
    .app_valid    (app_valid),
    .app_slice    (app_slice),
    .app_entry    (app_entry),
    .app_trigger  (app_trigger),
    .app_write    (app_write),
    .app_line     (app_line),
    .app_host_tag (app_host_tag),
    .app_frame    (app_frame),
    .app_data     (app_data),
    .app_be       (app_be),
    .app_credit   (raw_app_credit),
    .slot_credit  (raw_slot_credit),
    .rep_valid    (raw_rep_valid),
    .rep_write    (rep_write),
    .rep_addr     (rep_addr),
    .rep_host_tag (rep_host_tag),
    .rep_data     (rep_data),
    .rep_be       (rep_be),
    .rep_last     (rep_last),
    .rep_slice    (rep_slice),
    .rep_entry    (rep_entry),
    .rep_credit   (rep_credit),
    .scan_en      (scan_en),
    .scan_in      (scan_in[SLICES * SLICE_SCAN_CHAINS +: MISSBUF_SCAN_CHAINS]),
    .scan_out     (scan_out[SLICES * SLICE_SCAN_CHAINS +: MISSBUF_SCAN_CHAINS])
  );

  assign scan_out[TOP_CHAIN +: TOP_SCAN_CHAINS] = '0;

  // Return slots to the slices across the die
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_credit_stage <= '0;
    end else begin
      slot_credit_stage <= raw_slot_credit & {2*SLICES{partition_ready[MISSBUF]}};
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slot_credit
    assign slot_credit[s] = slot_credit_stage[2*s +: 2];
  end

  // Request router
  pcm_ingress u_ingress (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .control_enable       (control_enable),
    .cxl_req_valid        (cxl_req_valid),
    .cxl_req_ready        (cxl_req_ready),
    .cxl_req_write        (cxl_req_write),
    .cxl_req_addr         (cxl_req_addr),
    .cxl_req_tag          (cxl_req_tag),
    .cxl_req_data         (cxl_req_data),
    .cxl_req_be           (cxl_req_be),
    .req_valid            (req_valid),
    .req_write            (req_write),
    .req_page             (req_page),
    .req_line             (req_line),
    .req_host_tag         (req_host_tag),
    .req_slot             (req_slot),
    .req_credit           (raw_req_credit & partition_ready[SLICES-1:0]),
    .slot_allocate        (slot_allocate),
    .allocate_slot        (allocate_slot),
    .slot_available       (slot_available),
    .spare_slot_available (spare_slot_available),
    .buffer_write_valid   (buffer_write_valid),
    .buffer_write_slot    (buffer_write_slot),
    .buffer_write_data    (buffer_write_data),
    .buffer_write_be      (buffer_write_be),
    .refuse_valid         (refuse_valid),
    .refuse_write         (refuse_write),
    .refuse_tag           (refuse_tag),
    .completion_credit    (completion_credit)
  );

  // Write data, with DRAM issue ahead of the miss buffer copy on the read port
  assign read_select_next = issue_read_granted ? issue_select_granted : copy_select_next;

  pcm_write_buffer u_write_buffer (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .allocate             (slot_allocate),
    .allocate_slot        (allocate_slot),
    .slot_available       (slot_available),
    .spare_slot_available (spare_slot_available),
    .write_valid          (buffer_write_valid),
    .write_slot           (buffer_write_slot),
    .write_data           (buffer_write_data),
    .write_be             (buffer_write_be),
    .read_select_load     (read_select_load),
    .read_select_next     (read_select_next),
    .read_data            (buffer_read_data),
    .read_be              (buffer_read_be),
    .issue_free           (issue_free),
    .issue_free_slot      (issue_free_slot),
    .copy_free            (copy_free),
    .copy_free_slot       (copy_free_slot)
  );

  // DRAM command port
  pcm_dram_arbiter u_dram_arbiter (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .epoch            (epoch),
    .hit_valid        (raw_hit_valid & partition_ready[SLICES-1:0]),
    .hit_write        (hit_write),
    .hit_set_way      (hit_set_way),
    .hit_line         (hit_line),
    .hit_host_tag     (hit_host_tag),
    .hit_slot         (hit_slot),
    .hit_credit       (hit_credit),
    .rep_valid        (raw_rep_valid && partition_ready[MISSBUF]),
    .rep_write        (rep_write),
    .rep_addr         (rep_addr),
    .rep_host_tag     (rep_host_tag),
    .rep_data         (rep_data),
    .rep_be           (rep_be),
    .rep_last         (rep_last),
    .rep_slice        (rep_slice),
    .rep_entry        (rep_entry),
    .rep_credit       (rep_credit),
    .buffer_read_granted   (issue_read_granted),
    .buffer_select_granted (issue_select_granted),
    .buffer_select_load    (read_select_load),
    .buffer_read_data (buffer_read_data),
    .buffer_read_be   (buffer_read_be),
    .slot_free        (issue_free),
    .slot_free_slot   (issue_free_slot),
    .dram_cmd_valid   (dram_cmd_valid),
    .dram_cmd_ready   (dram_cmd_ready),
    .dram_cmd_write   (dram_cmd_write),
    .dram_cmd_addr    (dram_cmd_addr),
    .dram_cmd_tag     (dram_cmd_tag),
    .dram_cmd_data    (dram_cmd_data),
    .dram_cmd_be      (dram_cmd_be),
    .completion_valid (hit_completion_valid),
    .completion_tag   (hit_completion_tag),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .hit_accepted     (hit_accepted)
  );

  // Appends to the miss buffer
  pcm_append_path u_append_path (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .append_valid     (raw_append_valid & partition_ready[SLICES-1:0]),
    .append_trigger   (append_trigger),
    .append_entry     (append_entry),
    .append_write     (append_write),
    .append_line      (append_line),
    .append_host_tag  (append_host_tag),
    .append_slot      (append_slot),
    .append_set_way   (append_set_way),
    .append_credit    (append_credit),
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
    .app_credit       (raw_app_credit && partition_ready[MISSBUF]),
    .buffer_select_load   (read_select_load),
    .buffer_issue_granted (issue_read_granted),
    .buffer_select_next   (copy_select_next),
    .buffer_read_data (buffer_read_data),
    .buffer_read_be   (buffer_read_be),
    .slot_free        (copy_free),
    .slot_free_slot   (copy_free_slot),
    .completion_valid (copy_completion_valid),
    .completion_tag   (copy_completion_tag)
  );

  // Completion port
  pcm_read_return #(
    .READ_STAGES (READ_STAGES)
  ) u_read_return (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .core_ready            (core_ready),
    .epoch                 (epoch),
    .dram_rd_valid         (dram_rd_valid),
    .dram_rd_ready         (dram_rd_ready),
    .dram_rd_tag           (dram_rd_tag),
    .dram_rd_data          (dram_rd_data),
    .hit_completion_valid  (hit_completion_valid),
    .hit_completion_tag    (hit_completion_tag),
    .copy_completion_valid (copy_completion_valid),
    .copy_completion_tag   (copy_completion_tag),
    .refuse_valid          (refuse_valid),
    .refuse_write          (refuse_write),
    .refuse_tag            (refuse_tag),
    .completion_credit     (completion_credit),
    .cxl_cpl_valid         (cxl_cpl_valid),
    .cxl_cpl_ready         (cxl_cpl_ready),
    .cxl_cpl_write         (cxl_cpl_write),
    .cxl_cpl_tag           (cxl_cpl_tag),
    .cxl_cpl_data          (cxl_cpl_data),
    .cxl_cpl_status        (cxl_cpl_status),
    .stale_drop            (stale_read)
  );

  // Flash ports
  pcm_flash_queue u_flash_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .epoch           (epoch),
    .fcmd_valid      (raw_fcmd_valid & partition_ready[SLICES-1:0]),
    .fcmd_write      (fcmd_write),
    .fcmd_page       (fcmd_page),
    .fcmd_set_way    (fcmd_set_way),
    .fcmd_entry      (fcmd_entry),
    .fcmd_fence      (fcmd_fence),
    .fcmd_credit     (fcmd_credit),
    .hit_accepted    (hit_accepted),
    .flash_cmd_valid (flash_cmd_valid),
    .flash_cmd_ready (flash_cmd_ready),
    .flash_cmd_data  (flash_cmd_data),
    .flash_cpl_valid (flash_cpl_valid),
    .flash_cpl_ready (flash_cpl_ready),
    .flash_cpl_write (flash_cpl_data[FLASH_BITS-1]),
    .flash_cpl_epoch (flash_cpl_data[8]),
    .flash_cpl_slice (flash_cpl_data[7:6]),
    .flash_cpl_entry (flash_cpl_data[ENTRY_BITS-1:0]),
    .fcpl_valid      (fcpl_valid),
    .fcpl_write      (fcpl_write),
    .fcpl_entry      (fcpl_entry),
    .stale_drop      (stale_flash)
  );

  // Registers
  pcm_ahb_registers u_ahb_registers (
    .hclk                 (hclk),
    .ahb_reset_n          (ahb_reset_n),
    .ahb_released         (ahb_released),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hburst               (hburst),
    .hprot                (hprot),
    .hmastlock            (hmastlock),
    .hwdata               (hwdata),
    .hsel                 (hsel),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .clk                  (clk),
    .reset_n              (reset_n),
    .core_busy            (core_busy),
    .stale_read           (stale_read),
    .stale_flash          (stale_flash),
    .sensor_temperature   (sensor_temperature),
    .sensor_voltage       (sensor_voltage),
    .sensor_valid         (sensor_valid),
    .sensor_alarm         (sensor_alarm),
    .control_valid        (control_valid),
    .control_enable       (control_enable),
    .control_alarm_enable (control_alarm_enable),
    .threshold            (threshold)
  );

  // Sensor
  pcm_sensor_interface u_sensor_interface (
    .clk                (clk),
    .reset_n            (reset_n),
    .clk_sensor         (clk_sensor),
    .sensor_reset_n     (sensor_reset_n),
    .scan_mode          (scan_mode),
    .threshold          (threshold),
    .alarm_enable       (control_alarm_enable),
    .sensor_enable      (sensor_enable),
    .sensor_temperature (sensor_temperature_raw),
    .sensor_voltage     (sensor_voltage_raw),
    .sensor_valid       (sensor_valid_raw),
    .temperature        (sensor_temperature),
    .voltage            (sensor_voltage),
    .reading_valid      (sensor_valid),
    .alarm_status       (sensor_alarm),
    .ot_alarm           (ot_alarm)
  );

  pcm_thermal_sensor u_sensor (
    .clk         (clk_sensor),
    .enable      (sensor_enable),
    .temperature (sensor_temperature_raw),
    .voltage     (sensor_voltage_raw),
    .valid       (sensor_valid_raw)
  );

endmodule
