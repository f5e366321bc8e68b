// West request port and router

module pcm_ingress
  import pcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       core_ready,
  input  logic                       control_enable,

  // West request port
  input  logic                       cxl_req_valid,
  output logic                       cxl_req_ready,
  input  logic                       cxl_req_write,
  input  logic [ADDR_BITS-1:0]       cxl_req_addr,
  input  logic [HOST_TAG_BITS-1:0]   cxl_req_tag,
  input  logic [DATA_BITS-1:0]       cxl_req_data,
  input  logic [BE_BITS-1:0]         cxl_req_be,

  // Requests to the slices
  output logic [SLICES-1:0]          req_valid,
  output logic                       req_write,
  output logic [SLICE_PAGE_BITS-1:0] req_page,
  output logic [LINE_BITS-1:0]       req_line,
  output logic [HOST_TAG_BITS-1:0]   req_host_tag,
  output logic [SLOT_BITS-1:0]       req_slot,
  input  logic [SLICES-1:0]          req_credit,

  // Write buffer slot and data
  output logic                       slot_allocate,
  input  logic [SLOT_BITS-1:0]       allocate_slot,
  input  logic                       slot_available,
  input  logic                       spare_slot_available,
  output logic                       buffer_write_valid,
  output logic [SLOT_BITS-1:0]       buffer_write_slot,
  output logic [DATA_BITS-1:0]       buffer_write_data,
  output logic [BE_BITS-1:0]         buffer_write_be,

  // Requests refused while CONTROL.ENABLE is low
  output logic                       refuse_valid,
  output logic                       refuse_write,
  output logic [HOST_TAG_BITS-1:0]   refuse_tag,

  // Completion queue entries
  input  logic                       completion_credit
);

  localparam int CREDIT_BITS     = $clog2(SLICE_REQ_DEPTH + 1);
  localparam int COMPLETION_BITS = $clog2(WCPL_DEPTH + 1);

  logic                       port_valid;
  logic                       port_write;
  logic [ADDR_BITS-1:0]       port_addr;
  logic [HOST_TAG_BITS-1:0]   port_tag;
  logic [DATA_BITS-1:0]       port_data;
  logic [BE_BITS-1:0]         port_be;
  logic                       ready;
  logic                       enable_at_port;
  logic                       port_clk;
  logic                       buffer_clk;

  logic [CREDIT_BITS-1:0]     slice_credit [SLICES];
  logic [COMPLETION_BITS-1:0] completion_count;

  logic                       accept;
  logic [1:0]                 port_slice;
  logic                       port_refuse;
  logic                       port_needs_slot;
  logic                       port_needs_completion;
  logic                       can_advance;
  logic                       advance;

  logic                       next_valid;
  logic                       next_write;
  logic [1:0]                 next_slice;
  logic                       next_refuse;
  logic                       next_credit_left;
  logic                       next_slot_left;
  logic                       next_completion_left;
  logic                       next_can_advance;

  assign accept        = cxl_req_valid && cxl_req_ready;
  assign cxl_req_ready = ready && reset_n;

  // Hold the accepted request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= next_valid;
    end
  end

  // Gate the wide port register instead of recirculating it
  pcm_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_write <= cxl_req_write;
    port_addr  <= cxl_req_addr;
    port_tag   <= cxl_req_tag;
    port_data  <= cxl_req_data;
    port_be    <= cxl_req_be;
  end

  // Sample ENABLE for the request that sits in the port next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_at_port <= 1'b0;
    end else begin
      enable_at_port <= control_enable;
    end
  end

  // Check resources for the request in the port
  assign port_slice            = port_addr[7:6];
  assign port_refuse           = !enable_at_port;
  assign port_needs_slot       = port_write && !port_refuse;
  assign port_needs_completion = port_write || port_refuse;

  assign can_advance = (port_refuse || (slice_credit[port_slice] != '0)) &&
                       (!port_needs_slot || slot_available) &&
                       (!port_needs_completion || (completion_count != '0));
  assign advance     = port_valid && can_advance;

  // Predict whether the port can move on next cycle. Returned credits and freed
  // slots are left out, so that the ready register depends on no long path.
  assign next_valid  = (port_valid && !advance) || accept;
  assign next_write  = accept ? cxl_req_write : port_write;
  assign next_slice  = accept ? cxl_req_addr[7:6] : port_slice;
  assign next_refuse = !control_enable;

  always_comb begin
    next_credit_left = (slice_credit[next_slice] != '0);
    if (advance && !port_refuse && (port_slice == next_slice)) begin
      next_credit_left = (slice_credit[next_slice] > CREDIT_BITS'(1));
    end
  end

  assign next_slot_left       = (advance && port_needs_slot) ? spare_slot_available : slot_available;
  assign next_completion_left = (advance && port_needs_completion) ?
                                (completion_count > COMPLETION_BITS'(1)) : (completion_count != '0);

  assign next_can_advance = (next_refuse || next_credit_left) &&
                            (!(next_write && !next_refuse) || next_slot_left) &&
                            (!(next_write || next_refuse) || next_completion_left);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= core_ready && (!next_valid || next_can_advance);
    end
  end

  // Count slice queue credits
  for (genvar s = 0; s < SLICES; s++) begin : g_credit

    logic taken;

    assign taken = advance && !port_refuse && (port_slice == 2'(s));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slice_credit[s] <= CREDIT_BITS'(SLICE_REQ_DEPTH);
      end else begin
        slice_credit[s] <= slice_credit[s] - CREDIT_BITS'(taken) + CREDIT_BITS'(req_credit[s]);
      end
    end

  end

  // Count completion queue entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      completion_count <= COMPLETION_BITS'(WCPL_DEPTH);
    end else begin
      completion_count <= completion_count - COMPLETION_BITS'(advance && port_needs_completion) +
                          COMPLETION_BITS'(completion_credit);
    end
  end

  // Route to the slice and take a slot
  assign slot_allocate = advance && port_needs_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid          <= '0;
      buffer_write_valid <= 1'b0;
      refuse_valid       <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        req_valid[s] <= advance && !port_refuse && (port_slice == 2'(s));
      end
      buffer_write_valid <= slot_allocate;
      refuse_valid       <= advance && port_refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      req_write    <= port_write;
      req_page     <= port_addr[ADDR_BITS-1:8];
      req_line     <= port_addr[LINE_BITS-1:0];
      req_host_tag <= port_tag;
      req_slot     <= allocate_slot;
      refuse_write <= port_write;
      refuse_tag   <= port_tag;
    end
  end

  pcm_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (slot_allocate),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_write_slot <= allocate_slot;
    buffer_write_data <= port_data;
    buffer_write_be   <= port_be;
  end

endmodule
