// Page-cache manager package

package pcm_pkg;

  // Sizing
  localparam int MSHR_ENTRIES = 18;
  localparam int ENTRY_BITS = 6;
  localparam int SLICES = 4;
  localparam int WAYS = 8;
  localparam int SETS = 512;

  // Host address fields
  localparam int ADDR_BITS = 39;
  localparam int PAGE_BITS = 33;
  localparam int SLICE_PAGE_BITS = 31;
  localparam int LINE_BITS = 6;
  localparam int SET_BITS = 9;
  localparam int WAY_BITS = 3;
  localparam int TAG_BITS = 22;
  localparam int HOST_TAG_BITS = 16;

  // DRAM and flash fields
  localparam int FRAME_BITS = 14;
  localparam int SET_WAY_BITS = 12;
  localparam int DRAM_ADDR_BITS = 20;
  localparam int DRAM_TAG_BITS = 17;
  localparam int DATA_BITS = 512;
  localparam int BE_BITS = 64;
  localparam int FLASH_BITS = 64;
  localparam int FENCE_BITS = 6;

  // Write buffer
  localparam int WB_SLOTS = 12;
  localparam int SLOT_BITS = 4;

  // Queue depths and credits between levels
  localparam int SLICE_REQ_DEPTH = 16;
  localparam int HIT_FIFO_DEPTH = 4;
  localparam int APPEND_FIFO_DEPTH = 4;
  localparam int FCMD_FIFO_DEPTH = 2;
  localparam int MB_APPEND_DEPTH = 4;
  localparam int REPLAY_FIFO_DEPTH = 4;
  localparam int MB_SLOTS = 256;
  localparam int MB_SLOTS_PER_SLICE = 64;
  localparam int MB_SLOT_BITS = 8;
  localparam int WCPL_DEPTH = 16;
  localparam int FLASH_QUEUE_DEPTH = 64;

  // Scan chains per level and clock domain
  localparam int SLICE_SCAN_CHAINS = 6;
  localparam int MISSBUF_SCAN_CHAINS = 14;
  localparam int TOP_CLK_SCAN_CHAINS = 34;
  localparam int TOP_HCLK_SCAN_CHAINS = 1;
  localparam int TOP_SENSOR_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_HCLK_SCAN_CHAINS + TOP_SENSOR_SCAN_CHAINS;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + MISSBUF_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Sensor
  localparam int SENSOR_CODE_BITS = 10;
  localparam int SENSOR_DIVIDE = 20;

endpackage
