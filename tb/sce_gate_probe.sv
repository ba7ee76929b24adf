// Clock gate probes

`timescale 1ns/1ps

// Count the edges at a clock gate cell's output
module sce_gate_clock_probe (
  input logic GCLK
);
  import sce_gate_pkg::*;

  int index = -1;

  initial
    index = register_gate($sformatf("%m"));

  always @(posedge GCLK)
    if (index >= 0)
      gate_edges[index]++;

endmodule

// Judge each core clock edge at a gated macro's clock pin
// The pins are sampled on the falling edge of clk_core, half a cycle away
// from every edge that changes them. Each edge that the macro takes is judged
// against the enable sampled before it.
module sce_gate_macro_probe #(
  parameter int KIND = 0,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 256
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in,
  input logic [DATA_BITS-1:0]    wd_in
);
  import sce_gate_pkg::*;

  int                      index = -1;
  longint                  edges = 0;
  longint                  edges_judged = 0;
  bit                      armed = 1'b0;
  bit                      open_before = 1'b0;
  bit                      reset_before = 1'b0;
  logic                    enable_before;
  logic                    write_before;
  logic [ADDRESS_BITS-1:0] address_before;
  logic [DATA_BITS-1:0]    data_before;

  initial
    index = register_macro($sformatf("%m"), KIND);

  always @(posedge clk)
    edges++;

  always @(negedge core_clock) begin
    longint rose;
    rose = edges - edges_judged;
    edges_judged = edges;

    // Judge the edge of the cycle that has just ended
    if (armed && judging && index >= 0) begin
      if (rose > 1)
        fail($sformatf("%s took %0d clock edges in one cycle", macro_names[index], rose));
      if (rose == 1 && !open_before)
        fail($sformatf("%s took a clock edge with ce_in low and the core out of reset", macro_names[index]));
      if (rose == 0 && open_before)
        fail($sformatf("%s took no clock edge with %s", macro_names[index],
                       reset_before ? string'("the core in reset") : string'("ce_in high")));
      if (rose == 1)
        macro_open_cycles[index]++;
      else
        macro_closed_cycles[index]++;
      if (rose == 1 && enable_before === 1'b1) begin
        macro_accesses[index]++;
        if (KIND == GATED_BANK)
          bank_access(index, write_before, 8'(address_before), 256'(data_before));
      end
    end

    // Sample the pins for the coming edge
    if (armed && judging && !core_reset && ce_in !== 1'b0 && ce_in !== 1'b1)
      fail($sformatf("%s has ce_in unknown out of reset", macro_names[index]));
    armed = judging;
    enable_before = ce_in;
    write_before = we_in;
    address_before = addr_in;
    data_before = wd_in;
    reset_before = core_reset;
    open_before = ce_in === 1'b1 || core_reset;
  end

endmodule
