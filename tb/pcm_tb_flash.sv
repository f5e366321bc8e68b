// Flash back-end model

module pcm_tb_flash
  import pcm_pkg::*;
  import pcm_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  flash_cmd_valid,
  output logic                  flash_cmd_ready,
  input  logic [FLASH_BITS-1:0] flash_cmd_data,

  output logic                  flash_cpl_valid,
  input  logic                  flash_cpl_ready,
  output logic [FLASH_BITS-1:0] flash_cpl_data
);

  typedef struct {
    bit [FLASH_BITS-1:0] word;
    bit [FLASH_BITS-1:0] completion;
    longint              due;
    bit                  executed;
    bit                  stale;
  } command_t;

  command_t pending[$];
  command_t current;
  bit       presenting = 0;
  logic     presented = 1'b0;
  bit       command_waiting = 0;
  bit [FLASH_BITS-1:0] command_word;
  int       reset_edges = 0;
  bit       taken_before = 0;

  // Present nothing while rst_n is low, unless told to misbehave
  assign flash_cpl_valid = presented && (rst_n || misbehave);

  initial begin
    flash_cmd_ready = 1'b0;
    flash_cpl_data = '0;
  end

  // Copy the NAND page into its frame when a fetch executes
  function automatic void execute(inout command_t command);
    if (!command.executed && !command.word[63]) begin
      for (int line = 0; line < 64; line++) begin
        dram_store[{command.word[55:42], 6'(line)}] = nand_line({command.word[41:9], 6'(line)});
      end
    end
    command.executed = 1;
  endfunction

  // Pick a due completion behind no older command on its frame or its page
  function automatic int pick_completion();
    int candidates[$];
    for (int i = 0; i < pending.size(); i++) begin
      bit blocked = 0;
      if (pending[i].stale) begin
        candidates.push_back(i);
        continue;
      end
      if (pending[i].due > cycle || flash_hold.exists(pending[i].word[41:9])) begin
        continue;
      end
      for (int j = 0; j < i; j++) begin
        if (!pending[j].stale && (pending[j].word[55:42] == pending[i].word[55:42] ||
                                  pending[j].word[41:9] == pending[i].word[41:9])) begin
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
    if (command_waiting && !core_in_reset && rst_n && (!flash_cmd_valid || command_word != flash_cmd_data)) begin
      report_error("flash_cmd changed or fell before it was accepted");
    end
    if (reset_edges >= 4 && flash_cmd_valid) begin
      report_error("flash_cmd_valid high in reset");
    end
    if (reset_edges >= 3 && flash_cpl_ready) begin
      report_error("flash_cpl_ready high in reset");
    end
    command_waiting = flash_cmd_valid && !flash_cmd_ready;
    command_word = flash_cmd_data;

    // Commands leave at most one every two cycles (interface, Flash commands and completions)
    if (flash_cmd_valid && flash_cmd_ready && taken_before) begin
      report_error("two flash commands taken on consecutive edges");
    end
    taken_before = flash_cmd_valid && flash_cmd_ready;

    // Take a command
    if (flash_cmd_valid && flash_cmd_ready) begin
      command_t command;
      flash_command(flash_cmd_data);
      command.word = flash_cmd_data;
      command.due = cycle + longint'(random_range(flash_latency_min, flash_latency_max));
      command.executed = 0;
      command.stale = 0;
      pending.push_back(command);
    end

    // Completion taken by the block, counting what it must drop as from an old epoch
    if (flash_cpl_valid && flash_cpl_ready) begin
      if (!core_in_reset && current.word[8] != expected_epoch) begin
        stale_delivered++;
      end else if (!core_in_reset) begin
        flash_completion(current.word);
      end
      presenting = 0;
    end

    // Execute and cancel every outstanding command while rst_n is low, unless told to misbehave
    if (!rst_n) begin
      foreach (pending[i]) begin
        execute(pending[i]);
        pending[i].stale = 1;
      end
      if (!misbehave) begin
        pending.delete();
        presenting = 0;
      end
    end

    if (!presenting) begin
      int index;
      index = pick_completion();
      if (index >= 0) begin
        current = pending[index];
        pending.delete(index);
        execute(current);
        current.completion = random64();
        current.completion[63] = current.word[63];
        current.completion[8:0] = current.word[8:0];
        presenting = 1;
      end
    end
    presented <= presenting;
    flash_cpl_data <= presenting ? current.completion : '0;
    flash_cmd_ready <= (!flash_stall && chance(flash_cmd_ready_percent)) && rst_n;
    flash_busy = pending.size() + int'(presenting);
  end

endmodule
