// AHB-Lite master

module pcm_tb_ahb
  import pcm_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hsel,
  output logic        hready,

  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit           address_valid = 0;
  bit           data_valid = 0;
  int           other_wait = 0;
  int           data_wait = 0;
  int           reset_edges = 0;
  bit           captured_in_reset = 0;
  logic [1:0]   ready_source;
  logic         other_ready;

  // Take hready from the slave that owns the data phase
  assign hready = (ready_source == 2'd1) ? hreadyout : (ready_source == 2'd2) ? other_ready : 1'b1;

  initial begin
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
    hsel = 1'b0;
    ready_source = 2'd0;
    other_ready = 1'b1;
  end

  function automatic void finish_transfer(bit aborted);
    ahb_result_t result;
    result.aborted = aborted;
    result.response = hresp;
    result.data = hrdata;
    result.wait_states = data_wait;
    ahb_results.push_back(result);
  endfunction

  always @(posedge hclk) begin

    // Keep hreadyout high in reset unless the slave holds a transfer it captured
    if (!hresetn) begin
      reset_edges++;
      if (hsel && htrans[1] && hready) begin
        captured_in_reset = 1;
      end
      if (reset_edges >= 4 && !captured_in_reset && !hreadyout) begin
        report_error("hreadyout low in reset with no transfer captured");
      end
    end else begin
      reset_edges = 0;
      captured_in_reset = 0;
    end

    if (!hresetn) begin

      // Abandon the transfers in progress, as a master in reset does
      if (data_valid) begin
        finish_transfer(1);
      end
      if (address_valid) begin
        finish_transfer(1);
      end
      while (ahb_queue.size() != 0) begin
        void'(ahb_queue.pop_front());
        finish_transfer(1);
      end
      data_valid = 0;
      address_valid = 0;
      other_wait = 0;
      htrans <= IDLE;
      hsel <= 1'b0;
      hwrite <= 1'b0;
      ready_source <= 2'd0;
      other_ready <= 1'b1;
    end else if (hready) begin

      // Finish the data phase, move the address phase on and start the next one
      if (data_valid) begin
        finish_transfer(0);
        if (!data_phase.address[31] && hresp) begin
          report_error($sformatf("AHB %s of %h answered ERROR", data_phase.write ? "write" : "read",
                                 data_phase.address));
        end
      end
      data_valid = address_valid;
      data_phase = address_phase;
      data_wait = 0;
      address_valid = 0;
      if (ahb_queue.size() != 0) begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1;
      end
      haddr <= address_phase.address;
      htrans <= address_valid ? NONSEQ : IDLE;
      hwrite <= address_valid && address_phase.write;
      hsel <= address_valid && !address_phase.address[31];
      hwdata <= (data_valid && data_phase.write) ? data_phase.data : 32'h0;
      if (data_valid && data_phase.address[31]) begin
        other_wait = random_range(0, 3);
        ready_source <= 2'd2;
        other_ready <= (other_wait == 0);
      end else begin
        ready_source <= data_valid ? 2'd1 : 2'd0;
        other_ready <= 1'b1;
      end
    end else if (ready_source == 2'd1) begin
      data_wait++;
    end else if (ready_source == 2'd2) begin

      // Insert the other slave's wait states
      other_wait--;
      other_ready <= (other_wait <= 0);
    end
  end

endmodule
