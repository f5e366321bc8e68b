// Host request driver and completion checker

module pcm_tb_host
  import pcm_pkg::*;
  import pcm_tb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  output logic                     cxl_req_valid,
  input  logic                     cxl_req_ready,
  output logic                     cxl_req_write,
  output logic [ADDR_BITS-1:0]     cxl_req_addr,
  output logic [HOST_TAG_BITS-1:0] cxl_req_tag,
  output logic [DATA_BITS-1:0]     cxl_req_data,
  output logic [BE_BITS-1:0]       cxl_req_be,

  input  logic                     cxl_cpl_valid,
  output logic                     cxl_cpl_ready,
  input  logic                     cxl_cpl_write,
  input  logic [HOST_TAG_BITS-1:0] cxl_cpl_tag,
  input  logic [DATA_BITS-1:0]     cxl_cpl_data,
  input  logic                     cxl_cpl_status
);

  host_request_t current;
  bit            presenting = 0;
  int            reset_edges = 0;
  longint        release_edges = 0;
  bit            completion_waiting = 0;
  bit [HOST_TAG_BITS+DATA_BITS+1:0] completion_fields;

  initial begin
    cxl_req_valid = 1'b0;
    cxl_req_write = 1'b0;
    cxl_req_addr = '0;
    cxl_req_tag = '0;
    cxl_req_data = '0;
    cxl_req_be = '0;
    cxl_cpl_ready = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      release_edges++;
    end

    // Check the port in reset, where ready falls after the second edge and valid one edge later
    if (reset_edges >= 3 && cxl_req_ready) begin
      report_error("cxl_req_ready high in reset");
    end

    // Check that ready stays low through the walk, which writes 256 rows in each tag bank
    if (rst_n && release_edges <= 256 && cxl_req_ready && !core_in_reset) begin
      report_error($sformatf("cxl_req_ready high %0d cycles after reset, before the walk can end", release_edges));
    end
    if (reset_edges >= 4 && cxl_cpl_valid) begin
      report_error("cxl_cpl_valid high in reset");
    end
    if (cxl_req_ready && rst_n && first_ready_cycle < 0) begin
      first_ready_cycle = cycle;
    end

    // Request accepted
    if (cxl_req_valid && cxl_req_ready) begin
      if (first_accept_cycle < 0 && rst_n) begin
        first_accept_cycle = cycle;
      end
      host_accept(current);
      presenting = 0;
    end

    // Completion port
    if (completion_waiting && !core_in_reset && rst_n &&
        (!cxl_cpl_valid || completion_fields != {cxl_cpl_write, cxl_cpl_status, cxl_cpl_tag, cxl_cpl_data})) begin
      report_error("cxl_cpl changed or fell before it was taken");
    end
    if (cxl_cpl_valid && !completion_waiting && records.exists(int'(cxl_cpl_tag)) &&
        records[int'(cxl_cpl_tag)].outstanding) begin
      records[int'(cxl_cpl_tag)].completion_cycle = cycle - 1;
    end
    if (cxl_cpl_valid && cxl_cpl_ready) begin
      host_completion(cxl_cpl_write, cxl_cpl_tag, cxl_cpl_data, cxl_cpl_status);
    end
    completion_waiting = cxl_cpl_valid && !cxl_cpl_ready;
    completion_fields = {cxl_cpl_write, cxl_cpl_status, cxl_cpl_tag, cxl_cpl_data};

    // Present the next request and hold it until it is accepted
    if (!presenting && host_queue.size() != 0 && !chance(host_gap_percent)) begin
      current = host_queue.pop_front();
      presenting = 1;
    end
    cxl_req_valid <= presenting;
    cxl_req_write <= current.write;
    cxl_req_addr <= current.address;
    cxl_req_tag <= current.tag;
    cxl_req_data <= current.data;
    cxl_req_be <= current.be;
    cxl_cpl_ready <= (!cpl_stall && chance(cpl_ready_percent)) && rst_n;
    host_busy = host_queue.size() + int'(presenting);
  end

endmodule
