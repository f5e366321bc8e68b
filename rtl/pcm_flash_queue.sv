// Flash command queue and completion routing

module pcm_flash_queue
  import pcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       core_ready,
  input  logic                       epoch,

  // Flash commands from the slices
  input  logic [SLICES-1:0]          fcmd_valid,
  input  logic                       fcmd_write   [SLICES],
  input  logic [SLICE_PAGE_BITS-1:0] fcmd_page    [SLICES],
  input  logic [SET_WAY_BITS-1:0]    fcmd_set_way [SLICES],
  input  logic [ENTRY_BITS-1:0]      fcmd_entry   [SLICES],
  input  logic [FENCE_BITS-1:0]      fcmd_fence   [SLICES],
  output logic [SLICES-1:0]          fcmd_credit,
  input  logic [FENCE_BITS-1:0]      hit_accepted [SLICES],

  // Flash command port
  output logic                       flash_cmd_valid,
  input  logic                       flash_cmd_ready,
  output logic [FLASH_BITS-1:0]      flash_cmd_data,

  // Flash completion port
  input  logic                       flash_cpl_valid,
  output logic                       flash_cpl_ready,
  input  logic                       flash_cpl_write,
  input  logic                       flash_cpl_epoch,
  input  logic [1:0]                 flash_cpl_slice,
  input  logic [ENTRY_BITS-1:0]      flash_cpl_entry,

  // Completions to the slices
  output logic [SLICES-1:0]          fcpl_valid,
  output logic                       fcpl_write,
  output logic [ENTRY_BITS-1:0]      fcpl_entry,

  output logic                       stale_drop
);

  localparam int COMMAND_BITS = 1 + SLICE_PAGE_BITS + SET_WAY_BITS + ENTRY_BITS;
  localparam int INPUT_BITS   = $clog2(FCMD_FIFO_DEPTH);
  localparam int QUEUE_BITS   = $clog2(FLASH_QUEUE_DEPTH);

  // Slice input FIFOs
  logic [COMMAND_BITS-1:0]   input_command [SLICES][FCMD_FIFO_DEPTH];
  logic [FENCE_BITS-1:0]     input_fence   [SLICES][FCMD_FIFO_DEPTH];
  logic                      input_valid   [SLICES][FCMD_FIFO_DEPTH];
  logic                      input_reached [SLICES][FCMD_FIFO_DEPTH];
  logic [INPUT_BITS-1:0]     input_write_index [SLICES];
  logic [INPUT_BITS-1:0]     input_read_index [SLICES];
  logic [SLICES-1:0]         request;

  logic [1:0]                last_slice;
  logic                      choose_any;
  logic [1:0]                choose_slice;
  logic                      enqueue;
  logic                      head_write;
  logic [SLICE_PAGE_BITS-1:0] head_page;
  logic [SET_WAY_BITS-1:0]   head_set_way;
  logic [ENTRY_BITS-1:0]     head_entry;

  // Common queue
  logic                      stage_valid;
  logic [FLASH_BITS-1:0]     stage_word;
  logic [QUEUE_BITS:0]       queue_count_written;
  logic [QUEUE_BITS-1:0]     queue_write_index;
  logic [QUEUE_BITS-1:0]     queue_read_index;
  logic [QUEUE_BITS:0]       queue_count;
  logic [FLASH_BITS-1:0]     queue_word;
  logic [FLASH_BITS-1:0]     queue_read_data;
  logic                      queue_head_valid;
  logic                      output_load;
  logic                      consume_head;
  logic                      issue_read;
  logic                      command_clk;

  // Completion port register
  logic                      cpl_ready;
  logic                      cpl_valid;
  logic                      cpl_write;
  logic                      cpl_epoch;
  logic [1:0]                cpl_slice;
  logic [ENTRY_BITS-1:0]     cpl_entry;

  // Hold each command until the slice's earlier hits have left the east port.
  // The mark is kept once set, so that the modulo count can wrap behind it.
  for (genvar s = 0; s < SLICES; s++) begin : g_input

    logic pop;
    logic full;

    assign pop        = enqueue && (choose_slice == 2'(s));
    assign full       = input_valid[s][input_write_index[s]];
    assign request[s] = input_valid[s][input_read_index[s]] && input_reached[s][input_read_index[s]];

    for (genvar e = 0; e < FCMD_FIFO_DEPTH; e++) begin : g_entry

      logic [FENCE_BITS-1:0] behind;

      assign behind = hit_accepted[s] - input_fence[s][e];

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          input_valid[s][e]   <= 1'b0;
          input_reached[s][e] <= 1'b0;
        end else if (fcmd_valid[s] && (input_write_index[s] == INPUT_BITS'(e))) begin
          input_valid[s][e]   <= 1'b1;
          input_reached[s][e] <= 1'b0;
        end else if (pop && (input_read_index[s] == INPUT_BITS'(e))) begin
          input_valid[s][e]   <= 1'b0;
          input_reached[s][e] <= 1'b0;
        end else if (input_valid[s][e] && !behind[FENCE_BITS-1]) begin
          input_reached[s][e] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (fcmd_valid[s] && (input_write_index[s] == INPUT_BITS'(e))) begin
          input_command[s][e] <= {fcmd_write[s], fcmd_page[s], fcmd_set_way[s], fcmd_entry[s]};
          input_fence[s][e]   <= fcmd_fence[s];
        end
      end

    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        input_write_index[s] <= '0;
        input_read_index[s]  <= '0;
        fcmd_credit[s]       <= 1'b0;
      end else begin
        input_write_index[s] <= input_write_index[s] + INPUT_BITS'(fcmd_valid[s]);
        input_read_index[s]  <= input_read_index[s] + INPUT_BITS'(pop);
        fcmd_credit[s]       <= pop;
      end
    end
  end

  // Take ready heads in turn while the queue has room
  always_comb begin
    choose_any   = 1'b0;
    choose_slice = '0;
    for (int offset = SLICES; offset >= 1; offset--) begin
      logic [1:0] candidate;
      candidate = last_slice + 2'(offset);
      if (request[candidate]) begin
        choose_any   = 1'b1;
        choose_slice = candidate;
      end
    end
  end

  assign enqueue = choose_any &&
                   ((queue_count + (QUEUE_BITS+1)'(stage_valid)) != (QUEUE_BITS+1)'(FLASH_QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_slice <= 2'(SLICES - 1);
    end else if (enqueue) begin
      last_slice <= choose_slice;
    end
  end

  // Build the flash command word
  assign {head_write, head_page, head_set_way, head_entry} = input_command[choose_slice][input_read_index[choose_slice]];

  assign queue_word = {head_write, 7'd0, choose_slice, head_set_way, head_page, choose_slice, epoch, choose_slice,
                       head_entry};

  // Stage the word before the register file, whose inputs need an early arrival
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      stage_word <= queue_word;
    end
  end

  // Read the queue ahead of the command port. A read waits until the head has
  // moved on, which keeps flash_cmd_ready out of the register file's inputs. The
  // command register loads the head only while it is empty, and stays empty for
  // the cycle after each transfer, so commands leave at most one every two cycles
  // also after back-pressure.
  assign output_load  = !flash_cmd_valid || flash_cmd_ready;
  assign consume_head = queue_head_valid && !flash_cmd_valid;
  assign issue_read   = (queue_count != '0) && !queue_head_valid;

  // Let the late read only select the new count
  assign queue_count_written = queue_count + (QUEUE_BITS+1)'(stage_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
      queue_head_valid  <= 1'b0;
    end else begin
      queue_write_index <= queue_write_index + QUEUE_BITS'(stage_valid);
      queue_read_index  <= queue_read_index + QUEUE_BITS'(issue_read);
      queue_count       <= issue_read ? queue_count_written - 1'b1 : queue_count_written;
      queue_head_valid  <= issue_read || (queue_head_valid && !consume_head);
    end
  end

  pcm_regfile_64x64 u_queue (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (issue_read),
    .read_address  (queue_read_index),
    .read_data     (queue_read_data),
    .write_enable  (stage_valid),
    .write_address (queue_write_index),
    .write_data    (stage_word),
    .write_mask    ('1)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flash_cmd_valid <= 1'b0;
    end else if (output_load) begin
      flash_cmd_valid <= queue_head_valid && !flash_cmd_valid;
    end
  end

  // Gate the command register, which loads only while empty
  pcm_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (consume_head),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    flash_cmd_data <= queue_read_data;
  end

  // Take completions whenever the core is up
  assign flash_cpl_ready = cpl_ready && reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_ready <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      cpl_ready <= core_ready;
      cpl_valid <= flash_cpl_valid && flash_cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (flash_cpl_valid && flash_cpl_ready) begin
      cpl_write <= flash_cpl_write;
      cpl_epoch <= flash_cpl_epoch;
      cpl_slice <= flash_cpl_slice;
      cpl_entry <= flash_cpl_entry;
    end
  end

  // Route by slice, dropping completions from before the last core reset
  assign stale_drop = cpl_valid && (cpl_epoch != epoch);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fcpl_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        fcpl_valid[s] <= cpl_valid && (cpl_epoch == epoch) && (cpl_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid) begin
      fcpl_write <= cpl_write;
      fcpl_entry <= cpl_entry;
    end
  end

endmodule
