// Carry-save adder tree

// The rows are reduced by levels of full adders to a sum and a carry, with the
// carry out of the top bit dropped, so the two add up to the rows modulo
// 2^WIDTH. The lanes and the motion statistics share it.
module sce_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  if (ROWS == 1) begin : g_single
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_reduce
    localparam int Groups = ROWS / 3;
    localparam int Left   = ROWS % 3;
    localparam int Next   = 2 * Groups + Left;

    logic [Next-1:0][WIDTH-1:0] reduced;

    // Compress each group of three rows into two
    for (genvar group = 0; group < Groups; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3*group];
      assign b = rows[3*group+1];
      assign c = rows[3*group+2];
      assign reduced[2*group]   = a ^ b ^ c;
      assign reduced[2*group+1] = WIDTH'({(a & b) | (a & c) | (b & c), 1'b0});
    end

    for (genvar row = 0; row < Left; row++) begin : g_left
      assign reduced[2*Groups+row] = rows[3*Groups+row];
    end

    sce_carry_save #(
      .ROWS  (Next),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
