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
  logic signed [20:0] product_low_s2;
  logic signed [20:0] product_high_s2;
  logic        [15:0] sample_s2;
  logic               covered_s2;

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      product_low_s2  <= signed'(difference_s1) * signed'({1'b0, fraction_s1[3:0]});
      product_high_s2 <= signed'(difference_s1) * signed'({1'b0, fraction_s1[7:4]});
      sample_s2       <= sample_s1;
      covered_s2      <= covered_s1;
    end
  end

  // Final add, round and add s[i]
  logic [15:0] interpolated;
  logic [15:0] interpolated_s3;
  logic        covered_s3;

  assign interpolated = 16'((signed'({2'b00, sample_s2, 8'h80})
                           + 26'(product_low_s2)
                           + (26'(product_high_s2) <<< 4)) >>> 8);

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      interpolated_s3 <= interpolated;
      covered_s3      <= covered_s2;
    end
  end

  // Subtract the compound
  logic        [15:0] compound_used;
  logic signed [16:0] residual;
  logic        [15:0] rising;
  logic        [15:0] falling;
  logic signed [16:0] residual_s4;
  logic        [15:0] base_s4;

  assign compound_used = restart_s3 ? 16'd0 : compound_s3;
  assign residual      = signed'({1'b0, interpolated_s3}) - signed'({1'b0, compound_used});
  assign rising        = interpolated_s3 - compound_used;
  assign falling       = compound_used - interpolated_s3;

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
  logic signed [22:0] product_low_s5;
  logic signed [22:0] product_high_s5;
  logic        [15:0] base_s5;

  always_ff @(posedge clk) begin
    if (valid_s4) begin
      product_low_s5  <= residual_s4 * signed'({1'b0, weight_s4[5:0]});
      product_high_s5 <= residual_s4 * signed'({1'b0, weight_s4[11:6]});
      base_s5         <= base_s4;
    end
  end

  // Final add and round
  logic signed [17:0] correction;
  logic signed [17:0] correction_s6;
  logic        [15:0] base_s6;

  assign correction = 18'((30'(product_low_s5) + (30'(product_high_s5) <<< 6) + 30'sd2048) >>> 12);

  always_ff @(posedge clk) begin
    if (valid_s5) begin
      correction_s6 <= correction;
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
