// Read data and completion return

module pcm_read_return
  import pcm_pkg::*;
#(
  parameter int READ_STAGES = 1
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     core_ready,
  input  logic                     epoch,

  // East read data port
  input  logic                     dram_rd_valid,
  output logic                     dram_rd_ready,
  input  logic [DRAM_TAG_BITS-1:0] dram_rd_tag,
  input  logic [DATA_BITS-1:0]     dram_rd_data,

  // Completions without data
  input  logic                     hit_completion_valid,
  input  logic [HOST_TAG_BITS-1:0] hit_completion_tag,
  input  logic                     copy_completion_valid,
  input  logic [HOST_TAG_BITS-1:0] copy_completion_tag,
  input  logic                     refuse_valid,
  input  logic                     refuse_write,
  input  logic [HOST_TAG_BITS-1:0] refuse_tag,
  output logic                     completion_credit,

  // West completion port
  output logic                     cxl_cpl_valid,
  input  logic                     cxl_cpl_ready,
  output logic                     cxl_cpl_write,
  output logic [HOST_TAG_BITS-1:0] cxl_cpl_tag,
  output logic [DATA_BITS-1:0]     cxl_cpl_data,
  output logic                     cxl_cpl_status,

  output logic                     stale_drop
);

  // The west buffer covers the loop from acceptance to the returned token
  localparam int READ_DEPTH      = READ_STAGES + 3;
  localparam int READ_INDEX_BITS = $clog2(READ_DEPTH);
  localparam int TOKEN_BITS      = $clog2(READ_DEPTH + 1);
  localparam int BEAT_BITS       = HOST_TAG_BITS + DATA_BITS;
  localparam int QUEUE_BITS      = 2 + HOST_TAG_BITS;
  localparam int QUEUE_INDEX_BITS = $clog2(WCPL_DEPTH);

  // East port register
  logic                        port_valid;
  logic [DRAM_TAG_BITS-1:0]    port_tag;
  logic [DATA_BITS-1:0]        port_data;
  logic                        ready;
  logic [TOKEN_BITS-1:0]       tokens;
  logic [TOKEN_BITS-1:0]       tokens_next;
  logic                        accept;
  logic                        port_clk;
  logic                        keep;
  logic                        token_return;

  // West side
  logic                        arrive_valid;
  logic [BEAT_BITS-1:0]        arrive_beat;
  logic [BEAT_BITS-1:0]        beat [READ_DEPTH];
  logic [READ_INDEX_BITS-1:0]  beat_write_index;
  logic [READ_INDEX_BITS-1:0]  beat_read_index;
  logic [READ_INDEX_BITS:0]    beat_count;
  logic                        output_load;
  logic                        read_available;
  logic                        bypass;
  logic                        push_beat;
  logic                        pop_beat;
  logic [BEAT_BITS-1:0]        read_beat;

  // Completion queue
  logic [QUEUE_BITS-1:0]       queue_entry [WCPL_DEPTH];
  logic [QUEUE_INDEX_BITS-1:0] queue_write_index;
  logic [QUEUE_INDEX_BITS-1:0] queue_read_index;
  logic [QUEUE_INDEX_BITS:0]   queue_count;
  logic [QUEUE_INDEX_BITS:0]   queue_count_pushed;
  logic                        pop_queue;
  logic                        output_clk;
  logic [1:0]                  push_count;

  assign accept        = dram_rd_valid && dram_rd_ready;
  assign dram_rd_ready = ready && reset_n;

  // Take read data while a token is left
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  pcm_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_tag  <= dram_rd_tag;
    port_data <= dram_rd_data;
  end

  assign tokens_next = tokens - TOKEN_BITS'(accept) + TOKEN_BITS'(port_valid && !keep) + TOKEN_BITS'(token_return);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tokens <= TOKEN_BITS'(READ_DEPTH);
      ready  <= 1'b0;
    end else begin
      tokens <= tokens_next;
      ready  <= core_ready && (tokens_next != '0);
    end
  end

  // Drop data from before the last core reset
  assign keep       = (port_tag[DRAM_TAG_BITS-1] == epoch);
  assign stale_drop = port_valid && !keep;

  pcm_bus_stage #(
    .WIDTH  (BEAT_BITS),
    .STAGES (READ_STAGES)
  ) u_read_stage (
    .clk       (clk),
    .reset_n   (reset_n),
    .valid_in  (port_valid && keep),
    .data_in   ({port_tag[HOST_TAG_BITS-1:0], port_data}),
    .valid_out (arrive_valid),
    .data_out  (arrive_beat)
  );

  // Buffer read data at the west edge
  assign output_load    = !cxl_cpl_valid || cxl_cpl_ready;
  assign read_available = (beat_count != '0) || arrive_valid;
  assign bypass         = output_load && (beat_count == '0) && arrive_valid;
  assign push_beat      = arrive_valid && !bypass;
  assign pop_beat       = output_load && (beat_count != '0);
  assign read_beat      = (beat_count != '0) ? beat[beat_read_index] : arrive_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_write_index <= '0;
      beat_read_index  <= '0;
      beat_count       <= '0;
      token_return     <= 1'b0;
    end else begin
      beat_write_index <= (push_beat && (beat_write_index == READ_INDEX_BITS'(READ_DEPTH - 1))) ? '0 :
                          beat_write_index + READ_INDEX_BITS'(push_beat);
      beat_read_index  <= (pop_beat && (beat_read_index == READ_INDEX_BITS'(READ_DEPTH - 1))) ? '0 :
                          beat_read_index + READ_INDEX_BITS'(pop_beat);
      beat_count       <= beat_count + (READ_INDEX_BITS+1)'(push_beat) - (READ_INDEX_BITS+1)'(pop_beat);
      token_return     <= output_load && read_available;
    end
  end

  for (genvar e = 0; e < READ_DEPTH; e++) begin : g_beat

    logic beat_clk;

    pcm_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (push_beat && (beat_write_index == READ_INDEX_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    logic [BEAT_BITS-1:0] stored;

    always_ff @(posedge beat_clk) begin
      stored <= arrive_beat;
    end

    assign beat[e] = stored;

  end

  // Queue completions without data, up to three a cycle
  always_ff @(posedge clk) begin
    logic [QUEUE_INDEX_BITS-1:0] index;
    index = queue_write_index;
    if (hit_completion_valid) begin
      queue_entry[index] <= {1'b1, 1'b0, hit_completion_tag};
      index = index + 1'b1;
    end
    if (copy_completion_valid) begin
      queue_entry[index] <= {1'b1, 1'b0, copy_completion_tag};
      index = index + 1'b1;
    end
    if (refuse_valid) begin
      queue_entry[index] <= {refuse_write, 1'b1, refuse_tag};
    end
  end

  assign push_count = 2'(hit_completion_valid) + 2'(copy_completion_valid) + 2'(refuse_valid);
  assign pop_queue  = output_load && !read_available && (queue_count != '0);

  // Let the late pop only select the new count
  assign queue_count_pushed = queue_count + (QUEUE_INDEX_BITS+1)'(push_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
      completion_credit <= 1'b0;
    end else begin
      queue_write_index <= queue_write_index + QUEUE_INDEX_BITS'(push_count);
      queue_read_index  <= queue_read_index + QUEUE_INDEX_BITS'(pop_queue);
      queue_count       <= pop_queue ? queue_count_pushed - 1'b1 : queue_count_pushed;
      completion_credit <= pop_queue;
    end
  end

  // Drive the completion port, read data first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cxl_cpl_valid <= 1'b0;
    end else if (output_load) begin
      cxl_cpl_valid <= read_available || (queue_count != '0);
    end
  end

  // Gate the output register, so that cxl_cpl_ready drives a clock gate enable
  // rather than a multiplexer at every bit
  pcm_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load && (read_available || (queue_count != '0))),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Reset the flags with the valid, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cxl_cpl_write  <= 1'b0;
      cxl_cpl_status <= 1'b0;
    end else if (output_load && read_available) begin
      cxl_cpl_write  <= 1'b0;
      cxl_cpl_status <= 1'b0;
    end else if (output_load && (queue_count != '0)) begin
      {cxl_cpl_write, cxl_cpl_status} <= queue_entry[queue_read_index][QUEUE_BITS-1 -: 2];
    end
  end

  always_ff @(posedge output_clk) begin
    if (read_available) begin
      {cxl_cpl_tag, cxl_cpl_data} <= read_beat;
    end else begin
      cxl_cpl_tag  <= queue_entry[queue_read_index][HOST_TAG_BITS-1:0];
      cxl_cpl_data <= '0;
    end
  end

endmodule
