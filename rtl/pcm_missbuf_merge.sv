// Miss buffer line merge

module pcm_missbuf_merge
  import pcm_pkg::*;
(
  input  logic                 merge_write,

  // New line from the input queue
  input  logic [DATA_BITS-1:0] new_data,
  input  logic [BE_BITS-1:0]   new_be,

  // Tail slot as read in the cycle before
  input  logic [DATA_BITS-1:0] old_data,
  input  logic [BE_BITS-1:0]   old_be,

  // Write to the data and byte enable memories
  output logic [DATA_BITS-1:0] write_data,
  output logic [BE_BITS-1:0]   write_be
);

  // Keep the old bytes that the new line does not enable
  for (genvar byte_index = 0; byte_index < BE_BITS; byte_index++) begin : g_byte
    assign write_data[byte_index*8 +: 8] = (merge_write && !new_be[byte_index])
                                         ? old_data[byte_index*8 +: 8]
                                         : new_data[byte_index*8 +: 8];
  end

  assign write_be = merge_write ? (old_be | new_be) : new_be;

endmodule
