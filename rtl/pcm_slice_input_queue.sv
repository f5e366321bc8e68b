// Slice input queue

module pcm_slice_input_queue
  import pcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // Router port
  input  logic                       req_valid,
  input  logic                       req_write,
  input  logic [SLICE_PAGE_BITS-1:0] req_page,
  input  logic [LINE_BITS-1:0]       req_line,
  input  logic [HOST_TAG_BITS-1:0]   req_host_tag,
  input  logic [SLOT_BITS-1:0]       req_slot,
  output logic                       req_credit,

  // Oldest request not yet issued to stage 1
  output logic                       head_valid,
  output logic                       head_write,
  output logic [SLICE_PAGE_BITS-1:0] head_page,
  output logic [LINE_BITS-1:0]       head_line,
  output logic [HOST_TAG_BITS-1:0]   head_host_tag,
  output logic [SLOT_BITS-1:0]       head_slot,

  // Pipeline control
  input  logic                       issue,
  input  logic                       retire,
  input  logic                       send_back
);

  localparam int DEPTH = SLICE_REQ_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int REQUEST_BITS = 1 + SLICE_PAGE_BITS + LINE_BITS + HOST_TAG_BITS + SLOT_BITS;

  logic                    arrival_valid;
  logic [REQUEST_BITS-1:0] arrival;
  logic [REQUEST_BITS-1:0] storage [DEPTH];
  logic [REQUEST_BITS-1:0] head;
  logic                    stored_pending;

  // Pointers carry a wrap bit above the index
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] issue_pointer;
  logic [INDEX_BITS:0] retire_pointer;

  // Capture the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= req_valid;
    end
    arrival <= {req_write, req_page, req_line, req_host_tag, req_slot};
  end

  // Store every arrival until it retires
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      storage[write_pointer[INDEX_BITS-1:0]] <= arrival;
    end
  end

  // Bypass the storage when nothing older waits, so that an arrival reaches stage 1 in the next cycle
  assign stored_pending = issue_pointer != write_pointer;
  assign head_valid = stored_pending || arrival_valid;
  assign head = stored_pending ? storage[issue_pointer[INDEX_BITS-1:0]] : arrival;
  assign {head_write, head_page, head_line, head_host_tag, head_slot} = head;

  // Rewind to the oldest unretired request on a send-back, which is the one in stage 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      retire_pointer <= '0;
      req_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (INDEX_BITS + 1)'(arrival_valid);
      if (send_back) begin
        issue_pointer <= retire_pointer;
      end else begin
        issue_pointer <= issue_pointer + (INDEX_BITS + 1)'(issue);
      end
      retire_pointer <= retire_pointer + (INDEX_BITS + 1)'(retire);
      req_credit <= retire;
    end
  end

endmodule
