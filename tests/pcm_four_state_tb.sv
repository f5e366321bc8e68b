// Four-state reset and traffic run of the top

`timescale 1ns / 1ps

module pcm_four_state_tb;

  import pcm_pkg::*;
  import pcm_tb_pkg::*;

  localparam logic [31:0] REG_CONTROL = 32'h04;
  localparam logic [31:0] REG_STATUS = 32'h08;
  localparam logic [31:0] REG_OT_THRESHOLD = 32'h0c;
  localparam logic [31:0] REG_SENSOR = 32'h10;
  localparam longint CYCLE_LIMIT = 40000;

  // Clocks, resets and test inputs. The resets start unknown, as at
  // power-up, so that their first fall is an edge for the asynchronous
  // reset synchronizers.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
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

  // Run clk at 1.0 GHz and hclk near 250 MHz, asynchronous to it
  always #0.5 clk = ~clk;

  initial begin
    #0.737;
    forever #2.0011 hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      report_error($sformatf("run exceeded %0d cycles", CYCLE_LIMIT));
      $finish;
    end
  end

  pcm_top dut (.*);
  pcm_tb_host u_host (.*);
  pcm_tb_dram u_dram (.*);
  pcm_tb_flash u_flash (.*);
  pcm_tb_ahb u_ahb (.*);

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!cxl_req_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!cxl_req_ready) begin
      report_error("cxl_req_ready still low 2000 cycles after reset");
    end
  endtask

  task automatic ahb_queue_transfer(bit write, logic [31:0] address, logic [31:0] data);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    ahb_queue.push_back(request);
  endtask

  // Write CONTROL and let the copy reach the core before the reference
  // model expects the new setting
  task automatic set_enable(bit enable);
    int index = ahb_results.size() + ahb_queue.size();
    ahb_queue_transfer(1, REG_CONTROL, {30'd0, 1'b1, enable});
    while (ahb_results.size() <= index) begin
      @(posedge hclk);
    end
    wait_cycles(200);
    expect_enable = enable;
  endtask

  // Send reads and writes to a few pages of every slice, so that they miss,
  // fetch, replay and then hit
  task automatic traffic(int count);
    for (int i = 0; i < count; i++) begin
      bit [PAGE_BITS-1:0] page = make_page(random_range(0, SLICES - 1), 40 + random_range(0, 1),
                                           300 + random_range(0, 5));
      int line = random_range(0, 7);
      if (chance(40)) begin
        void'(send_write(page, line, random_be()));
      end else begin
        void'(send_read(page, line));
      end
      while (host_queue.size() > 8) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic drain();
    int waited = 0;
    while (waited < 20000 && (host_busy != 0 || outstanding_count() != 0 || dram_busy != 0 || flash_busy != 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      report_error($sformatf("drain timed out with %0d requests outstanding", outstanding_count()));
    end
  endtask

  initial begin
    seed_random(7);
    host_gap_percent = 15;
    cpl_ready_percent = 75;
    dram_cmd_ready_percent = 80;
    flash_cmd_ready_percent = 70;
    dram_latency_min = 3;
    dram_latency_max = 40;
    flash_latency_min = 20;
    flash_latency_max = 200;
    sensor_stimulus_pkg::temperature_code = 'h350;
    sensor_stimulus_pkg::voltage_code = 'h2bc;

    // Assert both resets, then release the AHB reset and the core reset
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("four-state: both resets asserted");
    wait_cycles(30);
    repeat (10) @(posedge hclk);
    #0.9;
    hresetn = 1'b1;
    @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    core_reset_released(1);
    wait_ready();
    $display("four-state: cxl_req_ready high in cycle %0d", cycle);

    // Run traffic with register accesses and a changing temperature
    fork
      traffic(600);
    join_none
    ahb_queue_transfer(1, REG_OT_THRESHOLD, 'h320);
    ahb_queue_transfer(0, REG_STATUS, '0);
    wait_cycles(400);
    sensor_stimulus_pkg::temperature_code = 'h100;
    ahb_queue_transfer(0, REG_SENSOR, '0);
    ahb_queue_transfer(1, REG_CONTROL, 'h3);
    wait_cycles(100);

    // Reset the core alone in mid-traffic
    $display("four-state: rst_n alone in mid-traffic, cycle %0d", cycle);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    core_in_reset = 1;
    wait_cycles(25);
    #0.4;
    rst_n = 1'b1;
    core_reset_released(0);
    wait_ready();

    // Reset the AHB side alone while transfers and traffic go on
    $display("four-state: hresetn alone in mid-traffic, cycle %0d", cycle);
    fork
      traffic(300);
      begin
        ahb_queue_transfer(0, REG_STATUS, '0);
        ahb_queue_transfer(1, REG_OT_THRESHOLD, 'h0f0);
        repeat (2) @(posedge hclk);
        #1.3;
        hresetn = 1'b0;
        repeat (6) @(posedge hclk);
        #0.4;
        hresetn = 1'b1;
        ahb_queue_transfer(0, REG_SENSOR, '0);
      end
    join
    wait fork;
    drain();

    // Refuse a few requests, so that cxl_cpl_status rises
    $display("four-state: requests refused with CONTROL.ENABLE low, cycle %0d", cycle);
    set_enable(0);
    traffic(20);
    drain();
    set_enable(1);

    $display("four-state: %0d requests, %0d completions, %0d DRAM commands, %0d fetches, %0d AHB transfers",
             requests_accepted, completions_seen, dram_commands_seen, fetches_seen, ahb_results.size());
    $display("four-state: %0d testbench errors in %0d cycles", error_count, cycle);
    $finish;
  end

endmodule
