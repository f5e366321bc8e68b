// DRAM controller model

module pcm_tb_dram
  import pcm_pkg::*;
  import pcm_tb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      dram_cmd_valid,
  output logic                      dram_cmd_ready,
  input  logic                      dram_cmd_write,
  input  logic [DRAM_ADDR_BITS-1:0] dram_cmd_addr,
  input  logic [DRAM_TAG_BITS-1:0]  dram_cmd_tag,
  input  logic [DATA_BITS-1:0]      dram_cmd_data,
  input  logic [BE_BITS-1:0]        dram_cmd_be,

  output logic                      dram_rd_valid,
  input  logic                      dram_rd_ready,
  output logic [DRAM_TAG_BITS-1:0]  dram_rd_tag,
  output logic [DATA_BITS-1:0]      dram_rd_data
);

  typedef struct {
    bit [DRAM_TAG_BITS-1:0]  tag;
    bit [DRAM_ADDR_BITS-1:0] address;
    bit [DATA_BITS-1:0]      data;
    longint                  due;
  } response_t;

  response_t pending[$];
  response_t current;
  bit        presenting = 0;
  logic      presented = 1'b0;
  bit        command_waiting = 0;
  bit [DRAM_ADDR_BITS+DRAM_TAG_BITS+BE_BITS:0] command_fields;
  int        reset_edges = 0;

  // Present nothing while rst_n is low, unless told to misbehave
  assign dram_rd_valid = presented && (rst_n || misbehave);

  initial begin
    dram_cmd_ready = 1'b0;
    dram_rd_tag = '0;
    dram_rd_data = '0;
  end

  // Pick a due response that no older response to its line precedes
  function automatic int pick_response();
    int candidates[$];
    for (int i = 0; i < pending.size(); i++) begin
      bit blocked = 0;
      if (pending[i].due > cycle) begin
        continue;
      end
      for (int j = 0; j < i; j++) begin
        if (pending[j].address == pending[i].address) begin
          blocked = 1;
        end
      end
      if (!blocked) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;

    // Check the command port
    if (command_waiting && !core_in_reset && rst_n &&
        (!dram_cmd_valid || command_fields != {dram_cmd_write, dram_cmd_addr, dram_cmd_tag, dram_cmd_be})) begin
      report_error("dram_cmd changed or fell before it was accepted");
    end
    if (reset_edges >= 4 && dram_cmd_valid) begin
      report_error("dram_cmd_valid high in reset");
    end
    if (reset_edges >= 3 && dram_rd_ready) begin
      report_error("dram_rd_ready high in reset");
    end
    command_waiting = dram_cmd_valid && !dram_cmd_ready;
    command_fields = {dram_cmd_write, dram_cmd_addr, dram_cmd_tag, dram_cmd_be};

    // Note when a command first appears, for the hit latency
    if (dram_cmd_valid && !core_in_reset && records.exists(int'(dram_cmd_tag[15:0])) &&
        records[int'(dram_cmd_tag[15:0])].east_cycle < 0 && dram_cmd_tag[16] == expected_epoch) begin
      records[int'(dram_cmd_tag[15:0])].east_cycle = cycle - 1;
    end

    // Execute a command at acceptance
    if (dram_cmd_valid && dram_cmd_ready) begin
      dram_command(dram_cmd_write, dram_cmd_addr, dram_cmd_tag, dram_cmd_be);
      if (dram_cmd_write) begin
        dram_store[dram_cmd_addr] = merge_bytes(dram_line(dram_cmd_addr), dram_cmd_data, dram_cmd_be);
      end else begin
        response_t response;
        response.tag = dram_cmd_tag;
        response.address = dram_cmd_addr;
        response.data = dram_line(dram_cmd_addr);
        response.due = cycle + longint'(random_range(dram_latency_min, dram_latency_max));
        if (rst_n || misbehave) begin
          pending.push_back(response);
        end
      end
    end

    // Return read data, counting what the block must drop as from an old epoch
    if (dram_rd_valid && dram_rd_ready) begin
      if (!core_in_reset && current.tag[16] != expected_epoch) begin
        stale_delivered++;
      end else if (!core_in_reset && records.exists(int'(current.tag[15:0]))) begin
        records[int'(current.tag[15:0])].read_data_cycle = cycle;
      end
      presenting = 0;
    end

    // Drop every response while rst_n is low, unless told to misbehave
    if (!rst_n && !misbehave) begin
      pending.delete();
      presenting = 0;
    end

    if (!presenting) begin
      int index;
      index = pick_response();
      if (index >= 0) begin
        current = pending[index];
        pending.delete(index);
        presenting = 1;
      end
    end
    presented <= presenting;
    dram_rd_tag <= presenting ? current.tag : '0;
    dram_rd_data <= presenting ? current.data : '0;
    dram_cmd_ready <= (!dram_stall && chance(dram_cmd_ready_percent)) && rst_n;
    dram_busy = pending.size() + int'(presenting);
  end

endmodule
