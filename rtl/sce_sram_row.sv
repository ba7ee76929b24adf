// Row buffer SRAM wrapper

module sce_sram_row (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic memory_clk;

  // Open the gate in access cycles and throughout reset
  sce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
