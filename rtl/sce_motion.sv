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
  input  logic [1:0]             issue_word_index,
  input  logic [8:0]             stage_valid,
  input  logic [4:0]             group_s5,
  input  logic [4:0]             group_s8,
  input  logic [2:0]             band_row_s5,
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
  logic       read_active;
  logic [5:0] read_tick;
  logic [4:0] read_band;
  logic       read_issue;
  logic       read_capture;

  // Word p is read at tick 4p+1, three edges ahead of its first group in s0
  assign read_issue   = read_active && read_tick[1:0] == 2'd1 && read_tick <= 6'd29;
  assign read_capture = read_active && read_tick[1:0] == 2'd3 && read_tick <= 6'd31;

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
      diff_address    <= {read_band, read_tick[4:2]};
    end
  end

  sce_sram_diff u_diff (
    .clk        (clk),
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

  // Select the region statistic, stage s0
  logic [15:0] statistic_s0;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      statistic_s0 <= statistic_word[issue_word_index];
    end
  end

  // Look up the table segment, stage s1
  logic [3:0]         segment;
  logic [11:0]        base_k_s1;
  logic signed [12:0] slope_k_s1;
  logic [11:0]        position_s1;
  logic [15:0]        statistic_s1;

  assign segment = statistic_s0[15:12];

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      base_k_s1    <= k_table[segment];
      position_s1  <= statistic_s0[11:0];
      statistic_s1 <= statistic_s0;
      if (segment == 4'd15) begin
        slope_k_s1 <= '0;
      end else begin
        slope_k_s1 <= signed'({1'b0, k_table[segment + 4'd1]}) - signed'({1'b0, k_table[segment]});
      end
    end
  end

  // Table interpolation partial products, stage s2
  logic signed [19:0] product_low_s2;
  logic signed [19:0] product_high_s2;
  logic [11:0]        base_k_s2;
  logic [15:0]        statistic_s2;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      product_low_s2  <= slope_k_s1 * signed'({1'b0, position_s1[5:0]});
      product_high_s2 <= slope_k_s1 * signed'({1'b0, position_s1[11:6]});
      base_k_s2       <= base_k_s1;
      statistic_s2    <= statistic_s1;
    end
  end

  // Coefficient k, stage s3
  logic [11:0] coefficient;
  logic [11:0] coefficient_s3;
  logic [15:0] statistic_s3;

  assign coefficient = 12'((signed'({2'b00, base_k_s2, 12'h800})
                          + 26'(product_low_s2)
                          + (26'(product_high_s2) <<< 6)) >>> 12);

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      coefficient_s3 <= coefficient;
      statistic_s3   <= statistic_s2;
    end
  end

  // Weighted coefficient kw, stage s4
  // A restart frame reads no statistics, so kw is forced to 0 there to keep
  // the lanes' products known.
  logic [11:0] weighted;
  logic [15:0] statistic_s4;

  assign weighted = 12'((22'(coefficient_s3) * 22'(angle_weight)) >> 10);

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      weight_s4    <= restart_s3 ? 12'd0 : weighted;
      statistic_s4 <= statistic_s3;
    end
  end

  // Half-group sums of covered residuals, stage s5
  // The lanes give 0 for an uncovered pixel. The two halves are added in s6
  // together with the accumulator, to keep the adder tree out of one stage.
  localparam int HalfLanes = LANES / 2;

  logic [17:0] low_sum;
  logic [17:0] high_sum;
  logic [17:0] low_sum_s5;
  logic [17:0] high_sum_s5;
  logic        group_hit_s5;
  logic [15:0] statistic_s5;

  always_comb begin
    low_sum  = '0;
    high_sum = '0;
    for (int lane = 0; lane < HalfLanes; lane++) begin
      low_sum  = low_sum + 18'(magnitude_s4[lane]);
      high_sum = high_sum + 18'(magnitude_s4[lane + HalfLanes]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      low_sum_s5   <= low_sum;
      high_sum_s5  <= high_sum;
      group_hit_s5 <= covered_s4 != '0;
      statistic_s5 <= statistic_s4;
    end
  end

  // Accumulate the region sums, stage s6
  logic [21:0] region_sum [Regions];
  logic [Regions-1:0] region_hit;
  logic        band_start;
  logic [21:0] region_total;
  logic        region_any;
  logic [15:0] target_s6;
  logic        region_any_s6;
  logic [15:0] statistic_s6;

  assign band_start   = band_row_s5 == 3'd0;
  assign region_total = (band_start ? 22'd0 : region_sum[group_s5]) + 22'(low_sum_s5) + 22'(high_sum_s5);
  assign region_any   = (!band_start && region_hit[group_s5]) || group_hit_s5;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      region_sum[group_s5] <= region_total;
      region_hit[group_s5] <= region_any;
      target_s6            <= region_total[21:6];
      region_any_s6        <= region_any;
      statistic_s6         <= statistic_s5;
    end
  end

  // Filter difference with rounding offset, stage s7
  logic [15:0]        half;
  logic signed [17:0] offset_s7;
  logic [15:0]        target_s7;
  logic               region_any_s7;
  logic [15:0]        statistic_s7;

  assign half   = filter_shift == 3'd0 ? 16'd0 : 16'(1) << (filter_shift - 3'd1);

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      offset_s7     <= signed'({2'b00, target_s6}) - signed'({2'b00, statistic_s6}) + signed'({2'b00, half});
      target_s7     <= target_s6;
      region_any_s7 <= region_any_s6;
      statistic_s7  <= statistic_s6;
    end
  end

  // Update the statistic, stage s8
  logic [15:0] filtered;

  assign filtered = 16'(signed'({2'b00, statistic_s7}) + (offset_s7 >>> filter_shift));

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
