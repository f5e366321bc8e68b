// Known control outputs of the top

module pcm_control_known (
  input logic clk,
  input logic rst_n,
  input logic hclk,
  input logic hresetn,
  input logic cxl_req_ready,
  input logic cxl_cpl_valid,
  input logic cxl_cpl_write,
  input logic cxl_cpl_status,
  input logic dram_cmd_valid,
  input logic dram_cmd_write,
  input logic dram_rd_ready,
  input logic flash_cmd_valid,
  input logic flash_cpl_ready,
  input logic ot_alarm,
  input logic hreadyout,
  input logic hresp
);

  // Judge the outputs only once each reset has had a few edges to act,
  // because every register starts unknown
  localparam int SETTLE_CLK_EDGES = 8;
  localparam int SETTLE_HCLK_EDGES = 4;
  localparam int REPORT_LIMIT = 10;

  int     clk_reset_edges = 0;
  int     hclk_reset_edges = 0;
  longint clk_checked = 0;
  longint hclk_checked = 0;
  longint unknown_count = 0;
  longint unknown_by_output[string];
  time    first_unknown[string];
  bit     clk_active = 0;
  bit     hclk_active = 0;

  // Count edges of the first reset of each domain
  always @(posedge clk) begin
    if (rst_n === 1'b0 && !clk_active) begin
      clk_reset_edges++;
      clk_active = clk_reset_edges >= SETTLE_CLK_EDGES;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0 && !hclk_active) begin
      hclk_reset_edges++;
      hclk_active = hclk_reset_edges >= SETTLE_HCLK_EDGES;
    end
  end

  // Count unknown samples, and report each stretch in which an output stays
  // unknown once it ends
  bit  unknown_now[string];
  time unknown_since[string];
  int  stretches_reported = 0;

  // Note which outputs were seen high, to show what the run exercised
  longint high_count[string];

  function automatic void judge(string name, logic value);
    if (!high_count.exists(name)) begin
      high_count[name] = 0;
    end
    if (value === 1'b1) begin
      high_count[name]++;
    end
    if (!$isunknown(value)) begin
      if (unknown_now.exists(name) && unknown_now[name]) begin
        unknown_now[name] = 0;
        report_stretch(name, $time);
      end
      return;
    end
    unknown_count++;
    if (!unknown_by_output.exists(name)) begin
      unknown_by_output[name] = 0;
      first_unknown[name] = $time;
      $error("control output %s is %b at %t", name, value, $time);
    end
    unknown_by_output[name]++;
    if (!unknown_now.exists(name) || !unknown_now[name]) begin
      unknown_now[name] = 1;
      unknown_since[name] = $time;
    end
  endfunction

  function automatic void report_stretch(string name, time end_time);
    stretches_reported++;
    if (stretches_reported <= REPORT_LIMIT) begin
      $display("control outputs: %s unknown from %t to %t", name, unknown_since[name], end_time);
    end
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 1);
  end

  // Sample the core outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (clk_active) begin
      clk_checked++;
      judge("cxl_req_ready", cxl_req_ready);
      judge("cxl_cpl_valid", cxl_cpl_valid);
      judge("cxl_cpl_status", cxl_cpl_status);
      judge("dram_cmd_valid", dram_cmd_valid);
      judge("dram_rd_ready", dram_rd_ready);
      judge("flash_cmd_valid", flash_cmd_valid);
      judge("flash_cpl_ready", flash_cpl_ready);
      judge("ot_alarm", ot_alarm);

      // A transfer's kind counts as control while it is offered
      if (cxl_cpl_valid === 1'b1) begin
        judge("cxl_cpl_write", cxl_cpl_write);
      end
      if (dram_cmd_valid === 1'b1) begin
        judge("dram_cmd_write", dram_cmd_write);
      end
    end
  end

  // Sample the AHB outputs in the middle of each hclk cycle
  always @(negedge hclk) begin
    if (hclk_active) begin
      hclk_checked++;
      judge("hreadyout", hreadyout);
      judge("hresp", hresp);
    end
  end

  // Summarize the run, one line for each output that was unknown
  final begin
    foreach (unknown_now[name]) begin
      if (unknown_now[name]) begin
        report_stretch(name, $time);
      end
    end
    foreach (high_count[name]) begin
      $display("control outputs: %s high in %0d samples", name, high_count[name]);
    end
    foreach (unknown_by_output[name]) begin
      $display("control outputs: %s unknown in %0d samples, first at %t", name, unknown_by_output[name],
               first_unknown[name]);
    end
    $display("control outputs: %0d clk and %0d hclk cycles checked, %0d unknown values",
             clk_checked, hclk_checked, unknown_count);
  end

endmodule

bind pcm_top pcm_control_known u_control_known (.*);
