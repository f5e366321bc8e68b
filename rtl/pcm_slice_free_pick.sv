// Free entry pick

module pcm_slice_free_pick
  import pcm_pkg::*;
(
  input  logic [MSHR_ENTRIES-1:0] free,
  output logic                    one_free,
  output logic                    two_free,
  output logic [ENTRY_BITS-1:0]   lowest,
  output logic [ENTRY_BITS-1:0]   highest
);

  // Take one entry from each end, so that two picks need no second pass
  always_comb begin
    lowest = '0;
    for (int i = MSHR_ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        lowest = ENTRY_BITS'(i);
      end
    end
  end

  always_comb begin
    highest = '0;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      if (free[i]) begin
        highest = ENTRY_BITS'(i);
      end
    end
  end

  assign one_free = |free;
  assign two_free = one_free && (lowest != highest);

endmodule
