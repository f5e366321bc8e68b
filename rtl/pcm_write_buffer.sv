// Write data buffer

module pcm_write_buffer
  import pcm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Slot allocation
  input  logic                 allocate,
  output logic [SLOT_BITS-1:0] allocate_slot,
  output logic                 slot_available,
  output logic                 spare_slot_available,

  // Write port
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic [BE_BITS-1:0]   write_be,

  // Read port, with a one-hot select (zero for no read) given a cycle ahead
  input  logic                 read_select_load,
  input  logic [WB_SLOTS-1:0]  read_select_next,
  output logic [DATA_BITS-1:0] read_data,
  output logic [BE_BITS-1:0]   read_be,

  // Slot release
  input  logic                 issue_free,
  input  logic [SLOT_BITS-1:0] issue_free_slot,
  input  logic                 copy_free,
  input  logic [SLOT_BITS-1:0] copy_free_slot
);

  localparam int LINE_BITS_TOTAL = DATA_BITS + BE_BITS;
  localparam int SELECT_GROUPS   = 16;
  localparam int GROUP_BITS      = LINE_BITS_TOTAL / SELECT_GROUPS;

  logic [WB_SLOTS-1:0]        free_mask;
  logic [WB_SLOTS-1:0]        allocate_mask;
  logic [WB_SLOTS-1:0]        release_mask;
  logic [LINE_BITS_TOTAL-1:0] slot_line [WB_SLOTS];
  logic [LINE_BITS_TOTAL-1:0] read_line;
  logic                       select_clk;

  // Pick the lowest free slot
  always_comb begin
    allocate_slot = '0;
    for (int i = WB_SLOTS - 1; i >= 0; i--) begin
      if (free_mask[i]) begin
        allocate_slot = SLOT_BITS'(i);
      end
    end
  end

  // Count free slots up to two
  always_comb begin
    int free_count;
    free_count = 0;
    for (int i = 0; i < WB_SLOTS; i++) begin
      free_count += int'(free_mask[i]);
    end
    slot_available       = (free_count >= 1);
    spare_slot_available = (free_count >= 2);
  end

  // Track free slots
  always_comb begin
    allocate_mask = '0;
    release_mask  = '0;
    if (allocate) begin
      allocate_mask[allocate_slot] = 1'b1;
    end
    if (issue_free) begin
      release_mask[issue_free_slot] = 1'b1;
    end
    if (copy_free) begin
      release_mask[copy_free_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_mask <= '1;
    end else begin
      free_mask <= (free_mask & ~allocate_mask) | release_mask;
    end
  end

  // Store each slot behind its own clock gate
  for (genvar slot = 0; slot < WB_SLOTS; slot++) begin : g_slot

    logic slot_clk;
    logic slot_write;

    assign slot_write = write_valid && (write_slot == SLOT_BITS'(slot));

    pcm_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (slot_write),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [LINE_BITS_TOTAL-1:0] line;

    always_ff @(posedge slot_clk) begin
      line <= {write_be, write_data};
    end

    assign slot_line[slot] = line;

  end

  // Read through an AND-OR of registered selects. Each column group has its
  // own copy of the select register, so that no flop drives the whole line.
  // The load enable is the late signal, so it only gates the clock.
  pcm_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (read_select_load),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  for (genvar group = 0; group < SELECT_GROUPS; group++) begin : g_group

    logic [WB_SLOTS-1:0]   select;
    logic [GROUP_BITS-1:0] group_line;

    always_ff @(posedge select_clk) begin
      select <= read_select_next;
    end

    always_comb begin
      group_line = '0;
      for (int i = 0; i < WB_SLOTS; i++) begin
        group_line |= slot_line[i][group*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{select[i]}};
      end
    end

    assign read_line[group*GROUP_BITS +: GROUP_BITS] = group_line;

  end
  assign read_data = read_line[DATA_BITS-1:0];
  assign read_be   = read_line[LINE_BITS_TOTAL-1:DATA_BITS];

endmodule
