// Entry index queue

module pcm_slice_entry_fifo
  import pcm_pkg::*;
#(
  parameter int PUSHES = 1
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [PUSHES-1:0]                 push_valid,
  input  logic [PUSHES-1:0][ENTRY_BITS-1:0] push_entry,
  input  logic                              pop,
  output logic                              head_valid,
  output logic [ENTRY_BITS-1:0]             head_entry
);

  // Every entry index is queued at most once, so the ring never overflows
  localparam int DEPTH = MSHR_ENTRIES;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][ENTRY_BITS-1:0]  storage;
  logic [INDEX_BITS-1:0]             head;
  logic [INDEX_BITS-1:0]             tail;
  logic [COUNT_BITS-1:0]             count;
  logic [PUSHES-1:0][INDEX_BITS-1:0] position;
  logic [COUNT_BITS-1:0]             pushed;

  // Step an index around the ring
  function automatic logic [INDEX_BITS-1:0] advance(
    input logic [INDEX_BITS-1:0] index,
    input logic [COUNT_BITS-1:0] amount
  );
    int sum;
    sum = int'(index) + int'(amount);
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    return INDEX_BITS'(sum);
  endfunction

  // Place the pushes of one cycle in port order
  always_comb begin
    pushed = '0;
    for (int k = 0; k < PUSHES; k++) begin
      position[k] = advance(tail, pushed);
      pushed = pushed + COUNT_BITS'(push_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PUSHES; k++) begin
      if (push_valid[k]) begin
        storage[position[k]] <= push_entry[k];
      end
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      tail <= advance(tail, pushed);
      if (pop) begin
        head <= advance(head, COUNT_BITS'(1));
      end
      count <= count + pushed - COUNT_BITS'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_entry = storage[head];

endmodule
