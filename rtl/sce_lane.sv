// Pixel lane

module sce_lane (
  input  logic        clk,
  input  logic        valid_s1,
  input  logic        valid_s2,
  input  logic        valid_s3,
  input  logic        valid_s4,
  input  logic        valid_s5,
  input  logic        valid_s6,
  input  logic [7:0]  fraction_s1,
  input  logic [15:0] sample_s1,
  input  logic [16:0] difference_s1,
  input  logic        covered_s1,
  input  logic        restart_s3,
  input  logic [15:0] compound_s3,
  input  logic [11:0] weight_s4,
  output logic [15:0] magnitude_s4,
  output logic        covered_s4,
  output logic [15:0] blend_s7
);

  // Interpolation partial products
  // The sum s[i]·2^8 + 2^7 + f·d lies in 0 to 2^24 - 1, so the rows are added
  // modulo 2^24 and kept in carry-save form until the next stage.
  localparam int InterpolationRows = 9;

  logic [InterpolationRows-1:0][23:0] interpolation_rows;
  logic [23:0] interpolation_sum;
  logic [23:0] interpolation_carry;
  logic [23:0] interpolation_sum_s2;
  logic [23:0] interpolation_carry_s2;
  logic        covered_s2;

  assign interpolation_rows[0] = {sample_s1, 8'h80};

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_fraction_row
    assign interpolation_rows[bit_index+1] =
        fraction_s1[bit_index] ? 24'(24'(signed'(difference_s1)) << bit_index) : 24'd0;
  end

  sce_carry_save #(
    .ROWS  (InterpolationRows),
    .WIDTH (24)
  ) u_interpolation_tree (
    .rows  (interpolation_rows),
    .sum   (interpolation_sum),
    .carry (interpolation_carry)
  );

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      interpolation_sum_s2   <= interpolation_sum;
      interpolation_carry_s2 <= interpolation_carry;
      covered_s2             <= covered_s1;
    end
  end

  // Final add of the interpolation
  logic [23:0] interpolated_total;
  logic [15:0] interpolated_s3;
  logic        covered_s3;

  assign interpolated_total = interpolation_sum_s2 + interpolation_carry_s2;

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      interpolated_s3 <= interpolated_total[23:8];
      covered_s3      <= covered_s2;
    end
  end

  // Subtract the compound
  logic signed [16:0] residual;
  logic        [15:0] rising;
  logic        [15:0] falling;
  logic signed [16:0] residual_s4;
  logic        [15:0] base_s4;

  // A restart group arrives with C = 0
  assign residual = signed'({1'b0, interpolated_s3}) - signed'({1'b0, compound_s3});
  assign rising   = interpolated_s3 - compound_s3;
  assign falling  = compound_s3 - interpolated_s3;

  // Carry x (or 0) as the base of a restart frame and clear the residual,
  // so the blend stage gives x, 0 or C without a separate path.
  always_ff @(posedge clk) begin
    if (valid_s3) begin
      residual_s4    <= (covered_s3 && !restart_s3) ? residual : 17'sd0;
      magnitude_s4   <= covered_s3 ? (residual[16] ? falling : rising) : 16'd0;
      covered_s4     <= covered_s3;
      if (restart_s3) begin
        base_s4 <= covered_s3 ? interpolated_s3 : 16'd0;
      end else begin
        base_s4 <= compound_s3;
      end
    end
  end

  // Blend partial products
  // The rounding constant goes in as one more row. kw·e + 2^11 fits in 30
  // signed bits, so the rows are added modulo 2^30.
  localparam int BlendRows = 13;

  logic [BlendRows-1:0][29:0] blend_rows;
  logic [29:0] blend_sum;
  logic [29:0] blend_carry;
  logic [29:0] blend_sum_s5;
  logic [29:0] blend_carry_s5;
  logic [15:0] base_s5;

  assign blend_rows[0] = 30'd2048;

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_weight_row
    assign blend_rows[bit_index+1] =
        weight_s4[bit_index] ? 30'(30'(residual_s4) << bit_index) : 30'd0;
  end

  sce_carry_save #(
    .ROWS  (BlendRows),
    .WIDTH (30)
  ) u_blend_tree (
    .rows  (blend_rows),
    .sum   (blend_sum),
    .carry (blend_carry)
  );

  always_ff @(posedge clk) begin
    if (valid_s4) begin
      blend_sum_s5   <= blend_sum;
      blend_carry_s5 <= blend_carry;
      base_s5        <= base_s4;
    end
  end

  // Final add of the blend
  logic [29:0]        blend_total;
  logic signed [17:0] correction_s6;
  logic        [15:0] base_s6;

  assign blend_total = blend_sum_s5 + blend_carry_s5;

  always_ff @(posedge clk) begin
    if (valid_s5) begin
      correction_s6 <= signed'(blend_total[29:12]);
      base_s6       <= base_s5;
    end
  end

  // Add C and saturate
  // The correction lies within +-65535, so bit 16 of the 17-bit sum flags
  // both overflow and underflow, and the correction sign tells which.
  logic [16:0] blended;

  assign blended = {1'b0, base_s6} + 17'(correction_s6);

  always_ff @(posedge clk) begin
    if (valid_s6) begin
      if (blended[16]) begin
        blend_s7 <= correction_s6[17] ? 16'd0 : 16'hffff;
      end else begin
        blend_s7 <= blended[15:0];
      end
    end
  end

endmodule
