// Page-cache manager top-level testbench

`timescale 1ns / 1ps

module pcm_tb;

  import pcm_pkg::*;
  import pcm_tb_pkg::*;

  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_CONTROL = 32'h04;
  localparam logic [31:0] REG_STATUS = 32'h08;
  localparam logic [31:0] REG_OT_THRESHOLD = 32'h0c;
  localparam logic [31:0] REG_SENSOR = 32'h10;
  localparam logic [31:0] REG_STALE_COUNT = 32'h14;
  localparam logic [31:0] OTHER_SLAVE = 32'h8000_0000;

  typedef string string_queue_t[$];

  localparam int HIT_LATENCY_LIMIT = 10;
  localparam int READ_LATENCY_LIMIT = 5;
  localparam real THROUGHPUT_LIMIT_GBPS = 64.0;

  // Clocks, resets and test inputs
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  // Assert both resets 1 ps after the start, so that the asynchronous clears see a falling edge
  // whatever value a random start gives them
  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    #0.001;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // West edge
  logic                     cxl_req_valid;
  logic                     cxl_req_ready;
  logic                     cxl_req_write;
  logic [ADDR_BITS-1:0]     cxl_req_addr;
  logic [HOST_TAG_BITS-1:0] cxl_req_tag;
  logic [DATA_BITS-1:0]     cxl_req_data;
  logic [BE_BITS-1:0]       cxl_req_be;
  logic                     cxl_cpl_valid;
  logic                     cxl_cpl_ready;
  logic                     cxl_cpl_write;
  logic [HOST_TAG_BITS-1:0] cxl_cpl_tag;
  logic [DATA_BITS-1:0]     cxl_cpl_data;
  logic                     cxl_cpl_status;

  // East edge
  logic                      dram_cmd_valid;
  logic                      dram_cmd_ready;
  logic                      dram_cmd_write;
  logic [DRAM_ADDR_BITS-1:0] dram_cmd_addr;
  logic [DRAM_TAG_BITS-1:0]  dram_cmd_tag;
  logic [DATA_BITS-1:0]      dram_cmd_data;
  logic [BE_BITS-1:0]        dram_cmd_be;
  logic                      dram_rd_valid;
  logic                      dram_rd_ready;
  logic [DRAM_TAG_BITS-1:0]  dram_rd_tag;
  logic [DATA_BITS-1:0]      dram_rd_data;
  logic                      flash_cmd_valid;
  logic                      flash_cmd_ready;
  logic [FLASH_BITS-1:0]     flash_cmd_data;
  logic                      flash_cpl_valid;
  logic                      flash_cpl_ready;
  logic [FLASH_BITS-1:0]     flash_cpl_data;

  // North edge
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic        hsel;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        ot_alarm;

  string  test_name = "directed";
  int     seed = 1;
  longint cycle_limit = 200000;

  // Run the core clock at the requested period and hclk asynchronous to it
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.737;
    forever begin
      #2.0011;
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  pcm_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .cxl_req_valid   (cxl_req_valid),
    .cxl_req_ready   (cxl_req_ready),
    .cxl_req_write   (cxl_req_write),
    .cxl_req_addr    (cxl_req_addr),
    .cxl_req_tag     (cxl_req_tag),
    .cxl_req_data    (cxl_req_data),
    .cxl_req_be      (cxl_req_be),
    .cxl_cpl_valid   (cxl_cpl_valid),
    .cxl_cpl_ready   (cxl_cpl_ready),
    .cxl_cpl_write   (cxl_cpl_write),
    .cxl_cpl_tag     (cxl_cpl_tag),
    .cxl_cpl_data    (cxl_cpl_data),
    .cxl_cpl_status  (cxl_cpl_status),
    .dram_cmd_valid  (dram_cmd_valid),
    .dram_cmd_ready  (dram_cmd_ready),
    .dram_cmd_write  (dram_cmd_write),
    .dram_cmd_addr   (dram_cmd_addr),
    .dram_cmd_tag    (dram_cmd_tag),
    .dram_cmd_data   (dram_cmd_data),
    .dram_cmd_be     (dram_cmd_be),
    .dram_rd_valid   (dram_rd_valid),
    .dram_rd_ready   (dram_rd_ready),
    .dram_rd_tag     (dram_rd_tag),
    .dram_rd_data    (dram_rd_data),
    .flash_cmd_valid (flash_cmd_valid),
    .flash_cmd_ready (flash_cmd_ready),
    .flash_cmd_data  (flash_cmd_data),
    .flash_cpl_valid (flash_cpl_valid),
    .flash_cpl_ready (flash_cpl_ready),
    .flash_cpl_data  (flash_cpl_data),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hwdata          (hwdata),
    .hsel            (hsel),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .ot_alarm        (ot_alarm),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  pcm_tb_host u_host (
    .clk            (clk),
    .rst_n          (rst_n),
    .cxl_req_valid  (cxl_req_valid),
    .cxl_req_ready  (cxl_req_ready),
    .cxl_req_write  (cxl_req_write),
    .cxl_req_addr   (cxl_req_addr),
    .cxl_req_tag    (cxl_req_tag),
    .cxl_req_data   (cxl_req_data),
    .cxl_req_be     (cxl_req_be),
    .cxl_cpl_valid  (cxl_cpl_valid),
    .cxl_cpl_ready  (cxl_cpl_ready),
    .cxl_cpl_write  (cxl_cpl_write),
    .cxl_cpl_tag    (cxl_cpl_tag),
    .cxl_cpl_data   (cxl_cpl_data),
    .cxl_cpl_status (cxl_cpl_status)
  );

  pcm_tb_dram u_dram (
    .clk            (clk),
    .rst_n          (rst_n),
    .dram_cmd_valid (dram_cmd_valid),
    .dram_cmd_ready (dram_cmd_ready),
    .dram_cmd_write (dram_cmd_write),
    .dram_cmd_addr  (dram_cmd_addr),
    .dram_cmd_tag   (dram_cmd_tag),
    .dram_cmd_data  (dram_cmd_data),
    .dram_cmd_be    (dram_cmd_be),
    .dram_rd_valid  (dram_rd_valid),
    .dram_rd_ready  (dram_rd_ready),
    .dram_rd_tag    (dram_rd_tag),
    .dram_rd_data   (dram_rd_data)
  );

  pcm_tb_flash u_flash (
    .clk             (clk),
    .rst_n           (rst_n),
    .flash_cmd_valid (flash_cmd_valid),
    .flash_cmd_ready (flash_cmd_ready),
    .flash_cmd_data  (flash_cmd_data),
    .flash_cpl_valid (flash_cpl_valid),
    .flash_cpl_ready (flash_cpl_ready),
    .flash_cpl_data  (flash_cpl_data)
  );

  pcm_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hsel      (hsel),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // Hold ot_alarm low while scan_mode is high
  int scan_mode_edges = 0;
  always @(posedge clk) begin
    scan_mode_edges = scan_mode ? scan_mode_edges + 1 : 0;
    if (scan_mode_edges > 4 && ot_alarm) begin
      report_error("ot_alarm high while scan_mode is high");
    end
  end

  // Keep the response readies low until the walk ends and cxl_req_ready rises
  bit walk_running = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      walk_running = 1;
    end else if (cxl_req_ready) begin
      walk_running = 0;
    end else if (walk_running && (dram_rd_ready || flash_cpl_ready)) begin
      report_error("dram_rd_ready or flash_cpl_ready high before the walk ended");
    end
  end

  // Stop on too many errors or a hang
  longint last_progress_cycle = 0;
  longint last_completions = 0;
  always @(posedge clk) begin
    if (error_count >= error_limit && !stopping) begin
      stopping = 1;
      $display("pcm_tb: stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
    if (completions_seen != last_completions || (outstanding_count() == 0 && host_busy == 0)) begin
      last_completions = completions_seen;
      last_progress_cycle = cycle;
    end
    if (cycle - last_progress_cycle > 20000) begin
      report_error($sformatf("watchdog: no completion for 20000 cycles, %0d requests outstanding, %0d queued",
                             outstanding_count(), host_busy));
      stopping = 1;
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > cycle_limit) begin
      report_error($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      stopping = 1;
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Basic waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_ready(int limit = 4000);
    int waited = 0;
    while (!cxl_req_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!cxl_req_ready) begin
      report_error($sformatf("cxl_req_ready still low %0d cycles after reset", limit));
    end
  endtask

  // Wait until the host queue is empty, every request completed and the east side is quiet
  task automatic drain(int limit = 20000);
    int waited = 0;
    int quiet = 0;
    while (waited < limit && quiet < 64) begin
      @(posedge clk);
      waited++;
      if (host_busy == 0 && outstanding_count() == 0 && dram_busy == 0 && flash_busy == 0 &&
          !dram_cmd_valid && !flash_cmd_valid && !cxl_cpl_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 64) begin
      report_error($sformatf("drain timed out: %0d queued, %0d outstanding, DRAM %0d, flash %0d", host_busy,
                             outstanding_count(), dram_busy, flash_busy));
    end
  endtask

  task automatic wait_fetch(bit [PAGE_BITS-1:0] page, int count = 1, int limit = 5000);
    int waited = 0;
    while ((!fetch_count.exists(page) || fetch_count[page] < count) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("no fetch of %s within %0d cycles", page_text(page), limit));
    end
  endtask

  task automatic wait_evict(bit [PAGE_BITS-1:0] page, int count = 1, int limit = 5000);
    int waited = 0;
    while ((!evict_count.exists(page) || evict_count[page] < count) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("no eviction of %s within %0d cycles", page_text(page), limit));
    end
  endtask

  function automatic int fetches_of(bit [PAGE_BITS-1:0] page);
    return fetch_count.exists(page) ? fetch_count[page] : 0;
  endfunction

  function automatic int evictions_of(bit [PAGE_BITS-1:0] page);
    return evict_count.exists(page) ? evict_count[page] : 0;
  endfunction

  task automatic expect_count(string what, int seen, int expected);
    if (seen != expected) begin
      report_error($sformatf("%s: %0d, expected %0d", what, seen, expected));
    end
  endtask

  // Resets
  task automatic core_reset(int length = 24, bit with_ahb_reset = 0);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_in_reset = 1;
    note("rst_n asserted");
    wait_cycles(length);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    first_ready_cycle = -1;
    first_accept_cycle = -1;
    core_reset_released(with_ahb_reset);
  endtask

  // Hold both resets for at least eight hclk cycles, which clears the epoch
  task automatic power_on_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_in_reset = 1;
    wait_cycles(30);
    wait_hclk(10);
    #0.9;
    hresetn = 1'b1;
    #(period_ns * 0.4);
    rst_n = 1'b1;
    first_ready_cycle = -1;
    first_accept_cycle = -1;
    core_reset_released(1);
    note("power-on reset released");
  endtask

  task automatic ahb_reset(int length = 6);
    @(posedge hclk);
    #1.3;
    hresetn = 1'b0;
    note("hresetn asserted");
    wait_hclk(length);
    #0.4;
    hresetn = 1'b1;
    note("hresetn released");
  endtask

  // AHB transfers
  task automatic ahb_transfer(bit write, logic [31:0] address, logic [31:0] data, output ahb_result_t result);
    ahb_request_t request;
    int index = ahb_results.size() + ahb_queue.size();
    int waited = 0;
    request.write = write;
    request.address = address;
    request.data = data;
    ahb_queue.push_back(request);
    while (ahb_results.size() <= index && waited < 4000) begin
      @(posedge hclk);
      waited++;
    end
    if (ahb_results.size() <= index) begin
      report_error($sformatf("AHB %s of %h did not finish", write ? "write" : "read", address));
      result.aborted = 1;
      result.data = '0;
      result.response = 0;
    end else begin
      result = ahb_results[index];
    end
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(1'b1, address, data, result);
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(1'b0, address, '0, result);
    data = result.data;
  endtask

  task automatic expect_register(logic [31:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected,
                             mask));
    end
  endtask

  // Wait for a register field through the crossing
  task automatic wait_register(logic [31:0] address, logic [31:0] expected, logic [31:0] mask, string what,
                               int limit = 100);
    logic [31:0] value = '0;
    int tries = 0;
    do begin
      ahb_read(address, value);
      tries++;
    end while ((value & mask) != (expected & mask) && tries < limit);
    if ((value & mask) != (expected & mask)) begin
      report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected,
                             mask));
    end
  endtask

  task automatic set_enable(bit enable);
    ahb_write(REG_CONTROL, {30'd0, 1'b1, enable});
    wait_cycles(200);
    expect_enable = enable;
  endtask

  // Traffic knobs
  task automatic quiet_knobs();
    host_gap_percent = 0;
    cpl_ready_percent = 100;
    dram_cmd_ready_percent = 100;
    flash_cmd_ready_percent = 100;
    dram_latency_min = 6;
    dram_latency_max = 6;
    flash_latency_min = 40;
    flash_latency_max = 40;
  endtask

  task automatic busy_knobs();
    host_gap_percent = 15;
    cpl_ready_percent = 75;
    dram_cmd_ready_percent = 80;
    flash_cmd_ready_percent = 70;
    dram_latency_min = 3;
    dram_latency_max = 50;
    flash_latency_min = 20;
    flash_latency_max = 250;
  endtask

  // Read every line in a list of pages, so that each is fetched
  task automatic touch_pages(bit [PAGE_BITS-1:0] pages[$]);
    foreach (pages[i]) begin
      void'(send_read(pages[i], 0));
    end
  endtask

  task automatic write_pages(bit [PAGE_BITS-1:0] pages[$], int lines);
    foreach (pages[i]) begin
      for (int line = 0; line < lines; line++) begin
        void'(send_write(pages[i], line * 5 % 64, random_be()));
      end
    end
  endtask

  task automatic read_pages(bit [PAGE_BITS-1:0] pages[$], int lines);
    foreach (pages[i]) begin
      for (int line = 0; line < lines; line++) begin
        void'(send_read(pages[i], line * 5 % 64));
      end
    end
  endtask

  function automatic void hold_pages(bit [PAGE_BITS-1:0] pages[$]);
    foreach (pages[i]) begin
      flash_hold[pages[i]] = 1;
    end
  endfunction

  // Random traffic concentrated on a few pages
  task automatic random_traffic(int count, bit [PAGE_BITS-1:0] pool[$], int write_percent, int hot_lines);
    for (int i = 0; i < count; i++) begin
      bit [PAGE_BITS-1:0] page = pool[random_range(0, pool.size() - 1)];
      int line = chance(80) ? random_range(0, hot_lines - 1) : random_range(0, 63);
      if (chance(write_percent)) begin
        void'(send_write(page, line, random_be()));
      end else begin
        void'(send_read(page, line));
      end
      while (host_queue.size() > 8) begin
        @(posedge clk);
      end
    end
  endtask

  // Traffic in the background, while the test resets or reads registers
  int traffic_threads = 0;

  task automatic background_traffic(int count, bit [PAGE_BITS-1:0] pool[$], int write_percent, int hot_lines);
    traffic_threads++;
    random_traffic(count, pool, write_percent, hot_lines);
    traffic_threads--;
  endtask

  task automatic wait_traffic();
    while (traffic_threads != 0) begin
      @(posedge clk);
    end
  endtask

  function automatic void page_pool(ref bit [PAGE_BITS-1:0] pool[$], input int slices, input int sets,
                                    input int first_set, input int tags);
    pool.delete();
    for (int slice = 0; slice < slices; slice++) begin
      for (int set = 0; set < sets; set++) begin
        for (int tag = 0; tag < tags; tag++) begin
          pool.push_back(make_page(slice, first_set + set, 1000 + tag * 37));
        end
      end
    end
  endfunction

  // Frame way and entry of the latest fetch or eviction of a page
  task automatic expect_flash(bit evict, bit [PAGE_BITS-1:0] page, int way, int entry, string what);
    bit [FLASH_BITS-1:0] word;
    if (evict ? !last_evict_word.exists(page) : !last_fetch_word.exists(page)) begin
      report_error($sformatf("%s: no %s of %s", what, evict ? "eviction" : "fetch", page_text(page)));
      return;
    end
    word = evict ? last_evict_word[page] : last_fetch_word[page];
    if (int'(word[44:42]) != way || int'(word[5:0]) != entry) begin
      report_error($sformatf("%s: %s of %s into way %0d with entry %0d, expected way %0d and entry %0d", what,
                             evict ? "eviction" : "fetch", page_text(page), word[44:42], word[5:0], way, entry));
    end
  endtask

  // East-edge cycles of the DRAM commands and west-edge cycles of the completions for watched pages
  bit     watching[bit [PAGE_BITS-1:0]];
  longint watched_cycles[bit [PAGE_BITS-1:0]][$];
  longint watched_completions[bit [PAGE_BITS-1:0]][$];

  always @(posedge clk) begin
    bit [PAGE_BITS-1:0] page;
    if (dram_cmd_valid && dram_cmd_ready && !core_in_reset && records.exists(int'(dram_cmd_tag[15:0]))) begin
      page = records[int'(dram_cmd_tag[15:0])].address[ADDR_BITS-1:6];
      if (watching.exists(page)) begin
        watched_cycles[page].push_back(cycle);
      end
    end
    if (cxl_cpl_valid && cxl_cpl_ready && !core_in_reset && records.exists(int'(cxl_cpl_tag))) begin
      page = records[int'(cxl_cpl_tag)].address[ADDR_BITS-1:6];
      if (watching.exists(page)) begin
        watched_completions[page].push_back(cycle);
      end
    end
  end

  // Commands of a replayed list within a span of cycles
  task automatic expect_span(bit [PAGE_BITS-1:0] page, int count, int span, string what);
    longint first;
    longint last;
    if (!watched_cycles.exists(page) || watched_cycles[page].size() < count) begin
      report_error($sformatf("%s: %0d DRAM commands for %s, expected at least %0d", what,
                             watched_cycles.exists(page) ? watched_cycles[page].size() : 0, page_text(page), count));
      return;
    end
    if (verbose) begin
      foreach (watched_cycles[page][i]) begin
        note($sformatf("%s: DRAM command %0d for %s in cycle %0d", what, i, page_text(page), watched_cycles[page][i]));
      end
    end
    first = watched_cycles[page][0];
    last = watched_cycles[page][count - 1];
    note($sformatf("%s: first %0d DRAM commands for %s in %0d cycles", what, count, page_text(page),
                   last - first + 1));
    if (last - first + 1 > span) begin
      report_error($sformatf("%s: first %0d DRAM commands for %s took %0d cycles, at most %0d expected", what, count,
                             page_text(page), last - first + 1, span));
    end
  endtask

  // While a list replays, the append stage can hold the memory ports for no more than every other cycle
  task automatic expect_gap(bit [PAGE_BITS-1:0] page, int gap, string what);
    longint widest = 0;
    if (!watched_cycles.exists(page) || watched_cycles[page].size() < 2) begin
      report_error($sformatf("%s: fewer than two DRAM commands for %s", what, page_text(page)));
      return;
    end
    for (int i = 1; i < watched_cycles[page].size(); i++) begin
      if (watched_cycles[page][i] - watched_cycles[page][i - 1] > widest) begin
        widest = watched_cycles[page][i] - watched_cycles[page][i - 1];
      end
    end
    note($sformatf("%s: DRAM commands for %s at most %0d cycles apart", what, page_text(page), widest));
    if (widest > gap) begin
      report_error($sformatf("%s: DRAM commands for %s %0d cycles apart, at most %0d expected", what, page_text(page),
                             widest, gap));
    end
  endtask

  // While a list replays, lines for other lists still reach the miss buffer, so their writes keep completing
  task automatic expect_completion_gap(bit [PAGE_BITS-1:0] page, int gap, string what);
    longint widest = 0;
    if (!watched_completions.exists(page) || watched_completions[page].size() < 2) begin
      report_error($sformatf("%s: fewer than two completions for %s", what, page_text(page)));
      return;
    end
    for (int i = 1; i < watched_completions[page].size(); i++) begin
      if (watched_completions[page][i] - watched_completions[page][i - 1] > widest) begin
        widest = watched_completions[page][i] - watched_completions[page][i - 1];
      end
    end
    note($sformatf("%s: %0d completions for %s at most %0d cycles apart", what, watched_completions[page].size(),
                   page_text(page), widest));
    if (widest > gap) begin
      report_error($sformatf("%s: completions for %s %0d cycles apart, at most %0d expected", what, page_text(page),
                             widest, gap));
    end
  endtask

  // Hit latency of the latest request to a page
  task automatic expect_latency(bit [PAGE_BITS-1:0] page, int limit, string what);
    int latest = -1;
    int latency;
    foreach (records[tag]) begin
      if (records[tag].address[ADDR_BITS-1:6] == page &&
          (latest < 0 || records[tag].accept_cycle > records[latest].accept_cycle)) begin
        latest = tag;
      end
    end
    if (latest < 0 || records[latest].east_cycle < 0) begin
      report_error($sformatf("%s: no DRAM command seen for the latest request to %s", what, page_text(page)));
      return;
    end
    latency = int'(records[latest].east_cycle - records[latest].accept_cycle);
    note($sformatf("%s: hit to %s accepted in cycle %0d left the east edge after %0d cycles", what, page_text(page),
                   records[latest].accept_cycle, latency));
    if (latency > limit) begin
      report_error($sformatf("%s: hit to %s took %0d cycles, at most %0d expected", what, page_text(page), latency,
                             limit));
    end
  endtask

  // Victim ways and entries of misses that are alone in their slice
  task automatic victims_and_entries(int slice);
    int set = 260;
    bit [PAGE_BITS-1:0] way_page[WAYS];
    bit way_dirty[WAYS];
    bit [WAYS-2:0] plru = '0;
    bit [PAGE_BITS-1:0] other = make_page(slice, set + 1, 2000);
    bit [PAGE_BITS-1:0] page;
    int victim;
    int way;
    bit write;

    note($sformatf("victims in slice %0d follow the PLRU tree, and each miss takes the lowest free entry", slice));
    void'(send_read(other, 0));
    drain();
    for (way = 0; way < WAYS; way++) begin
      way_page[way] = make_page(slice, set, 2100 + way);
      way_dirty[way] = 0;
      void'(send_read(way_page[way], 0));
      drain();
      expect_flash(0, way_page[way], way, 0, "fill of an empty set");
      plru = plru_touch(plru, way);
    end

    for (int round = 0; round < 16; round++) begin
      int hits = random_range(0, 6);
      for (int i = 0; i < hits; i++) begin
        way = random_range(0, WAYS - 1);
        write = chance(30);
        if (write) begin
          void'(send_write(way_page[way], random_range(0, 63), random_be()));
          way_dirty[way] = 1;
        end else begin
          void'(send_read(way_page[way], random_range(0, 63)));
        end
        plru = plru_touch(plru, way);
      end
      drain();

      // A hit in another set just ahead of the miss leaves every entry free for it
      victim = plru_victim(plru);
      page = make_page(slice, set, 2200 + round);
      write = chance(40);
      void'(send_read(other, round % 64));
      if (write) begin
        void'(send_write(page, round % 64, random_be()));
      end else begin
        void'(send_read(page, round % 64));
      end
      drain();
      expect_flash(0, page, victim, 0, $sformatf("miss %0d", round));
      if (way_dirty[victim]) begin
        expect_count($sformatf("evictions of the dirty victim of miss %0d", round), evictions_of(way_page[victim]), 1);
        expect_flash(1, way_page[victim], victim, MSHR_ENTRIES - 1, $sformatf("victim of miss %0d", round));
      end else begin
        expect_count($sformatf("evictions of the clean victim of miss %0d", round), evictions_of(way_page[victim]), 0);
      end
      way_page[victim] = page;
      way_dirty[victim] = write;
      plru = plru_touch(plru, victim);
    end
  endtask

  // Waiting entries at every index, behind k held fetches
  task automatic waiting_entries(int slice);
    bit [PAGE_BITS-1:0] fill[WAYS];
    bit [PAGE_BITS-1:0] held[$];
    bit [PAGE_BITS-1:0] page;
    bit [PAGE_BITS-1:0] victim;
    bit [WAYS-2:0] plru = '0;
    int way;
    longint mark;

    note($sformatf("a re-read of a page under eviction waits in an entry at every index of slice %0d", slice));
    quiet_knobs();
    for (way = 0; way < WAYS; way++) begin
      plru = plru_touch(plru, way);
    end
    way = plru_victim(plru);
    for (int k = 0; k <= MSHR_ENTRIES - 3; k++) begin

      // Fill a set in way order, dirty only in the way that the next miss evicts
      foreach (fill[i]) begin
        fill[i] = make_page(slice, 300 + k, 4000 + i);
        if (i == way) begin
          void'(send_write(fill[i], 0, '1));
        end else begin
          void'(send_read(fill[i], 0));
        end
      end
      drain();
      victim = fill[way];

      // Hold k fetches, and once they have left, a miss whose victim is dirty
      held.delete();
      for (int i = 0; i < k; i++) begin
        held.push_back(make_page(slice, 340 + i, 4100 + k));
      end
      hold_pages(held);
      flash_hold[victim] = 1;
      mark = fetches_seen;
      touch_pages(held);
      while (fetches_seen < mark + k) begin
        @(posedge clk);
      end
      wait_cycles(10);
      page = make_page(slice, 300 + k, 4200);
      void'(send_read(page, 0));
      wait_evict(victim);

      // Re-read the victim, which takes the next entry and waits
      void'(send_read(victim, 0));
      void'(send_write(victim, 1, '1));
      wait_cycles(80);
      expect_count($sformatf("fetches of %s during its eviction", page_text(victim)), fetches_of(victim), 1);
      expect_flash(0, page, way, k, $sformatf("miss with %0d fetches held", k));
      expect_flash(1, victim, way, MSHR_ENTRIES - 1, $sformatf("eviction with %0d fetches held", k));
      flash_hold.delete();
      drain();
      expect_count($sformatf("fetches of %s after its eviction", page_text(victim)), fetches_of(victim), 2);
      if (fetches_of(victim) == 2 && int'(last_fetch_word[victim][5:0]) != k + 1) begin
        report_error($sformatf("waiting entry of %s is %0d, expected %0d", page_text(victim),
                               last_fetch_word[victim][5:0], k + 1));
      end
    end
  endtask

  // A re-read of an evicted dirty page at every distance from the miss, so that the eviction completion meets it
  // in each stage
  task automatic eviction_meets_reread();
    int slice = 3;
    bit [PAGE_BITS-1:0] fill[WAYS];
    bit [PAGE_BITS-1:0] page;
    bit [WAYS-2:0] plru = '0;
    int way;

    note("eviction completions around the cycle in which a re-read of the page decides");
    quiet_knobs();
    for (way = 0; way < WAYS; way++) begin
      plru = plru_touch(plru, way);
    end
    way = plru_victim(plru);
    for (int delay = 0; delay < 24; delay++) begin
      foreach (fill[i]) begin
        fill[i] = make_page(slice, 270 + delay, 4300 + i);
        if (i == way) begin
          void'(send_write(fill[i], 0, '1));
        end else begin
          void'(send_read(fill[i], 0));
        end
      end
      drain();
      flash_latency_min = 1;
      flash_latency_max = 1;
      page = make_page(slice, 270 + delay, 4400);
      void'(send_read(page, 0));
      wait_cycles(delay);
      void'(send_read(fill[way], 0));
      void'(send_write(fill[way], 1, '1));
      void'(send_read(fill[way], 1));
      drain();
      quiet_knobs();
      expect_count($sformatf("evictions of %s", page_text(fill[way])), evictions_of(fill[way]), 1);
      expect_count($sformatf("fetches of %s re-read %0d cycles after its victim's miss", page_text(fill[way]), delay),
                   fetches_of(fill[way]), 2);
    end
  endtask

  // Every slot and entry of every slice at once, which shows that none has leaked
  int capacity_calls = 0;

  task automatic capacity_check();
    int lines[MSHR_ENTRIES];
    int first_set = 384 + 32 * (capacity_calls % 3);
    bit [PAGE_BITS-1:0] pages[SLICES][$];
    int tags[SLICES][$];
    int extra_tags[SLICES][$];
    bit [MSHR_ENTRIES-1:0] entries;
    int done;
    int waited;

    capacity_calls++;
    quiet_knobs();
    drain();
    note("every miss buffer slot and entry of every slice in use at once");
    foreach (lines[entry]) begin
      lines[entry] = MB_SLOTS_PER_SLICE / MSHR_ENTRIES + int'(entry < MB_SLOTS_PER_SLICE % MSHR_ENTRIES);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
        pages[slice].push_back(make_page(slice, first_set + entry, 6000 + capacity_calls));
      end
      hold_pages(pages[slice]);
    end

    // Interleave the slices, so that they fill the common pool together
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      for (int line = 0; line < lines[entry]; line++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          tags[slice].push_back(send_write(pages[slice][entry], line, random_be()));
        end
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      extra_tags[slice].push_back(send_write(pages[slice][0], lines[0], '1));
      extra_tags[slice].push_back(send_write(make_page(slice, first_set, 6100 + capacity_calls), 0, '1));
    end

    // Every line finds a slot, and no more
    done = 0;
    for (waited = 0; waited < 4000 && done < SLICES * MB_SLOTS_PER_SLICE; waited++) begin
      @(posedge clk);
      done = 0;
      foreach (tags[slice, i]) begin
        done += int'(records.exists(tags[slice][i]) && !records[tags[slice][i]].outstanding);
      end
    end
    wait_cycles(300);
    for (int slice = 0; slice < SLICES; slice++) begin
      done = 0;
      foreach (tags[slice][i]) begin
        done += int'(records.exists(tags[slice][i]) && !records[tags[slice][i]].outstanding);
      end
      expect_count($sformatf("writes of slice %0d completed with its fetches held", slice), done,
                   MB_SLOTS_PER_SLICE);
      foreach (extra_tags[slice][i]) begin
        if (records.exists(extra_tags[slice][i]) && !records[extra_tags[slice][i]].outstanding) begin
          report_error($sformatf("slice %0d completed a write beyond its slots and entries", slice));
        end
      end
      entries = '0;
      foreach (pages[slice][i]) begin
        if (fetches_of(pages[slice][i]) == 1) begin
          entries[last_fetch_word[pages[slice][i]][5:0]] = 1'b1;
        end
      end
      if (entries != '1) begin
        report_error($sformatf("slice %0d fetched with entries %h, expected all %0d", slice, entries, MSHR_ENTRIES));
      end
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (pages[slice][i]) begin
        flash_hold.delete(pages[slice][i]);
      end
    end
    drain();
    foreach (pages[slice, i]) begin
      for (int line = 0; line <= lines[i]; line++) begin
        void'(send_read(pages[slice][i], line));
      end
    end
    drain();
  endtask

  // Hits and misses with clean and dirty victims, merges, and the review cases of the slice
  task automatic test_directed();
    bit [PAGE_BITS-1:0] pages[$];
    bit [PAGE_BITS-1:0] others[$];
    bit [PAGE_BITS-1:0] page;
    bit [PAGE_BITS-1:0] second;
    int evictions_before;
    int tag;

    note("cold misses, then hits in every slice");
    for (int slice = 0; slice < SLICES; slice++) begin
      pages.push_back(make_page(slice, 5, 100 + slice));
    end
    touch_pages(pages);
    drain();
    for (int slice = 0; slice < SLICES; slice++) begin
      void'(send_write(pages[slice], 4, 64'h0000_0000_ff00_ff0f));
      void'(send_read(pages[slice], 4));
      void'(send_write(pages[slice], 5, '1));
      void'(send_read(pages[slice], 5));
      void'(send_read(pages[slice], 63));
    end
    drain();
    foreach (pages[i]) begin
      expect_count($sformatf("fetches of %s", page_text(pages[i])), fetches_of(pages[i]), 1);
    end

    note("back-to-back misses to one page fetch it once");
    page = make_page(2, 6, 300);
    void'(send_read(page, 1));
    void'(send_read(page, 2));
    void'(send_write(page, 3, random_be()));
    void'(send_read(page, 3));
    drain();
    expect_count("fetches of a page missed back to back", fetches_of(page), 1);

    note("two outstanding requests under one host tag");
    page = make_page(0, 7, 310);
    tag = send_read(page, 10);
    host_send_tagged(1'b0, line_address(page, 10), '0, '0, tag);
    tag = send_write(page, 11, '1);
    host_send_tagged(1'b1, line_address(page, 11), random_line(), '1, tag);
    drain();
    void'(send_read(page, 11));
    drain();

    note("writes merge before the fetch completes");
    page = make_page(1, 9, 200);
    flash_hold[page] = 1;
    void'(send_write(page, 1, 64'h0000_0000_0000_00ff));
    void'(send_write(page, 1, 64'h0000_0000_0000_ff00));
    void'(send_write(page, 1, 64'h0000_0000_00ff_ff00));
    void'(send_read(page, 1));
    void'(send_write(page, 1, 64'hff00_0000_0000_0000));
    void'(send_write(page, 2, '1));
    void'(send_read(page, 2));
    wait_fetch(page);
    wait_cycles(60);
    flash_hold.delete(page);
    drain();
    expect_count("fetches of a page with merged writes", fetches_of(page), 1);

    note("writes stream into a page across its fetch completion");
    page = make_page(3, 11, 210);
    flash_hold[page] = 1;
    for (int i = 0; i < 6; i++) begin
      void'(send_write(page, 7, random_be()));
    end
    wait_fetch(page);
    wait_cycles(20);
    flash_hold.delete(page);
    for (int i = 0; i < 80; i++) begin
      if (i % 4 == 3) begin
        void'(send_read(page, 7));
      end else begin
        void'(send_write(page, i % 8 == 0 ? 8 : 7, random_be()));
      end
    end
    drain();
    expect_count("fetches of a page written across its fetch completion", fetches_of(page), 1);

    note("clean victim leaves without an eviction");
    pages.delete();
    for (int tag = 0; tag < WAYS; tag++) begin
      pages.push_back(make_page(2, 17, 400 + tag));
    end
    touch_pages(pages);
    drain();
    evictions_before = int'(evictions_seen);
    page = make_page(2, 17, 480);
    void'(send_read(page, 0));
    drain();
    expect_count("evictions for a clean victim", int'(evictions_seen) - evictions_before, 0);
    read_pages(pages, 2);
    drain();

    note("write misses install dirty, and dirty victims are evicted and read back");
    pages.delete();
    for (int tag = 0; tag < WAYS; tag++) begin
      pages.push_back(make_page(3, 33, 500 + tag));
    end
    write_pages(pages, 3);
    drain();
    evictions_before = int'(evictions_seen);
    others.delete();
    for (int tag = 0; tag < WAYS; tag++) begin
      others.push_back(make_page(3, 33, 600 + tag));
    end
    touch_pages(others);
    drain();
    expect_count("evictions of eight dirty victims", int'(evictions_seen) - evictions_before, WAYS);
    read_pages(pages, 3);
    drain();

    note("a dirty page requested again while its eviction is outstanding waits for it");
    pages.delete();
    for (int tag = 0; tag < WAYS; tag++) begin
      pages.push_back(make_page(0, 44, 700 + tag));
    end
    write_pages(pages, 2);
    drain();
    hold_pages(pages);
    flash_latency_min = 150;
    flash_latency_max = 150;
    evictions_before = int'(evictions_seen);
    void'(send_read(make_page(0, 44, 790), 0));
    while (int'(evictions_seen) == evictions_before) begin
      @(posedge clk);
    end
    read_pages(pages, 2);
    write_pages(pages, 1);
    wait_cycles(300);
    flash_hold.delete();
    drain();
    quiet_knobs();

    note("a full set of filling ways sends a ninth page back");
    pages.delete();
    for (int tag = 0; tag < WAYS; tag++) begin
      pages.push_back(make_page(1, 60, 800 + tag));
    end
    hold_pages(pages);
    touch_pages(pages);
    write_pages(pages, 2);
    foreach (pages[i]) begin
      wait_fetch(pages[i]);
    end
    page = make_page(1, 60, 890);
    void'(send_read(page, 4));
    void'(send_write(page, 5, random_be()));
    wait_cycles(200);
    expect_count("fetches of a ninth page while every way fills", fetches_of(page), 0);
    for (int i = WAYS - 1; i >= 0; i--) begin
      flash_hold.delete(pages[i]);
      wait_cycles(random_range(0, 30));
    end
    drain();

    note("an installation beside write hits to its set keeps every dirty bit");
    page = make_page(2, 70, 900);
    second = make_page(2, 70, 901);
    void'(send_read(page, 0));
    drain();
    flash_hold[second] = 1;
    void'(send_write(second, 9, random_be()));
    wait_fetch(second);
    wait_cycles(10);
    flash_hold.delete(second);
    for (int i = 0; i < 40; i++) begin
      void'(send_write(page, i % 16, random_be()));
    end
    drain();
    others.delete();
    for (int tag = 0; tag < WAYS; tag++) begin
      others.push_back(make_page(2, 70, 950 + tag));
    end
    touch_pages(others);
    drain();
    if (evictions_of(page) == 0 || evictions_of(second) == 0) begin
      report_error("a page written beside an installation was not evicted dirty");
    end
    for (int line = 0; line < 16; line++) begin
      void'(send_read(page, line));
    end
    void'(send_read(second, 9));
    drain();

    for (int slice = 0; slice < SLICES; slice++) begin
      victims_and_entries(slice);
    end
    capacity_check();
  endtask

  // Fences, the full miss buffer and send-backs around installations
  task automatic test_ordering();
    bit [PAGE_BITS-1:0] pages[$];
    bit [PAGE_BITS-1:0] page;
    bit [PAGE_BITS-1:0] second;
    longint mark;

    note("an eviction waits for hits to its frame held at the DRAM port");
    pages.delete();
    for (int tag = 0; tag < WAYS; tag++) begin
      pages.push_back(make_page(0, 80, 1100 + tag));
    end
    write_pages(pages, 1);
    drain();
    for (int round = 0; round < 3; round++) begin
      dram_stall = 1;
      foreach (pages[i]) begin
        void'(send_write(pages[i], 20 + round, random_be()));
      end
      void'(send_read(make_page(0, 80, 1200 + round), 0));
      mark = evictions_seen;
      wait_cycles(150);
      note($sformatf("%0d evictions left while the DRAM port was stalled", evictions_seen - mark));
      dram_stall = 0;
      drain();
      pages.delete();
      for (int tag = 0; tag < WAYS; tag++) begin
        pages.push_back(make_page(0, 80, 1100 + tag));
      end
      pages.push_back(make_page(0, 80, 1200 + round));
      write_pages(pages, 1);
      drain();
    end

    note("reads to four pages fill the slice's miss buffer slots, then a fifth page");
    pages.delete();
    for (int set = 0; set < 4; set++) begin
      pages.push_back(make_page(3, 90 + set, 1300));
    end
    hold_pages(pages);
    foreach (pages[i]) begin
      for (int line = 0; line < MB_SLOTS_PER_SLICE / 4; line++) begin
        void'(send_read(pages[i], line));
      end
    end
    page = make_page(3, 94, 1300);
    void'(send_read(page, 0));
    foreach (pages[i]) begin
      void'(send_read(pages[i], 40));
      void'(send_write(pages[i], 41, random_be()));
    end
    wait_cycles(400);
    flash_hold.delete();
    drain();

    note("requests are sent back while an installation passes the pipeline");
    page = make_page(1, 100, 1400);
    second = make_page(1, 100, 1401);
    void'(send_read(second, 0));
    drain();
    flash_latency_min = 30;
    flash_latency_max = 30;
    for (int i = 0; i < 300; i++) begin
      case (i % 5)
        0, 2: void'(send_read(page, i % 64));
        1: void'(send_write(page, i % 64, random_be()));
        3: void'(send_write(second, i % 64, random_be()));
        default: void'(send_read(second, (i + 7) % 64));
      endcase
    end
    drain();
    expect_count("fetches of a page streamed across its installation", fetches_of(page), 1);

    note("the host holds completions back while reads stream");
    page = make_page(2, 105, 1500);
    second = make_page(3, 105, 1501);
    void'(send_read(page, 0));
    void'(send_read(second, 0));
    drain();
    cpl_stall = 1;
    for (int i = 0; i < 60; i++) begin
      void'(send_read(i % 2 == 0 ? page : second, i));
    end
    mark = cycle;
    while (dram_rd_ready && cycle - mark < 400) begin
      @(posedge clk);
    end
    if (dram_rd_ready) begin
      report_error("dram_rd_ready stayed high while the host held every completion back");
    end
    wait_cycles(100);
    cpl_stall = 0;
    drain();

    note("random back-pressure on every port around one set");
    busy_knobs();
    page_pool(pages, 1, 1, 110, 11);
    random_traffic(600, pages, 40, 6);
    drain(60000);
    quiet_knobs();

    for (int slice = 0; slice < SLICES; slice++) begin
      waiting_entries(slice);
    end
    eviction_meets_reread();
    capacity_check();
  endtask

  // rst_n alone in mid-traffic, an access in the first cycle after it, and data evicted before it
  task automatic test_reset_core();
    bit [PAGE_BITS-1:0] pool[$];
    bit [PAGE_BITS-1:0] pages[$];
    int walk_sets[4] = '{0, 1, SETS - 2, SETS - 1};
    longint evictions_before;

    note("rst_n invalidates every set, the first and last rows of each bank too");
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (walk_sets[i]) begin
        pages.push_back(make_page(slice, walk_sets[i], 7000));
      end
    end
    write_pages(pages, 1);
    drain();
    core_reset(20);
    wait_ready();
    read_pages(pages, 1);
    drain();
    foreach (pages[i]) begin
      expect_count($sformatf("fetches of %s across rst_n", page_text(pages[i])), fetches_of(pages[i]), 2);
    end

    busy_knobs();
    page_pool(pool, 4, 2, 120, 10);
    for (int round = 0; round < 2; round++) begin
      note($sformatf("rst_n in mid-traffic, round %0d", round));
      fork
        background_traffic(300, pool, 40, 8);
      join_none
      wait_cycles(400 + 100 * round);
      fork
        core_reset(30);
        begin
          wait_cycles(10);
          expect_register(REG_STATUS, 32'h1, 32'h7, "STATUS in reset");
          expect_register(REG_ID, 32'h5043_4d01, 32'hffff_ffff, "ID in reset");
          expect_register(REG_CONTROL, 32'h3, 32'hffff_ffff, "CONTROL in reset");
          expect_register(REG_SENSOR, 32'h0, 32'hffff_ffff, "SENSOR in reset");
          expect_register(REG_STALE_COUNT, 32'h0, 32'hffff_ffff, "STALE_COUNT in reset");
        end
      join
      if (round == 1) begin
        wait_cycles(60);
        note("rst_n again during the walk");
        core_reset(10);
      end
      wait_ready();
      wait_traffic();
      if (host_busy != 0 || host_queue.size() != 0) begin
        wait_cycles(2);
      end
      drain(60000);
      wait_register(REG_STATUS, 32'h0, 32'h1, "STATUS.CORE_RESET after the walk");
    end
    quiet_knobs();

    note("an access in the first cycle after the walk");
    fork
      core_reset(20);
      begin
        wait_cycles(8);
        void'(send_read(make_page(0, 130, 5), 3));
      end
    join
    wait_ready();
    wait_cycles(2);
    if (first_accept_cycle < 0 || first_accept_cycle != first_ready_cycle) begin
      report_error($sformatf("request waiting at reset accepted in cycle %0d, ready rose in %0d", first_accept_cycle,
                             first_ready_cycle));
    end
    drain();

    note("an AHB write during the reset takes effect at once and reaches the core after it");
    fork
      core_reset(40);
      begin
        wait_cycles(8);
        ahb_write(REG_CONTROL, 32'h2);
        expect_register(REG_CONTROL, 32'h2, 32'hffff_ffff, "CONTROL written during a core reset");
      end
    join
    expect_enable = 0;
    wait_ready();
    void'(send_read(make_page(1, 131, 6), 3));
    void'(send_write(make_page(1, 131, 6), 4, '1));
    drain();
    set_enable(1);
    void'(send_read(make_page(1, 131, 6), 4));
    drain();

    note("a dirty page evicted, then rst_n, then the page written again");
    for (int held = 0; held < 2; held++) begin
      pages.delete();
      for (int tag = 0; tag < WAYS; tag++) begin
        pages.push_back(make_page(2, 140 + held, 1500 + tag));
      end
      write_pages(pages, 4);
      drain();
      hold_pages(pages);
      flash_latency_min = 100;
      flash_latency_max = 100;
      evictions_before = evictions_seen;
      void'(send_read(make_page(2, 140 + held, 1590), 0));
      if (held == 0) begin
        while (evictions_seen == evictions_before) begin
          @(posedge clk);
        end
      end else begin
        flash_stall = 1;
        wait_cycles(100);
      end
      wait_cycles(5);
      core_reset(20);
      flash_hold.delete();
      flash_stall = 0;
      wait_ready();
      foreach (pages[i]) begin
        void'(send_write(pages[i], 2, 64'h00ff_0000_0000_ff00));
        for (int line = 0; line < 4; line++) begin
          void'(send_read(pages[i], line * 5 % 64));
        end
      end
      drain();
      quiet_knobs();
    end
    capacity_check();
  endtask

  // Old responses delivered after rst_n by a misbehaving east side
  task automatic test_epoch();
    bit [PAGE_BITS-1:0] pool[$];
    logic [31:0] value;
    int mark;
    int clear_start;
    int clear_end;

    page_pool(pool, 4, 2, 150, 10);
    for (int pulse = 0; pulse < 3; pulse++) begin
      note($sformatf("rst_n pulse %0d with the east side keeping its responses", pulse));
      quiet_knobs();
      dram_latency_min = 60;
      dram_latency_max = 120;
      flash_latency_min = 150;
      flash_latency_max = 300;
      fork
        background_traffic(200, pool, 30, 8);
      join_none
      for (int waited = 0; waited < 5000 && (dram_busy < 2 || flash_busy < 2); waited++) begin
        @(posedge clk);
      end
      misbehave = 1;
      mark = stale_delivered;
      core_reset(20);
      wait_ready();

      // Clear the count while old responses arrive, which leaves between these two bounds
      clear_start = stale_delivered;
      if (pulse == 1) begin
        ahb_write(REG_STALE_COUNT, 32'h0);
        wait_hclk(12);
      end
      clear_end = stale_delivered;
      wait_traffic();
      while (dram_busy != 0 || flash_busy != 0) begin
        @(posedge clk);
      end
      misbehave = 0;
      note($sformatf("%0d old responses delivered after the reset", stale_delivered - mark));
      if (stale_delivered == mark) begin
        report_error("the epoch case delivered no old response");
      end
      wait_cycles(100);
      if (pulse == 1) begin
        ahb_read(REG_STALE_COUNT, value);
        note($sformatf("STALE_COUNT %0d after a clear during %0d old responses", value, stale_delivered - mark));
        if (value > 32'(stale_delivered - clear_start) || value < 32'(stale_delivered - clear_end)) begin
          report_error($sformatf("STALE_COUNT %0d after a clear, expected %0d to %0d", value,
                                 stale_delivered - clear_end, stale_delivered - clear_start));
        end
      end else begin
        expect_register(REG_STALE_COUNT, 32'(stale_delivered - mark), 32'hffff, "STALE_COUNT");
      end
      ahb_write(REG_STALE_COUNT, 32'h1234);
      wait_cycles(100);
      expect_register(REG_STALE_COUNT, 32'h0, 32'hffff, "STALE_COUNT after a write");
      drain(40000);
      random_traffic(100, pool, 30, 8);
      drain(40000);
    end

    note("power-on reset clears the epoch");
    power_on_reset();
    wait_ready();
    random_traffic(100, pool, 30, 8);
    drain(40000);
    capacity_check();
  endtask

  // hresetn alone in mid-traffic, and AHB transfers right after it
  task automatic test_reset_ahb();
    bit [PAGE_BITS-1:0] pool[$];
    ahb_request_t request;
    int mark;

    busy_knobs();
    page_pool(pool, 4, 2, 160, 10);
    fork
      background_traffic(1200, pool, 35, 8);
    join_none
    for (int round = 0; round < 4; round++) begin
      note($sformatf("hresetn in mid-transfer, round %0d", round));
      ahb_write(REG_OT_THRESHOLD, 32'h100 + 32'(round));
      for (int i = 0; i < 4; i++) begin
        request.write = (i % 2 == 0);
        request.address = (i == 3) ? (OTHER_SLAVE | 32'h40) : REG_OT_THRESHOLD;
        request.data = 32'h3a0 + 32'(i);
        ahb_queue.push_back(request);
      end
      request.write = 0;
      request.address = (round % 2 == 0) ? REG_STATUS : REG_STALE_COUNT;
      ahb_queue.push_back(request);
      wait_hclk(2 + round);
      ahb_reset(4 + round);

      // Start a write in the first cycle after release, while hready is high from the idle bus
      request.write = 1;
      request.address = REG_OT_THRESHOLD;
      request.data = 32'h155 + 32'(round);
      ahb_queue.push_back(request);
      mark = ahb_results.size() + ahb_queue.size() - 1;
      expect_register(REG_OT_THRESHOLD, 32'h155 + 32'(round), 32'h3ff, "OT_THRESHOLD written at hresetn release");
      if (ahb_results[mark].aborted || ahb_results[mark].wait_states == 0) begin
        report_error("a write in the first cycle after hresetn was not held until the AHB reset ended");
      end
      expect_register(REG_CONTROL, 32'h3, 32'h3, "CONTROL after hresetn");
      expect_register(REG_ID, 32'h5043_4d01, 32'hffff_ffff, "ID after hresetn");
      wait_register(REG_STATUS, 32'h0, 32'h1, "STATUS after hresetn");
      wait_hclk(20);
    end

    note("the register crossing still works after hresetn alone");
    wait_traffic();
    drain(60000);
    set_enable(0);
    void'(send_read(pool[0], 1));
    void'(send_write(pool[1], 2, '1));
    drain();
    set_enable(1);
    void'(send_read(pool[1], 2));
    drain();
    ahb_write(REG_OT_THRESHOLD, 32'h300);
    quiet_knobs();

    note("hresetn held while the core leaves a core reset");
    @(posedge hclk);
    #1.3;
    hresetn = 1'b0;
    void'(send_read(pool[2], 7));
    core_reset(20, 1);
    for (int i = 0; i < 800; i++) begin
      @(posedge clk);
      if (cxl_req_ready) begin
        report_error("cxl_req_ready high while hresetn is held");
        break;
      end
    end
    #0.4;
    hresetn = 1'b1;
    wait_ready();
    random_traffic(100, pool, 35, 8);
    drain();
  endtask

  // Registers, the enable, the sensor and the alarm
  task automatic test_registers();
    bit [PAGE_BITS-1:0] page = make_page(1, 170, 20);
    logic [31:0] unmapped[4] = '{32'h18, 32'h1c, 32'h40, 32'hfc};
    longint mark;
    ahb_request_t request;

    note("reset values and identification");
    expect_register(REG_ID, 32'h5043_4d01, 32'hffff_ffff, "ID");
    expect_register(REG_CONTROL, 32'h3, 32'hffff_ffff, "CONTROL reset value");
    expect_register(REG_OT_THRESHOLD, 32'h300, 32'hffff_ffff, "OT_THRESHOLD reset value");
    expect_register(REG_STALE_COUNT, 32'h0, 32'hffff_ffff, "STALE_COUNT reset value");
    wait_register(REG_STATUS, 32'h0, 32'h1, "STATUS.CORE_RESET after the walk");

    note("writes, reserved bits, unmapped offsets and upper address bits");
    ahb_write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'h5043_4d01, 32'hffff_ffff, "ID after a write");
    ahb_write(REG_OT_THRESHOLD, 32'hffff_ffff);
    expect_register(REG_OT_THRESHOLD, 32'h3ff, 32'hffff_ffff, "OT_THRESHOLD all ones");
    ahb_write(REG_CONTROL, 32'hffff_fffd);
    expect_register(REG_CONTROL, 32'h1, 32'hffff_ffff, "CONTROL with ALARM_ENABLE low");
    ahb_write(REG_CONTROL, 32'h3);
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped offset");
    end
    expect_register(32'h1234_5604, 32'h3, 32'hffff_ffff, "CONTROL with upper address bits set");
    expect_register(REG_OT_THRESHOLD, 32'h3ff, 32'hffff_ffff, "OT_THRESHOLD after unmapped writes");

    note("pipelined transfers and another slave's wait states");
    for (int i = 0; i < 6; i++) begin
      request.write = 1;
      request.address = REG_OT_THRESHOLD;
      request.data = 32'h200 + 32'(i);
      ahb_queue.push_back(request);
      request.write = 0;
      ahb_queue.push_back(request);
      request.write = 1;
      request.address = OTHER_SLAVE | REG_OT_THRESHOLD;
      request.data = 32'h3ff;
      ahb_queue.push_back(request);
    end
    mark = ahb_results.size() + ahb_queue.size();
    while (ahb_results.size() < mark) begin
      @(posedge hclk);
    end
    for (int i = 0; i < 6; i++) begin
      if (ahb_results[mark - 18 + 3 * i + 1].data != 32'h200 + 32'(i)) begin
        report_error($sformatf("pipelined read after write returned %h, expected %h",
                               ahb_results[mark - 18 + 3 * i + 1].data, 32'h200 + 32'(i)));
      end
    end
    ahb_write(REG_OT_THRESHOLD, 32'h300);

    note("requests with CONTROL.ENABLE low are refused");
    void'(send_read(page, 0));
    void'(send_write(page, 1, '1));
    drain();
    mark = dram_commands_seen + fetches_seen;
    set_enable(0);
    void'(send_read(page, 0));
    void'(send_write(page, 1, '1));
    void'(send_read(make_page(2, 171, 21), 0));
    void'(send_write(make_page(3, 172, 22), 0, '1));
    drain();
    if (dram_commands_seen + fetches_seen != mark) begin
      report_error("refused requests reached the east edge");
    end
    set_enable(1);
    void'(send_read(page, 1));
    void'(send_read(make_page(3, 172, 22), 0));
    drain();

    note("CONTROL.ENABLE cleared while requests are in flight");
    host_gap_percent = 0;
    enable_uncertain = 1;
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          if (i % 3 == 2) begin
            void'(send_write(make_page(i % 4, 173, 23), i / 3 % 64, random_be()));
          end else begin
            void'(send_read(make_page(i % 4, 174, 24), i % 64));
          end
          @(posedge clk);
        end
      end
      begin
        wait_cycles(40);
        ahb_write(REG_CONTROL, 32'h2);
      end
    join
    drain();
    if (first_refused_accept < 0 || last_served_accept < 0) begin
      report_error("clearing ENABLE in flight left no request on one side of the change");
    end
    enable_uncertain = 0;
    expect_enable = 0;
    set_enable(1);
    for (int line = 0; line < 64; line++) begin
      void'(send_read(make_page(line % 4, 173, 23), line));
    end
    drain();

    note("sensor readings and the over-temperature alarm");
    sensor_stimulus_pkg::temperature_code = 32'h200;
    sensor_stimulus_pkg::voltage_code = 32'h155;
    wait_register(REG_STATUS, 32'h4, 32'h4, "STATUS.SENSOR_VALID", 200);
    wait_register(REG_SENSOR, 32'h0155_0200, 32'h03ff_03ff, "SENSOR codes", 200);
    sensor_reads_whole();
    expect_register(REG_STATUS, 32'h0, 32'h2, "STATUS.OT_ALARM below the threshold");
    if (ot_alarm) begin
      report_error("ot_alarm high below the threshold");
    end
    sensor_stimulus_pkg::temperature_code = 32'h300;
    wait_alarm(1'b1);
    wait_register(REG_STATUS, 32'h2, 32'h2, "STATUS.OT_ALARM at the threshold");

    note("scan_mode holds ot_alarm low");
    scan_mode = 1'b1;
    wait_cycles(2000);
    scan_mode = 1'b0;
    wait_alarm(1'b1);

    note("the alarm follows the temperature and ALARM_ENABLE");
    sensor_stimulus_pkg::temperature_code = 32'h2ff;
    wait_alarm(1'b0);
    sensor_stimulus_pkg::temperature_code = 32'h3ff;
    wait_alarm(1'b1);
    ahb_write(REG_CONTROL, 32'h1);
    wait_alarm(1'b0);
    wait_register(REG_STATUS, 32'h2, 32'h2, "STATUS.OT_ALARM with ALARM_ENABLE low");
    ahb_write(REG_OT_THRESHOLD, 32'h100);
    wait_cycles(2000);
    if (ot_alarm) begin
      report_error("ot_alarm high with ALARM_ENABLE low");
    end
    ahb_write(REG_CONTROL, 32'h3);
    sensor_stimulus_pkg::temperature_code = 32'h0ff;
    wait_alarm(1'b0);
    sensor_stimulus_pkg::temperature_code = 32'h100;
    wait_alarm(1'b1);
    ahb_write(REG_OT_THRESHOLD, 32'h300);
    wait_alarm(1'b0);

    note("a core reset clears the reading, and the first value after it is a new reading");
    sensor_stimulus_pkg::temperature_code = 32'h1a5;
    sensor_stimulus_pkg::voltage_code = 32'h0c3;
    wait_register(REG_SENSOR, 32'h00c3_01a5, 32'h03ff_03ff, "SENSOR before a core reset", 200);
    fork
      core_reset(20);
      begin
        wait_cycles(4);
        sensor_stimulus_pkg::temperature_code = 32'h2b6;
        sensor_stimulus_pkg::voltage_code = 32'h0d4;
      end
    join
    begin
      logic [31:0] value = '0;
      int reads = 0;
      while ((value & 32'h03ff_03ff) == 0 && reads < 400) begin
        ahb_read(REG_SENSOR, value);
        reads++;
      end
      if ((value & 32'h03ff_03ff) != 32'h00d4_02b6) begin
        report_error($sformatf("first SENSOR value after a core reset is %h, expected the new reading 00d4_02b6",
                               value));
      end
    end
    wait_ready();
    sensor_stimulus_pkg::temperature_code = 0;
  endtask

  // Read SENSOR on every hclk cycle while the readings change. Each read is a copy of the core's value,
  // so both codes come from one reading, and a temperature never arrives ahead of its voltage.
  task automatic sensor_reads_whole();
    localparam int READS = 240;
    logic [31:0] readings[$];
    ahb_request_t request;
    int first = ahb_results.size() + ahb_queue.size();
    int waited = 0;
    int changes = 0;
    logic [31:0] previous;
    logic [31:0] value;

    note("every SENSOR read holds both codes of one reading");
    readings.push_back(32'h0155_0200);
    request.write = 1'b0;
    request.address = REG_SENSOR;
    request.data = '0;
    repeat (READS) begin
      ahb_queue.push_back(request);
    end
    for (int step = 1; step <= 5; step++) begin
      wait_cycles(170);
      @(negedge clk);
      sensor_stimulus_pkg::temperature_code = 32'h200 + step;
      sensor_stimulus_pkg::voltage_code = 32'h155 + 3 * step;
      readings.push_back({16'(32'h155 + 3 * step), 16'(32'h200 + step)});
    end
    while (ahb_results.size() < first + READS && waited < 4000) begin
      @(posedge hclk);
      waited++;
    end
    if (ahb_results.size() < first + READS) begin
      report_error("the SENSOR reads did not finish");
      return;
    end
    previous = readings[0];
    for (int i = first; i < first + READS; i++) begin
      value = ahb_results[i].data & 32'h03ff_03ff;
      if (!(value inside {readings})) begin
        report_error($sformatf("SENSOR read %0d returned %h, which no reading delivered", i - first, value));
      end
      if (value != previous) begin
        changes++;
      end
      previous = value;
    end
    note($sformatf("%0d SENSOR reads, %0d changes of value", READS, changes));
    if (changes < 2) begin
      report_error($sformatf("SENSOR changed %0d times while the reads ran, at least 2 expected", changes));
    end
    sensor_stimulus_pkg::temperature_code = 32'h200;
    sensor_stimulus_pkg::voltage_code = 32'h155;
  endtask

  task automatic wait_alarm(bit level, int limit = 4000);
    int waited = 0;
    while (ot_alarm !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (ot_alarm !== level) begin
      report_error($sformatf("ot_alarm did not reach %0d within %0d cycles", level, limit));
    end
  endtask

  // Random traffic on a few pages so that misses, merges, evictions and send-backs collide
  task automatic test_stress();
    bit [PAGE_BITS-1:0] pool[$];
    string profile = "sets";
    void'($value$plusargs("profile=%s", profile));
    busy_knobs();
    void'($value$plusargs("gap=%d", host_gap_percent));
    void'($value$plusargs("cpl_ready=%d", cpl_ready_percent));
    void'($value$plusargs("dram_ready=%d", dram_cmd_ready_percent));
    void'($value$plusargs("flash_ready=%d", flash_cmd_ready_percent));
    if (profile == "entries") begin
      note("stress: many pages of one slice, long flash latency");
      flash_latency_min = 200;
      flash_latency_max = 600;
      page_pool(pool, 1, 16, 200, 12);
      random_traffic(5000, pool, 50, 4);
    end else if (profile == "lines") begin
      note("stress: nine pages in one set, writes to two lines of each");
      page_pool(pool, 1, 1, 210, 9);
      random_traffic(5000, pool, 60, 2);
    end else begin
      note("stress: twelve pages in one set of every slice");
      page_pool(pool, 4, 1, 180, 12);
      random_traffic(8000, pool, 40, 8);
    end
    drain(80000);
    note($sformatf("stress: %0d fetches, %0d evictions", fetches_seen, evictions_seen));
    capacity_check();
  endtask

  // Uncontended hit and read return latencies
  task automatic test_latency();
    bit [PAGE_BITS-1:0] pages[$];
    int hit_latency = 0;
    int read_latency = 0;
    int tag;

    for (int slice = 0; slice < SLICES; slice++) begin
      pages.push_back(make_page(slice, 190, 40 + slice));
    end
    touch_pages(pages);
    drain();
    dram_latency_min = 12;
    dram_latency_max = 12;
    for (int i = 0; i < 4 * SLICES; i++) begin
      int east;
      int back;
      if (i % 2 == 0) begin
        tag = send_read(pages[(i / 2) % SLICES], i);
      end else begin
        tag = send_write(pages[(i / 2) % SLICES], i, '1);
      end
      drain();
      if (!records.exists(tag) || records[tag].east_cycle < 0) begin
        report_error($sformatf("no DRAM command seen for latency sample %0d", i));
        continue;
      end
      east = int'(records[tag].east_cycle - records[tag].accept_cycle);
      note($sformatf("%s hit in slice %0d: east edge after %0d cycles", i % 2 == 0 ? "read" : "write",
                     (i / 2) % SLICES, east));
      hit_latency = east > hit_latency ? east : hit_latency;
      if (i % 2 == 0) begin
        back = int'(records[tag].completion_cycle - records[tag].read_data_cycle);
        note($sformatf("read data returned to the west edge after %0d cycles", back));
        read_latency = back > read_latency ? back : read_latency;
      end
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    $display("FIGURE read_latency_cycles %0d", read_latency);
    if (hit_latency > HIT_LATENCY_LIMIT) begin
      report_error($sformatf("hit latency %0d cycles exceeds the specification's %0d", hit_latency,
                             HIT_LATENCY_LIMIT));
    end
    if (read_latency > READ_LATENCY_LIMIT) begin
      report_error($sformatf("read latency %0d cycles exceeds the specification's %0d", read_latency,
                             READ_LATENCY_LIMIT));
    end
  endtask

  task automatic workload_traffic(bit [PAGE_BITS-1:0] pages[$], int count);
    traffic_threads++;
    for (int i = 0; i < count; i++) begin
      bit [PAGE_BITS-1:0] page = pages[(i % SLICES) * 4 + random_range(0, 3)];
      if (i % 3 == 2) begin
        void'(send_write(page, random_range(0, 63), '1));
      end else begin
        void'(send_read(page, random_range(0, 63)));
      end
      if (host_queue.size() > 32) begin
        @(posedge clk);
      end
    end
    traffic_threads--;
  endtask

  // Sustained workload on a warm cache: hits over four slices, two reads to one write
  task automatic test_workload();
    bit [PAGE_BITS-1:0] pages[$];
    longint start_cycle;
    longint start_count;
    longint window = 2000;
    real gbps;

    for (int slice = 0; slice < SLICES; slice++) begin
      for (int set = 0; set < 4; set++) begin
        pages.push_back(make_page(slice, 200 + 17 * set, 60 + set));
      end
    end
    touch_pages(pages);
    drain();
    dram_latency_min = 10;
    dram_latency_max = 10;
    note("sustained workload");
    fork
      workload_traffic(pages, int'(window) + 600);
    join_none
    wait_cycles(300);
    start_cycle = cycle;
    start_count = requests_accepted;
    wait_cycles(int'(window));
    gbps = 64.0 * real'(requests_accepted - start_count) / (real'(cycle - start_cycle) * period_ns);
    $display("FIGURE throughput_gbps %0.2f", gbps);
    note($sformatf("%0d requests accepted in %0d cycles", requests_accepted - start_count, cycle - start_cycle));
    wait_traffic();
    drain();
    if (gbps < THROUGHPUT_LIMIT_GBPS) begin
      report_error($sformatf("throughput %0.2f GB/s is below the specification's %0.1f", gbps,
                             THROUGHPUT_LIMIT_GBPS));
    end
  endtask

  // Split a line at blanks
  function automatic string_queue_t split_words(string text);
    string_queue_t words;
    string word = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] inside {8'h20, 8'h09, 8'h0a, 8'h0d}) begin
        if (word.len() != 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, text.substr(i, i)};
      end
    end
    if (word.len() != 0) begin
      words.push_back(word);
    end
    return words;
  endfunction

  // Wait until the host has sent everything, then idle for the spacing
  task automatic space_requests(int spacing);
    if (spacing > 0) begin
      while (host_busy != 0) begin
        @(posedge clk);
      end
      wait_cycles(spacing);
    end
  endtask

  // Directed cases from files, one command a line. A page is written slice.set.tag in decimal, a line number in
  // decimal and byte enables in hex:
  //   read PAGE LINE [COUNT]                     queue COUNT reads of consecutive lines
  //   write PAGE LINE [BE [COUNT]]               the same for writes (write data is random)
  //   hold PAGE, release PAGE                    hold or release the flash completions of the page
  //   wait_fetch PAGE [N], wait_evict PAGE [N]   wait until N fetches or evictions of the page were accepted
  //   expect_fetches PAGE N, expect_evictions PAGE N
  //   expect_fetch PAGE WAY ENTRY                the latest fetch of the page went to this way and entry
  //   expect_eviction PAGE WAY ENTRY             the same for an eviction, where entry -1 is the highest
  //   idle CYCLES, drain, reset, dram_stall 0|1, flash_stall 0|1
  //   space CYCLES                               send each later request CYCLES cycles after the one before
  //   watch PAGE                                 record the cycles of the DRAM commands for the page from now on
  //   expect_span PAGE COUNT CYCLES              the page's first COUNT DRAM commands left within CYCLES cycles
  //   expect_gap PAGE CYCLES                     no two of the page's DRAM commands more than CYCLES cycles apart
  //   expect_completion_gap PAGE CYCLES          the same for the page's completions on the west edge
  //   expect_latency PAGE CYCLES                 the page's latest request left the east edge within CYCLES cycles
  //   flash_latency MIN [MAX], dram_latency MIN [MAX]
  // Lines starting with # are comments. Every case ends with a drain.
  task automatic run_case_file(string path);
    int file;
    string text;
    string words[$];
    string command;
    int line_number = 0;
    int number;
    int count;
    int slice;
    int set;
    int tag;
    bit [63:0] be;
    bit [PAGE_BITS-1:0] page;
    bit page_given;
    int spacing = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open case file %s", path));
      return;
    end
    note($sformatf("case %s", path));
    quiet_knobs();
    while ($fgets(text, file)) begin
      line_number++;
      words = split_words(text);
      if (words.size() == 0 || words[0].substr(0, 0) == "#") begin
        continue;
      end
      command = words[0];
      page_given = 0;
      number = 0;
      be = '1;
      if (words.size() > 1) begin
        page_given = $sscanf(words[1], "%d.%d.%d", slice, set, tag) == 3;
      end
      if (words.size() > 2) begin
        void'($sscanf(words[2], "%d", number));
      end
      if (words.size() > 3) begin
        void'($sscanf(words[3], "%h", be));
      end
      count = 1;
      if (command inside {"read", "expect_fetch", "expect_eviction", "expect_span"} && words.size() > 3) begin
        void'($sscanf(words[3], "%d", count));
      end else if (words.size() > 4) begin
        void'($sscanf(words[4], "%d", count));
      end
      if (page_given) begin
        page = make_page(slice, set, tag);
      end else if (command inside {"read", "write", "hold", "release", "wait_fetch", "wait_evict", "expect_fetches",
                                   "expect_evictions", "expect_fetch", "expect_eviction", "watch", "expect_span",
                                   "expect_gap", "expect_completion_gap", "expect_latency"}) begin
        report_error($sformatf("%s:%0d: %s needs a page as slice.set.tag", path, line_number, command));
        continue;
      end
      case (command)
        "read": begin
          for (int i = 0; i < count; i++) begin
            void'(send_read(page, (number + i) % 64));
            space_requests(spacing);
          end
        end
        "write": begin
          for (int i = 0; i < count; i++) begin
            void'(send_write(page, (number + i) % 64, be));
            space_requests(spacing);
          end
        end
        "space": void'($sscanf(words[words.size() > 1 ? 1 : 0], "%d", spacing));
        "watch": begin
          watching[page] = 1;
          watched_cycles[page] = {};
          watched_completions[page] = {};
        end
        "expect_span": expect_span(page, number, count, $sformatf("%s:%0d", path, line_number));
        "expect_gap": expect_gap(page, number, $sformatf("%s:%0d", path, line_number));
        "expect_completion_gap": expect_completion_gap(page, number, $sformatf("%s:%0d", path, line_number));
        "expect_latency": expect_latency(page, number, $sformatf("%s:%0d", path, line_number));
        "expect_fetch": expect_flash(0, page, number, count, $sformatf("%s:%0d", path, line_number));
        "expect_eviction": expect_flash(1, page, number, count < 0 ? MSHR_ENTRIES + count : count,
                                        $sformatf("%s:%0d", path, line_number));
        "hold": flash_hold[page] = 1;
        "release": flash_hold.delete(page);
        "wait_fetch": wait_fetch(page, words.size() > 2 ? number : 1);
        "wait_evict": wait_evict(page, words.size() > 2 ? number : 1);
        "expect_fetches": expect_count($sformatf("%s:%0d fetches of %s", path, line_number, page_text(page)),
                                       fetches_of(page), number);
        "expect_evictions": expect_count($sformatf("%s:%0d evictions of %s", path, line_number, page_text(page)),
                                         evictions_of(page), number);
        "idle": begin
          void'($sscanf(words[words.size() > 1 ? 1 : 0], "%d", number));
          wait_cycles(number);
        end
        "drain": drain();
        "reset": begin
          core_reset(20);
          wait_ready();
        end
        "dram_stall": begin
          dram_stall = words.size() > 1 && words[1] != "0";
        end
        "flash_stall": begin
          flash_stall = words.size() > 1 && words[1] != "0";
        end
        "flash_latency": begin
          void'($sscanf(words[words.size() > 1 ? 1 : 0], "%d", flash_latency_min));
          flash_latency_max = number > flash_latency_min ? number : flash_latency_min;
        end
        "dram_latency": begin
          void'($sscanf(words[words.size() > 1 ? 1 : 0], "%d", dram_latency_min));
          dram_latency_max = number > dram_latency_min ? number : dram_latency_min;
        end
        default: report_error($sformatf("%s:%0d: unknown command %s", path, line_number, command));
      endcase
    end
    $fclose(file);
    watching.delete();
    watched_cycles.delete();
    watched_completions.delete();
    flash_hold.delete();
    dram_stall = 0;
    flash_stall = 0;
    drain();
  endtask

  task automatic test_cases();
    string list = "tests/cases/cases.list";
    string path;
    int file;
    int count = 0;
    void'($value$plusargs("list=%s", list));
    file = $fopen(list, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open case list %s", list));
      return;
    end
    while ($fscanf(file, "%s", path) == 1) begin
      if (path.substr(0, 0) == "#") begin
        void'($fgets(path, file));
        continue;
      end
      run_case_file({"tests/cases/", path});
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      report_error($sformatf("case list %s names no case", list));
    end
  endtask

  // Run the selected test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    quiet_knobs();
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    power_on_reset();
    wait_ready();
    note("cxl_req_ready high after the walk");

    case (test_name)
      "directed": test_directed();
      "ordering": test_ordering();
      "reset_core": test_reset_core();
      "epoch": test_epoch();
      "reset_ahb": test_reset_ahb();
      "registers": test_registers();
      "stress": test_stress();
      "latency": test_latency();
      "workload": test_workload();
      "cases": test_cases();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    drain();
    note($sformatf("%0d requests, %0d completions, %0d DRAM commands, %0d fetches, %0d evictions, %0d old responses",
                   requests_accepted, completions_seen, dram_commands_seen, fetches_seen, evictions_seen,
                   stale_delivered));
    note($sformatf("%0d reads compared with the reference, %0d DRAM commands checked against their requests",
                   reads_compared, dram_commands_checked));
    note($sformatf("%0d requests abandoned at core resets", abandoned_requests));
    $display("FIGURE cycles %0d", cycle);
    if (requests_accepted == 0) begin
      report_error("the run accepted no request");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("pcm_tb: %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
