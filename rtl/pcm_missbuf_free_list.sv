// Miss buffer free slot pool

module pcm_missbuf_free_list
  import pcm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  output logic                    ready,

  // Allocation
  output logic                    slot_available,
  output logic [MB_SLOT_BITS-1:0] slot,
  input  logic                    take,

  // Release after replay
  input  logic                    release_valid,
  input  logic [MB_SLOT_BITS-1:0] release_slot
);

  localparam int BANKS = 4;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int BANK_SLOTS = MB_SLOTS / BANKS;
  localparam int INDEX_BITS = $clog2(BANK_SLOTS);

  // Free map and one staged candidate per bank
  // Each bank finds its lowest free slot only while its candidate register is
  // empty, and clears that slot's bit in the same edge, so a slot is never
  // handed out twice and no find runs across all 256 bits.
  logic [BANK_SLOTS-1:0] free_map_q       [BANKS];
  logic [BANKS-1:0]      candidate_valid_q;
  logic [INDEX_BITS-1:0] candidate_index_q [BANKS];
  logic [BANKS-1:0]      candidate_take;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [BANK_SLOTS-1:0] lowest;
    logic [INDEX_BITS-1:0] lowest_index;
    logic                  found;
    logic [BANK_SLOTS-1:0] set_bits;
    logic [BANK_SLOTS-1:0] clear_bits;

    // Find the lowest free slot
    assign lowest = free_map_q[bank] & (~free_map_q[bank] + 1'b1);
    assign found  = |free_map_q[bank];

    always_comb begin
      lowest_index = '0;
      for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
        for (int position = 0; position < BANK_SLOTS; position++) begin
          if (((position >> bit_index) & 1) == 1) begin
            lowest_index[bit_index] = lowest_index[bit_index] | lowest[position];
          end
        end
      end
    end

    // Update the map
    assign clear_bits = candidate_valid_q[bank] ? '0 : lowest;
    assign set_bits   = (release_valid && release_slot[MB_SLOT_BITS-1 -: BANK_BITS] == BANK_BITS'(bank))
                      ? BANK_SLOTS'(1) << release_slot[INDEX_BITS-1:0]
                      : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        free_map_q[bank] <= '1;
      end else begin
        free_map_q[bank] <= (free_map_q[bank] & ~clear_bits) | set_bits;
      end
    end

    // Stage the candidate
    always_ff @(posedge clk) begin
      if (reset) begin
        candidate_valid_q[bank] <= 1'b0;
      end else if (!candidate_valid_q[bank]) begin
        candidate_valid_q[bank] <= found;
      end else if (candidate_take[bank]) begin
        candidate_valid_q[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!candidate_valid_q[bank]) begin
        candidate_index_q[bank] <= lowest_index;
      end
    end
  end

  // Pick the lowest bank with a candidate
  logic [BANK_BITS-1:0] pick;

  always_comb begin
    pick = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (candidate_valid_q[bank]) begin
        pick = BANK_BITS'(bank);
      end
    end
  end

  assign slot_available = |candidate_valid_q;
  assign slot           = {pick, candidate_index_q[pick]};
  assign candidate_take = take ? BANKS'(1) << pick : '0;

  // Report ready once every bank has staged a slot
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (&candidate_valid_q) begin
      ready <= 1'b1;
    end
  end

endmodule
