Interface
=========

This page is a first fixed part of the interface: external ports and the
register map. The transfer rules and ordering cases follow in the specification.

External ports
--------------

=================  ===  ===========  =======  ==================================================
port               dir  width        clock    meaning
=================  ===  ===========  =======  ==================================================
clk                in   1                     core clock, 1.0 GHz
rst_n              in   1                     core reset, asserted low, asynchronous
hclk               in   1                     AHB fabric clock, 250 MHz, asynchronous to clk
hresetn            in   1                     AHB reset, asserted low, asynchronous
cxl_req_valid      in   1            clk
cxl_req_ready      out  1            clk
cxl_req_write      in   1            clk      1 for a write
cxl_req_addr       in   39           clk      line address
cxl_req_tag        in   16           clk      host tag, returned in the completion
cxl_req_data       in   512          clk      write data
cxl_req_be         in   64           clk      byte enables of a write
cxl_cpl_valid      out  1            clk
cxl_cpl_ready      in   1            clk
cxl_cpl_write      out  1            clk      1 for a write completion
cxl_cpl_tag        out  16           clk
cxl_cpl_data       out  512          clk      read data, zero for a write completion
cxl_cpl_status     out  1            clk      1 when the request was refused (CONTROL.ENABLE low)
dram_cmd_valid     out  1            clk
dram_cmd_ready     in   1            clk
dram_cmd_write     out  1            clk
dram_cmd_addr      out  20           clk      ``{frame, line}``
dram_cmd_tag       out  17           clk      ``{epoch, host tag}``
dram_cmd_data      out  512          clk
dram_cmd_be        out  64           clk
dram_rd_valid      in   1            clk
dram_rd_ready      out  1            clk
dram_rd_tag        in   17           clk
dram_rd_data       in   512          clk
flash_cmd_valid    out  1            clk
flash_cmd_ready    in   1            clk
flash_cmd_data     out  64           clk      see the microarchitecture page
flash_cpl_valid    in   1            clk
flash_cpl_ready    out  1            clk
flash_cpl_data     in   64           clk
haddr              in   32           hclk
htrans             in   2            hclk
hwrite             in   1            hclk
hsize              in   3            hclk
hburst             in   3            hclk
hprot              in   4            hclk
hmastlock          in   1            hclk
hwdata             in   32           hclk
hsel               in   1            hclk
hready             in   1            hclk
hrdata             out  32           hclk
hreadyout          out  1            hclk
hresp              out  1            hclk
ot_alarm           out  1            clk      over-temperature alarm, low while scan_mode is high
scan_en            in   1                     scan shift enable
scan_mode          in   1                     test mode
scan_in            in   SCAN_CHAINS           one bit a chain
scan_out           out  SCAN_CHAINS
=================  ===  ===========  =======  ==================================================

Registers
---------

Word registers at ``haddr[7:2]``. Only 32-bit accesses are defined. Unmapped
offsets read zero and ignore writes, with an OKAY response.

======  ============  ======  ===========  ===========================================================
offset  name          access  reset        fields
======  ============  ======  ===========  ===========================================================
0x00    ID            RO      0x50434D01   identification
0x04    CONTROL       RW      0x00000003   bit 0 ENABLE: requests are served; bit 1 ALARM_ENABLE
0x08    STATUS        RO      \-           bit 0 CORE_RESET: core in reset or invalidation walk running;
                                           bit 1 OT_ALARM; bit 2 SENSOR_VALID: a reading has arrived
0x0C    OT_THRESHOLD  RW      0x00000300   bits 9:0: alarm when the temperature code is at least this
0x10    SENSOR        RO      0            bits 9:0 temperature code, bits 25:16 voltage code
0x14    STALE_COUNT   RW      0            bits 15:0: responses dropped as from an old epoch,
                                           saturating; any write clears it
======  ============  ======  ===========  ===========================================================

CONTROL and OT_THRESHOLD are held in the ``hclk`` domain, reset by ``hresetn``
only, and copied into the core domain through the request and acknowledge
crossing. STATUS, SENSOR and STALE_COUNT are core values copied back through the
same crossing. While the core is in reset, STATUS reads CORE_RESET as 1 and
SENSOR and STALE_COUNT read 0.
