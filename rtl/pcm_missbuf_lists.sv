// Miss buffer list table

module pcm_missbuf_lists
  import pcm_pkg::*;
#(
  parameter int LIST_BITS = 7,
  parameter int ROW_BITS  = 40
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Lookup, with the pending write applied
  input  logic [LIST_BITS-1:0] lookup_list,
  output logic [ROW_BITS-1:0]  lookup_row,

  // Write from the append stage
  input  logic                 write_valid,
  input  logic [LIST_BITS-1:0] write_list,
  input  logic [ROW_BITS-1:0]  write_row,

  // Last row written, for forwarding
  output logic [ROW_BITS-1:0]  last_row
);

  localparam int ENTRY_INDEX_BITS = LIST_BITS - 2;
  localparam int INDEX_SPACE = 2 ** LIST_BITS;

  // Write register
  // The table is written one cycle after the append stage, so that the row
  // clock gates see a registered enable.
  logic                 pending_valid_q;
  logic [LIST_BITS-1:0] pending_list_q;
  logic [ROW_BITS-1:0]  pending_row_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      pending_list_q <= write_list;
      pending_row_q  <= write_row;
    end
  end

  assign last_row = pending_row_q;

  // Rows, whose top bit (list valid) is cleared in reset
  logic [ROW_BITS-1:0] row_input;
  logic [ROW_BITS-1:0] rows [INDEX_SPACE];

  assign row_input = {pending_row_q[ROW_BITS-1] && !reset, pending_row_q[ROW_BITS-2:0]};

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    for (genvar entry = 0; entry < 2 ** ENTRY_INDEX_BITS; entry++) begin : g_entry
      localparam int INDEX = slice * 2 ** ENTRY_INDEX_BITS + entry;

      if (entry < MSHR_ENTRIES) begin : g_list
        logic row_clk;

        pcm_clock_gate u_clock_gate (
          .clk       (clk),
          .enable    (reset || (pending_valid_q && pending_list_q == LIST_BITS'(INDEX))),
          .scan_en   (scan_en),
          .gated_clk (row_clk)
        );

        logic [ROW_BITS-1:0] row_q;

        always_ff @(posedge row_clk) begin
          row_q <= row_input;
        end

        assign rows[INDEX] = row_q;
      end else begin : g_absent
        assign rows[INDEX] = '0;
      end
    end
  end

  // Read and bypass the pending write
  always_comb begin
    if (pending_valid_q && pending_list_q == lookup_list) begin
      lookup_row = pending_row_q;
    end else begin
      lookup_row = rows[lookup_list];
    end
  end

endmodule
