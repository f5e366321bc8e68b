// AHB slave at power-up, alone on its AHB-Lite segment
//
// hready is the block's own hreadyout throughout, as on a segment with this
// slave alone. The slave's address-phase registers, which no reset clears,
// start at a pending word write of OFFSET (a plusarg, the register's word
// offset), one of their power-up states, and the master stays idle while
// rst_n and hresetn are held low together for 10 cycles of hclk. The run
// checks that hreadyout is high from the third hclk edge of the reset to its
// end, that CONTROL and OT_THRESHOLD read their reset values after it and
// that the core's copies hold them, and that a write started in the first
// cycle after hresetn alone rises is still held and performed (X6).

`timescale 1ns / 1ps

module pcm_ahb_power_up_tb;

  import pcm_pkg::*;

  localparam logic [31:0] REG_CONTROL      = 32'h04;
  localparam logic [31:0] REG_OT_THRESHOLD = 32'h0c;
  localparam int          RESET_HCLK_EDGES = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [31:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hsel = 1'b0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   ot_alarm;

  int     errors = 0;
  int     checked_edges = 0;
  int     reset_edges = 0;
  bit     in_reset = 0;
  int     offset = 1;

  always #0.5 clk = ~clk;

  initial begin
    #0.737;
    forever #2.0011 hclk = ~hclk;
  end

  // The rest of the block's inputs are idle: no request, no response, the
  // neighbours ready, scan off
  pcm_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .cxl_req_valid   (1'b0),
    .cxl_req_ready   (),
    .cxl_req_write   (1'b0),
    .cxl_req_addr    ('0),
    .cxl_req_tag     ('0),
    .cxl_req_data    ('0),
    .cxl_req_be      ('0),
    .cxl_cpl_valid   (),
    .cxl_cpl_ready   (1'b1),
    .cxl_cpl_write   (),
    .cxl_cpl_tag     (),
    .cxl_cpl_data    (),
    .cxl_cpl_status  (),
    .dram_cmd_valid  (),
    .dram_cmd_ready  (1'b1),
    .dram_cmd_write  (),
    .dram_cmd_addr   (),
    .dram_cmd_tag    (),
    .dram_cmd_data   (),
    .dram_cmd_be     (),
    .dram_rd_valid   (1'b0),
    .dram_rd_ready   (),
    .dram_rd_tag     ('0),
    .dram_rd_data    ('0),
    .flash_cmd_valid (),
    .flash_cmd_ready (1'b1),
    .flash_cmd_data  (),
    .flash_cpl_valid (1'b0),
    .flash_cpl_ready (),
    .flash_cpl_data  ('0),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (3'b010),
    .hburst          (3'b000),
    .hprot           (4'b0011),
    .hmastlock       (1'b0),
    .hwdata          (hwdata),
    .hsel            (hsel),
    .hready          (hreadyout),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .ot_alarm        (ot_alarm),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  task automatic error(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // hreadyout from the third hclk edge of a reset to its end
  always @(posedge hclk) begin
    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 3) begin
        checked_edges++;
        if (hreadyout !== 1'b1) begin
          error($sformatf("hreadyout is %b at hclk edge %0d of the reset", hreadyout, reset_edges));
        end
      end
    end
  end

  // One AHB transfer, master and data phase on this segment alone
  task automatic transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waits = 0;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    @(posedge hclk);
    while (!hreadyout) begin
      waits++;
      if (waits > 100) begin
        error("a transfer waited 100 cycles");
        break;
      end
      @(posedge hclk);
    end
    read_data = hrdata;
    #0.1;
    hwdata = '0;
  endtask

  task automatic expect_register(logic [31:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    transfer(0, address, '0, value);
    if ((value & mask) !== expected) begin
      error($sformatf("%s reads %h, expected %h", name, value & mask, expected));
    end else begin
      $display("ahb power-up: %s reads %h", name, value & mask);
    end
  endtask

  initial begin
    logic [31:0] unused;
    void'($value$plusargs("offset=%d", offset));

    // Power-up state of the address phase: a pending word write at OFFSET,
    // held for the first picosecond and then left to the design
    force dut.u_ahb_registers.bus_pending = 1'b1;
    force dut.u_ahb_registers.bus_write = 1'b1;
    force dut.u_ahb_registers.bus_word = 1'b1;
    force dut.u_ahb_registers.bus_offset = 6'(offset);
    #0.001;
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_reset = 1;
    release dut.u_ahb_registers.bus_pending;
    release dut.u_ahb_registers.bus_write;
    release dut.u_ahb_registers.bus_word;
    release dut.u_ahb_registers.bus_offset;
    $display("ahb power-up: address phase starts pending, word write at offset %0d", offset);

    // Both resets together for 10 cycles of hclk, the master idle
    repeat (RESET_HCLK_EDGES) @(posedge hclk);
    #0.3;
    in_reset = 0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    if (checked_edges != RESET_HCLK_EDGES - 2) begin
      error($sformatf("hreadyout checked at %0d reset edges", checked_edges));
    end

    // Registers after the release, and the core's copies once crossed
    expect_register(REG_CONTROL, 32'h3, 32'hffff_ffff, "CONTROL");
    expect_register(REG_OT_THRESHOLD, 32'h300, 32'hffff_ffff, "OT_THRESHOLD");
    repeat (40) @(posedge hclk);
    if (dut.u_ahb_registers.control_valid !== 1'b1 || dut.u_ahb_registers.control_enable !== 1'b1 ||
        dut.u_ahb_registers.control_alarm_enable !== 1'b1 ||
        dut.u_ahb_registers.threshold !== SENSOR_CODE_BITS'(10'h300)) begin
      error($sformatf("core copies valid %b enable %b alarm enable %b threshold %h", dut.u_ahb_registers.control_valid,
                      dut.u_ahb_registers.control_enable, dut.u_ahb_registers.control_alarm_enable,
                      dut.u_ahb_registers.threshold));
    end

    // hresetn alone, and a write in the first cycle after it rises (X6)
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    repeat (RESET_HCLK_EDGES) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = REG_OT_THRESHOLD;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h155;
    @(posedge hclk);
    if (hreadyout !== 1'b0) begin
      error("a write in the first cycle after hresetn rose was not held");
    end
    while (!hreadyout) @(posedge hclk);
    #0.1;
    hwdata = '0;
    expect_register(REG_OT_THRESHOLD, 32'h155, 32'hffff_ffff, "OT_THRESHOLD written at hresetn release");

    $display("ahb power-up: hreadyout checked at %0d reset edges, %0d errors", checked_edges, errors);
    if (errors == 0) begin
      $display("PASS ahb power-up at offset %0d", offset);
    end else begin
      $display("FAIL ahb power-up at offset %0d", offset);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("FAIL ahb power-up: watchdog");
    $finish;
  end

endmodule
