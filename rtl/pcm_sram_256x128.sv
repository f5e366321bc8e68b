// Single-port SRAM, 256 words of 128 bits

module pcm_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // Clock the macro only on an access, because every edge costs energy
  pcm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (gated_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
