// Tag and PLRU memories

module pcm_slice_tag_store
  import pcm_pkg::*;
#(
  localparam int ROW_BITS = WAYS * (TAG_BITS + 2),
  localparam int PLRU_BITS = WAYS - 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  output logic                 init_done,

  // Row read for a lookup
  input  logic                 lookup_valid,
  input  logic [SET_BITS-1:0]  lookup_set,
  output logic [ROW_BITS-1:0]  even_row,
  output logic [ROW_BITS-1:0]  odd_row,

  // Row write decided by stage 3 in the previous cycle
  input  logic                 update_valid,
  input  logic [SET_BITS-1:0]  update_set,
  input  logic [ROW_BITS-1:0]  update_row,

  // PLRU bits, eight sets to a row
  input  logic                 plru_read_valid,
  input  logic [5:0]           plru_read_row,
  output logic [63:0]          plru_row,
  input  logic                 plru_write_valid,
  input  logic [SET_BITS-1:0]  plru_write_set,
  input  logic [PLRU_BITS-1:0] plru_write_bits
);

  localparam int BANK_ROWS = SETS / 2;
  localparam int MACRO_BITS = 64;
  localparam int MACROS_PER_BANK = ROW_BITS / MACRO_BITS;
  localparam int PLRU_SETS_PER_ROW = 8;
  localparam int PLRU_ROWS = SETS / PLRU_SETS_PER_ROW;

  logic                      walking;
  logic [7:0]                walk_address;
  logic [1:0][ROW_BITS-1:0]  bank_read_data;

  // Invalidate every row of both banks after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walking <= 1'b1;
      walk_address <= '0;
      init_done <= 1'b0;
    end else if (walking) begin
      walk_address <= walk_address + 8'd1;
      if (walk_address == 8'(BANK_ROWS - 1)) begin
        walking <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Tag banks: even and odd sets. The pipeline issues no lookup to a bank in the cycle it is written.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                bank_update;
    logic                access;
    logic                write;
    logic [7:0]          address;
    logic [ROW_BITS-1:0] write_data;
    logic [ROW_BITS-1:0] read_data;

    assign bank_update = update_valid && (update_set[0] == 1'(bank));
    assign access = walking || bank_update || (lookup_valid && (lookup_set[0] == 1'(bank)));
    assign write = walking || bank_update;
    assign address = walking ? walk_address : (bank_update ? update_set[SET_BITS-1:1] : lookup_set[SET_BITS-1:1]);
    assign write_data = walking ? '0 : update_row;
    assign bank_read_data[bank] = read_data;

    for (genvar part = 0; part < MACROS_PER_BANK; part++) begin : g_macro
      pcm_sram_256x64 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .access     (access),
        .write      (write),
        .address    (address),
        .write_data (write_data[part*MACRO_BITS +: MACRO_BITS]),
        .read_data  (read_data[part*MACRO_BITS +: MACRO_BITS])
      );
    end
  end

  assign even_row = bank_read_data[0];
  assign odd_row = bank_read_data[1];

  // Place the seven bits of one set in its row
  logic [63:0] plru_mask;
  logic [63:0] plru_data;
  logic        plru_write_enable;
  logic [5:0]  plru_write_address;

  always_comb begin
    plru_mask = '0;
    plru_data = '0;
    for (int k = 0; k < PLRU_SETS_PER_ROW; k++) begin
      if (plru_write_set[2:0] == 3'(k)) begin
        plru_mask[k*PLRU_BITS +: PLRU_BITS] = '1;
        plru_data[k*PLRU_BITS +: PLRU_BITS] = plru_write_bits;
      end
    end
  end

  // Clear the PLRU rows during the first cycles of the walk
  assign plru_write_enable = walking ? (walk_address < 8'(PLRU_ROWS)) : plru_write_valid;
  assign plru_write_address = walking ? walk_address[5:0] : plru_write_set[SET_BITS-1:3];

  pcm_regfile_64x64 u_plru (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (plru_read_valid),
    .read_address  (plru_read_row),
    .read_data     (plru_row),
    .write_enable  (plru_write_enable),
    .write_address (plru_write_address),
    .write_data    (walking ? '0 : plru_data),
    .write_mask    (walking ? '1 : plru_mask)
  );

endmodule
