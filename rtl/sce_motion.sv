// Motion statistics

module sce_motion #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   launch,
  input  logic [4:0]             launch_band,
  input  logic                   launch_restart,
  input  logic                   issue_valid,
  input  logic [8:0]             stage_valid,
  input  logic [4:0]             group_s4,
  input  logic [4:0]             group_s5,
  input  logic [4:0]             group_s8,
  input  logic [2:0]             band_row_s4,
  input  logic [7:0]             row_s8,
  input  logic                   restart_s3,
  input  logic                   restart_s7,
  input  logic [15:0][11:0]      k_table,
  input  logic [9:0]             angle_weight,
  input  logic [2:0]             filter_shift,
  input  logic [LANES-1:0][15:0] magnitude_s4,
  input  logic [LANES-1:0]       covered_s4,
  output logic [11:0]            weight_s4
);

  localparam int Regions = 32;

  // Band read timer
  // Word p is read on the edge 4p + 1 after the launch, word 0 from the launch
  // itself, two cycles earlier than its groups strictly need. The extra stages
  // let kw be finished in s3, so the s4 register the lanes read is a plain copy.
  logic       read_active;
  logic [5:0] read_tick;
  logic [4:0] read_band;
  logic       read_issue;
  logic [2:0] read_word;
  logic       read_capture;

  assign read_issue   = (launch && !launch_restart)
                     || (read_active && read_tick[1:0] == 2'd3 && read_tick <= 6'd27);
  assign read_word    = launch ? 3'd0 : read_tick[4:2] + 3'd1;
  assign read_capture = read_active && read_tick[1:0] == 2'd1 && read_tick <= 6'd29;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_tick   <= '0;
    end else if (launch) begin
      read_active <= !launch_restart;
      read_tick   <= '0;
    end else if (read_active) begin
      read_active <= read_tick != 6'd31;
      read_tick   <= read_tick + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_band <= launch_band;
    end
  end

  // Difference map port registers
  logic        write_issue;
  logic [2:0]  write_word;
  logic        diff_enable;
  logic        diff_write;
  logic [7:0]  diff_address;
  logic [63:0] diff_write_data;
  logic [63:0] diff_read_data;
  logic [15:0] statistic_new_s8;
  logic [2:0][15:0] statistic_gather_s9;

  assign write_issue = stage_valid[8] && group_s8[1:0] == 2'd3 && row_s8[2:0] == 3'd7;
  assign write_word  = group_s8[4:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      diff_enable <= 1'b0;
      diff_write  <= 1'b0;
    end else begin
      diff_enable <= read_issue || write_issue;
      diff_write  <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      diff_address    <= {row_s8[7:3], write_word};
      diff_write_data <= {statistic_new_s8, statistic_gather_s9};
    end else if (read_issue) begin
      diff_address    <= {launch ? launch_band : read_band, read_word};
    end
  end

  sce_sram_diff u_diff (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (diff_enable),
    .write      (diff_write),
    .address    (diff_address),
    .write_data (diff_write_data),
    .read_data  (diff_read_data)
  );

  // Capture the read word
  logic [3:0][15:0] statistic_word;

  always_ff @(posedge clk) begin
    if (read_capture) begin
      statistic_word <= diff_read_data;
    end
  end

  // Count the word index of the group two stages ahead of s0
  // The count runs free and is set on every launch. Launches are at least 32
  // cycles apart, and at exactly 32 the set value equals the running one, so
  // the tail of the previous sweep keeps its index.
  logic [1:0] select_index;

  always_ff @(posedge clk) begin
    if (launch) begin
      select_index <= 2'd2;
    end else begin
      select_index <= select_index + 2'd1;
    end
  end

  // Select the region statistic, two stages ahead of s0
  logic [15:0] statistic_early2;

  always_ff @(posedge clk) begin
    statistic_early2 <= statistic_word[select_index];
  end

  // Look up the table segment, one stage ahead of s0
  logic [3:0]         segment;
  logic [11:0]        base_k_early1;
  logic signed [12:0] slope_k_early1;
  logic [11:0]        position_early1;
  logic [15:0]        statistic_early1;

  assign segment = statistic_early2[15:12];

  always_ff @(posedge clk) begin
    base_k_early1    <= k_table[segment];
    position_early1  <= statistic_early2[11:0];
    statistic_early1 <= statistic_early2;
    if (segment == 4'd15) begin
      slope_k_early1 <= '0;
    end else begin
      slope_k_early1 <= signed'({1'b0, k_table[segment + 4'd1]}) - signed'({1'b0, k_table[segment]});
    end
  end

  // Table interpolation partial products, stage s0
  // k lies between two table entries, so K[j]·2^12 + 2^11 + slope·u is in 0 to
  // 2^24 - 1 and the rows are added modulo 2^24.
  localparam int CoefficientRows = 13;

  logic [CoefficientRows-1:0][23:0] coefficient_rows;
  logic [23:0] coefficient_sum;
  logic [23:0] coefficient_carry;
  logic [23:0] coefficient_sum_s0;
  logic [23:0] coefficient_carry_s0;
  logic [15:0] statistic_s0;

  assign coefficient_rows[0] = {base_k_early1, 12'h800};

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_position_row
    assign coefficient_rows[bit_index+1] =
        position_early1[bit_index] ? 24'(24'(slope_k_early1) << bit_index) : 24'd0;
  end

  sce_carry_save #(
    .ROWS  (CoefficientRows),
    .WIDTH (24)
  ) u_coefficient_tree (
    .rows  (coefficient_rows),
    .sum   (coefficient_sum),
    .carry (coefficient_carry)
  );

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      coefficient_sum_s0   <= coefficient_sum;
      coefficient_carry_s0 <= coefficient_carry;
      statistic_s0         <= statistic_early1;
    end
  end

  // Coefficient k, stage s1
  logic [23:0] coefficient_total;
  logic [11:0] coefficient_s1;
  logic [15:0] statistic_s1;

  assign coefficient_total = coefficient_sum_s0 + coefficient_carry_s0;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      coefficient_s1 <= coefficient_total[23:12];
      statistic_s1   <= statistic_s0;
    end
  end

  // Weighted coefficient partial products, stage s2
  localparam int WeightRows = 10;

  logic [WeightRows-1:0][21:0] weight_rows;
  logic [21:0] weight_sum;
  logic [21:0] weight_carry;
  logic [21:0] weight_sum_s2;
  logic [21:0] weight_carry_s2;
  logic [15:0] statistic_s2;

  for (genvar bit_index = 0; bit_index < WeightRows; bit_index++) begin : g_angle_row
    assign weight_rows[bit_index] =
        angle_weight[bit_index] ? 22'(22'(coefficient_s1) << bit_index) : 22'd0;
  end

  sce_carry_save #(
    .ROWS  (WeightRows),
    .WIDTH (22)
  ) u_weight_tree (
    .rows  (weight_rows),
    .sum   (weight_sum),
    .carry (weight_carry)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      weight_sum_s2   <= weight_sum;
      weight_carry_s2 <= weight_carry;
      statistic_s2    <= statistic_s1;
    end
  end

  // Weighted coefficient kw, stage s3
  logic [21:0] weight_total;
  logic [11:0] weight_s3;
  logic [15:0] statistic_s3;

  assign weight_total = weight_sum_s2 + weight_carry_s2;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      weight_s3    <= weight_total[21:10];
      statistic_s3 <= statistic_s2;
    end
  end

  // Copy kw for the lanes, stage s4
  // A restart frame reads no statistics, so kw is forced to 0 there to keep
  // the lanes' products known.
  logic [15:0] statistic_s4;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      weight_s4    <= restart_s3 ? 12'd0 : weight_s3;
      statistic_s4 <= statistic_s3;
    end
  end

  // Group sum of covered residuals in carry-save form, stage s5
  // The lanes give 0 for an uncovered pixel. The rows are added modulo 2^22,
  // the width of the region sum. The region's running sum is read here too,
  // a stage before it is updated. That is safe because each region is
  // updated once a sweep and sweeps are at least 32 cycles apart.
  logic [LANES-1:0][21:0] magnitude_rows;
  logic [21:0] group_sum;
  logic [21:0] group_carry;
  logic [21:0] group_sum_s5;
  logic [21:0] group_carry_s5;
  logic        group_hit_s5;
  logic [21:0] region_prior_s5;
  logic        region_prior_hit_s5;
  logic [15:0] statistic_s5;
  logic [21:0] region_sum [Regions];
  logic [Regions-1:0] region_hit;
  logic        band_start;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_magnitude_row
    assign magnitude_rows[lane] = 22'(magnitude_s4[lane]);
  end

  sce_carry_save #(
    .ROWS  (LANES),
    .WIDTH (22)
  ) u_group_tree (
    .rows  (magnitude_rows),
    .sum   (group_sum),
    .carry (group_carry)
  );

  assign band_start = band_row_s4 == 3'd0;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      group_sum_s5        <= group_sum;
      group_carry_s5      <= group_carry;
      group_hit_s5        <= covered_s4 != '0;
      region_prior_s5     <= band_start ? 22'd0 : region_sum[group_s4];
      region_prior_hit_s5 <= !band_start && region_hit[group_s4];
      statistic_s5        <= statistic_s4;
    end
  end

  // Accumulate the region sums, stage s6
  // The rounding half of the filter is taken off the old statistic here, to
  // leave one subtraction for s7.
  logic [21:0] region_total;
  logic        region_any;
  logic [15:0] half;
  logic [15:0] target_s6;
  logic        region_any_s6;
  logic [15:0] statistic_s6;
  logic signed [17:0] statistic_less_half_s6;

  assign region_total = region_prior_s5 + group_sum_s5 + group_carry_s5;
  assign region_any   = region_prior_hit_s5 || group_hit_s5;
  assign half         = filter_shift == 3'd0 ? 16'd0 : 16'(1) << (filter_shift - 3'd1);

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      region_sum[group_s5]   <= region_total;
      region_hit[group_s5]   <= region_any;
      target_s6              <= region_total[21:6];
      region_any_s6          <= region_any;
      statistic_s6           <= statistic_s5;
      statistic_less_half_s6 <= signed'({2'b00, statistic_s5}) - signed'({2'b00, half});
    end
  end

  // Filter difference, rounded and shifted, stage s7
  logic signed [17:0] offset;
  logic signed [17:0] offset_s7;
  logic [15:0]        target_s7;
  logic               region_any_s7;
  logic [15:0]        statistic_s7;

  assign offset = signed'({2'b00, target_s6}) - statistic_less_half_s6;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      offset_s7     <= offset >>> filter_shift;
      target_s7     <= target_s6;
      region_any_s7 <= region_any_s6;
      statistic_s7  <= statistic_s6;
    end
  end

  // Update the statistic, stage s8
  logic [15:0] filtered;

  assign filtered = 16'(signed'({2'b00, statistic_s7}) + offset_s7);

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      if (restart_s7) begin
        statistic_new_s8 <= target_s7;
      end else if (region_any_s7) begin
        statistic_new_s8 <= filtered;
      end else begin
        statistic_new_s8 <= statistic_s7;
      end
    end
  end

  // Gather three statistics of a word, stage s9
  always_ff @(posedge clk) begin
    if (stage_valid[8] && group_s8[1:0] != 2'd3) begin
      statistic_gather_s9[group_s8[1:0]] <= statistic_new_s8;
    end
  end

endmodule
