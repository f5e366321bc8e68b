// Miss buffer append stage

module pcm_missbuf_append
  import pcm_pkg::*;
#(
  parameter int LIST_BITS = 7,
  parameter int ROW_BITS  = 40
) (
  input  logic                     clk,
  input  logic                     reset,

  // Lookup of the next entry
  input  logic                     lookup_valid,
  input  logic [LIST_BITS-1:0]     lookup_list,
  input  logic [1:0]               lookup_slice,
  input  logic [ENTRY_BITS-1:0]    lookup_entry,
  input  logic                     lookup_trigger,
  input  logic                     lookup_write,
  input  logic [LINE_BITS-1:0]     lookup_line,
  input  logic [ROW_BITS-1:0]      lookup_row,
  output logic                     decode_valid,

  // Head entry of the input queue
  input  logic [HOST_TAG_BITS-1:0] head_host_tag,
  input  logic [FRAME_BITS-1:0]    head_frame,
  output logic                     pop,

  // List table write
  input  logic [ROW_BITS-1:0]      last_row,
  output logic                     write_valid,
  output logic [LIST_BITS-1:0]     write_list,
  output logic [ROW_BITS-1:0]      write_row,

  // Free slots
  input  logic                     slot_available,
  input  logic [MB_SLOT_BITS-1:0]  slot,
  output logic                     take,

  // Trigger queue
  input  logic                     trigger_full,
  output logic                     trigger_push,
  output logic [1:0]               trigger_slice,
  output logic [ENTRY_BITS-1:0]    trigger_entry,
  output logic [FRAME_BITS-1:0]    trigger_frame,
  output logic [MB_SLOT_BITS-1:0]  trigger_head,

  // Memory ports
  output logic                     port_request,
  input  logic                     port_grant,
  output logic                     merge_write,
  output logic                     data_access,
  output logic                     data_write,
  output logic [MB_SLOT_BITS-1:0]  data_address,
  output logic                     descriptor_access,
  output logic [MB_SLOT_BITS-1:0]  descriptor_address,
  output logic                     descriptor_last,
  output logic [MB_SLOT_BITS-1:0]  descriptor_next,
  output logic [LINE_BITS-1:0]     descriptor_line,
  output logic                     descriptor_write,
  output logic [HOST_TAG_BITS-1:0] descriptor_host_tag,

  // Credits
  output logic                     merge_credit,
  output logic [1:0]               merge_slice
);

  // Decode register
  logic                     decode_valid_q;
  logic                     decode_forward_q;
  logic [LIST_BITS-1:0]     decode_list_q;
  logic [1:0]               decode_slice_q;
  logic [ENTRY_BITS-1:0]    decode_entry_q;
  logic                     decode_trigger_q;
  logic                     decode_write_q;
  logic [LINE_BITS-1:0]     decode_line_q;
  logic [ROW_BITS-1:0]      decode_row_q;
  logic                     merge_write_q;
  logic                     fire;
  logic                     decode_load;

  assign decode_load = !decode_valid_q || fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid_q <= 1'b0;
    end else if (decode_load) begin
      decode_valid_q <= lookup_valid;
    end
  end

  // Forward the row that the firing entry writes, which the lookup missed
  always_ff @(posedge clk) begin
    if (decode_load) begin
      decode_forward_q <= fire && lookup_list == decode_list_q;
      decode_list_q    <= lookup_list;
      decode_slice_q   <= lookup_slice;
      decode_entry_q   <= lookup_entry;
      decode_trigger_q <= lookup_trigger;
      decode_write_q   <= lookup_write;
      decode_line_q    <= lookup_line;
      decode_row_q     <= lookup_row;
    end
  end

  assign decode_valid = decode_valid_q;

  // Current list state
  logic [ROW_BITS-1:0]      row;
  logic                     list_valid;
  logic [MB_SLOT_BITS-1:0]  list_head;
  logic [MB_SLOT_BITS-1:0]  list_tail;
  logic                     tail_write;
  logic [LINE_BITS-1:0]     tail_line;
  logic [HOST_TAG_BITS-1:0] tail_host_tag;

  assign row = decode_forward_q ? last_row : decode_row_q;
  assign {list_valid, list_head, list_tail, tail_write, tail_line, tail_host_tag} = row;

  // Classify the entry
  logic is_merge;
  logic is_new_line;
  logic is_list_trigger;
  logic resources_ready;
  logic needs_descriptor;
  logic needs_data;
  logic ready_to_go;
  logic go;

  assign is_merge        = !decode_trigger_q && decode_write_q && list_valid && tail_write
                        && tail_line == decode_line_q;
  assign is_new_line     = !decode_trigger_q && !is_merge;
  assign is_list_trigger = decode_trigger_q && list_valid;

  assign resources_ready  = is_list_trigger ? !trigger_full
                          : is_new_line     ? slot_available
                          : 1'b1;
  assign needs_descriptor = is_list_trigger || (is_new_line && list_valid);
  assign needs_data       = is_merge || (is_new_line && decode_write_q);

  // Arbitrate and fire
  // The port request is made from registers alone, before the entry is
  // classified, to keep the classification off the memory address path. An
  // entry that needs no port can therefore hold replay off for a cycle.
  // A merge reads the tail slot in its first cycle and writes it back in the
  // second, in which the data port is reserved for it.
  assign ready_to_go  = decode_valid_q && !merge_write_q && resources_ready;
  assign port_request = decode_valid_q && !merge_write_q && !(decode_trigger_q && trigger_full);
  assign go           = ready_to_go && (!(needs_descriptor || needs_data) || port_grant);
  assign fire         = (go && !is_merge) || merge_write_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_write_q <= 1'b0;
    end else begin
      merge_write_q <= go && is_merge;
    end
  end

  assign merge_write = merge_write_q;
  assign pop         = fire;
  assign take        = go && is_new_line;

  // Update the list
  always_comb begin
    if (decode_trigger_q) begin
      write_row = {1'b0, list_head, list_tail, tail_write, tail_line, tail_host_tag};
    end else if (is_merge) begin
      write_row = row;
    end else begin
      write_row = {1'b1, list_valid ? list_head : slot, slot, decode_write_q, decode_line_q, head_host_tag};
    end
  end

  assign write_valid = fire;
  assign write_list  = decode_list_q;

  // Queue the trigger
  assign trigger_push  = go && is_list_trigger;
  assign trigger_slice = decode_slice_q;
  assign trigger_entry = decode_entry_q;
  assign trigger_frame = head_frame;
  assign trigger_head  = list_head;

  // Drive the data port
  assign data_access  = (go && needs_data) || merge_write_q;
  assign data_write   = merge_write_q || is_new_line;
  assign data_address = is_merge ? list_tail : slot;

  // Complete the tail descriptor
  // The tail slot's descriptor is written only when its successor or the
  // trigger arrives, so every append costs at most one descriptor access.
  assign descriptor_access   = go && needs_descriptor;
  assign descriptor_address  = list_tail;
  assign descriptor_last     = decode_trigger_q;
  assign descriptor_next     = decode_trigger_q ? '0 : slot;
  assign descriptor_line     = tail_line;
  assign descriptor_write    = tail_write;
  assign descriptor_host_tag = tail_host_tag;

  // Return the credit of a merged line
  assign merge_credit = merge_write_q;
  assign merge_slice  = decode_slice_q;

endmodule
