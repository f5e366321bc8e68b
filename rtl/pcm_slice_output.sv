// Slice output channels

module pcm_slice_output
  import pcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // Credit ports
  input  logic                       hit_credit,
  input  logic                       append_credit,
  input  logic [1:0]                 slot_credit,
  input  logic                       fcmd_credit,

  // Channel state for stage 3
  output logic                       hit_ready,
  output logic                       append_ready,

  // Hit command from stage 3
  input  logic                       next_hit_valid,
  input  logic                       next_hit_write,
  input  logic [SET_WAY_BITS-1:0]    next_hit_set_way,
  input  logic [LINE_BITS-1:0]       next_hit_line,
  input  logic [HOST_TAG_BITS-1:0]   next_hit_host_tag,
  input  logic [SLOT_BITS-1:0]       next_hit_slot,

  // Line from stage 3
  input  logic                       next_append_valid,
  input  logic [ENTRY_BITS-1:0]      next_append_entry,
  input  logic                       next_append_write,
  input  logic [LINE_BITS-1:0]       next_append_line,
  input  logic [HOST_TAG_BITS-1:0]   next_append_host_tag,
  input  logic [SLOT_BITS-1:0]       next_append_slot,
  input  logic [SET_WAY_BITS-1:0]    next_append_set_way,

  // Replay trigger
  input  logic                       trigger_valid,
  input  logic [ENTRY_BITS-1:0]      trigger_entry,
  input  logic [SET_WAY_BITS-1:0]    trigger_set_way,
  output logic                       trigger_take,

  // Flash command
  input  logic                       flash_valid,
  input  logic                       flash_write,
  input  logic [SLICE_PAGE_BITS-1:0] flash_page,
  input  logic [SET_WAY_BITS-1:0]    flash_set_way,
  input  logic [ENTRY_BITS-1:0]      flash_entry,
  output logic                       flash_take,

  // Hit port
  output logic                       hit_valid,
  output logic                       hit_write,
  output logic [SET_WAY_BITS-1:0]    hit_set_way,
  output logic [LINE_BITS-1:0]       hit_line,
  output logic [HOST_TAG_BITS-1:0]   hit_host_tag,
  output logic [SLOT_BITS-1:0]       hit_slot,

  // Append port
  output logic                       append_valid,
  output logic                       append_trigger,
  output logic [ENTRY_BITS-1:0]      append_entry,
  output logic                       append_write,
  output logic [LINE_BITS-1:0]       append_line,
  output logic [HOST_TAG_BITS-1:0]   append_host_tag,
  output logic [SLOT_BITS-1:0]       append_slot,
  output logic [SET_WAY_BITS-1:0]    append_set_way,

  // Flash command port
  output logic                       fcmd_valid,
  output logic                       fcmd_write,
  output logic [SLICE_PAGE_BITS-1:0] fcmd_page,
  output logic [SET_WAY_BITS-1:0]    fcmd_set_way,
  output logic [ENTRY_BITS-1:0]      fcmd_entry,
  output logic [FENCE_BITS-1:0]      fcmd_fence
);

  localparam int HIT_CREDIT_BITS = $clog2(HIT_FIFO_DEPTH + 1);
  localparam int APPEND_CREDIT_BITS = $clog2(APPEND_FIFO_DEPTH + 1);
  localparam int FCMD_CREDIT_BITS = $clog2(FCMD_FIFO_DEPTH + 1);
  localparam int SLOT_CREDIT_BITS = $clog2(MB_SLOTS_PER_SLICE + 1);

  logic                          hit_credit_returned;
  logic                          append_credit_returned;
  logic [1:0]                    slots_returned;
  logic                          fcmd_credit_returned;
  logic [HIT_CREDIT_BITS-1:0]    hit_credits;
  logic [APPEND_CREDIT_BITS-1:0] append_credits;
  logic [FCMD_CREDIT_BITS-1:0]   fcmd_credits;
  logic [SLOT_CREDIT_BITS-1:0]   slot_credits;
  logic [FENCE_BITS-1:0]         hits_sent;
  logic                          append_credit_ready;

  // Capture the credit ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_credit_returned <= 1'b0;
      append_credit_returned <= 1'b0;
      slots_returned <= '0;
      fcmd_credit_returned <= 1'b0;
    end else begin
      hit_credit_returned <= hit_credit;
      append_credit_returned <= append_credit;
      slots_returned <= slot_credit;
      fcmd_credit_returned <= fcmd_credit;
    end
  end

  // A pending trigger takes the append channel ahead of lines, so stage 3 sends its line back.
  // Lines are frequent and triggers are not, so a trigger would otherwise wait without bound.
  assign append_credit_ready = append_credits != '0;
  assign hit_ready = hit_credits != '0;
  assign append_ready = append_credit_ready && (slot_credits != '0) && !trigger_valid;
  assign trigger_take = trigger_valid && append_credit_ready;
  assign flash_take = flash_valid && (fcmd_credits != '0);

  // Count credits and hits sent
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_credits <= HIT_CREDIT_BITS'(HIT_FIFO_DEPTH);
      append_credits <= APPEND_CREDIT_BITS'(APPEND_FIFO_DEPTH);
      fcmd_credits <= FCMD_CREDIT_BITS'(FCMD_FIFO_DEPTH);
      slot_credits <= SLOT_CREDIT_BITS'(MB_SLOTS_PER_SLICE);
      hits_sent <= '0;
    end else begin
      hit_credits <= hit_credits - HIT_CREDIT_BITS'(next_hit_valid) + HIT_CREDIT_BITS'(hit_credit_returned);
      append_credits <= append_credits - APPEND_CREDIT_BITS'(next_append_valid || trigger_take)
                        + APPEND_CREDIT_BITS'(append_credit_returned);
      fcmd_credits <= fcmd_credits - FCMD_CREDIT_BITS'(flash_take) + FCMD_CREDIT_BITS'(fcmd_credit_returned);
      slot_credits <= slot_credits - SLOT_CREDIT_BITS'(next_append_valid) + SLOT_CREDIT_BITS'(slots_returned);
      hits_sent <= hits_sent + FENCE_BITS'(next_hit_valid);
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
      append_valid <= 1'b0;
      fcmd_valid <= 1'b0;
    end else begin
      hit_valid <= next_hit_valid;
      append_valid <= next_append_valid || trigger_take;
      fcmd_valid <= flash_take;
    end

    if (next_hit_valid) begin
      hit_write <= next_hit_write;
      hit_set_way <= next_hit_set_way;
      hit_line <= next_hit_line;
      hit_host_tag <= next_hit_host_tag;
      hit_slot <= next_hit_slot;
    end

    if (trigger_take) begin
      append_trigger <= 1'b1;
      append_entry <= trigger_entry;
      append_write <= 1'b0;
      append_line <= '0;
      append_host_tag <= '0;
      append_slot <= '0;
      append_set_way <= trigger_set_way;
    end else if (next_append_valid) begin
      append_trigger <= 1'b0;
      append_entry <= next_append_entry;
      append_write <= next_append_write;
      append_line <= next_append_line;
      append_host_tag <= next_append_host_tag;
      append_slot <= next_append_slot;
      append_set_way <= next_append_set_way;
    end

    // The fence counts hit commands sent in earlier cycles
    if (flash_take) begin
      fcmd_write <= flash_write;
      fcmd_page <= flash_page;
      fcmd_set_way <= flash_set_way;
      fcmd_entry <= flash_entry;
      fcmd_fence <= hits_sent;
    end
  end

endmodule
