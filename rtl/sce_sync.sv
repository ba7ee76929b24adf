// Two-flop synchronizer

module sce_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic sync_s1;
  logic sync_s2;

  always_ff @(posedge clk) begin
    sync_s1 <= data_in;
    sync_s2 <= sync_s1;
  end

  assign data_out = sync_s2;

endmodule
