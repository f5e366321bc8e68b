// Victim way pick

module pcm_slice_plru_victim
  import pcm_pkg::*;
(
  input  logic [WAYS-2:0]     plru,
  input  logic [WAYS-1:0]     candidates,
  input  logic [WAYS-1:0]     empty,
  output logic                found,
  output logic [WAY_BITS-1:0] way
);

  // Tree of an eight-way set: bit 0 is the root, bits 2:1 the halves, bits 6:3 the pairs.
  // A bit of 1 points the victim at the upper subtree.
  logic [WAY_BITS-1:0] empty_way;
  logic [WAY_BITS-1:0] tree_way;
  logic [3:0][1:0]     pair_candidates;
  logic [3:0]          pair_any;
  logic [1:0]          half_any;
  logic [1:0]          half_bits;
  logic [3:0]          pair_bits;
  logic                half_node;
  logic                lower_pair_any;
  logic                upper_pair_any;
  logic [1:0]          pair;
  logic                pair_node;

  // Use the lowest empty way first
  always_comb begin
    empty_way = '0;
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (empty[i]) begin
        empty_way = WAY_BITS'(i);
      end
    end
  end

  // Follow the tree, leaving any subtree without a candidate
  assign pair_candidates = candidates;
  assign half_bits = plru[2:1];
  assign pair_bits = plru[6:3];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_any[p] = |pair_candidates[p];
    end
    half_any[0] = pair_any[0] || pair_any[1];
    half_any[1] = pair_any[2] || pair_any[3];
    tree_way[2] = half_any[1] && (plru[0] || !half_any[0]);

    half_node = half_bits[tree_way[2]];
    lower_pair_any = pair_any[{tree_way[2], 1'b0}];
    upper_pair_any = pair_any[{tree_way[2], 1'b1}];
    tree_way[1] = upper_pair_any && (half_node || !lower_pair_any);

    pair = tree_way[2:1];
    pair_node = pair_bits[pair];
    tree_way[0] = pair_candidates[pair][1] && (pair_node || !pair_candidates[pair][0]);
  end

  assign found = |candidates;
  assign way = (|empty) ? empty_way : tree_way;

endmodule
