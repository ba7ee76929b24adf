// Row sample aligner

module sce_aligner #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   frame_begin,
  input  logic [15:0]            origin,
  input  logic [15:0]            angle_offset,
  input  logic [15:0]            angle_slope,
  input  logic [7:0]             angle_low,
  input  logic [7:0]             angle_high,
  input  logic                   launch,
  input  logic                   launch_sram,
  output logic [13:0]            launch_word,
  output logic                   launch_phase_high,
  input  logic [1:0]             window_load,
  input  logic [1:0]             window_slot,
  input  logic [1:0]             window_zero,
  input  logic [1:0][255:0]      read_data,
  input  logic                   issue_valid,
  input  logic [4:0]             issue_group,
  input  logic                   issue_sram,
  output logic [7:0]             fraction_s1,
  output logic [LANES-1:0][15:0] sample_s1,
  output logic [LANES-1:0][16:0] difference_s1,
  output logic [LANES-1:0]       covered_s1
);

  localparam int WindowSamples = 32;

  // Accumulate the row base
  logic        frame_begin_q;
  logic [25:0] row_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_begin_q <= 1'b0;
    end else begin
      frame_begin_q <= frame_begin;
    end
  end

  // The angle registers are loaded on the first beat itself, so the base is
  // set one cycle later.
  always_ff @(posedge clk) begin
    if (frame_begin_q) begin
      row_base <= 26'(signed'(origin)) + 26'(signed'(angle_offset));
    end else if (launch) begin
      row_base <= row_base + 26'(signed'(angle_slope));
    end
  end

  assign launch_word  = row_base[25:12];
  assign launch_phase_high = row_base[11];

  // Keep the sweep parameters per row SRAM
  logic signed [19:0] row_shift;
  logic        [11:0] sweep_position [2];
  logic signed [19:0] sweep_low [2];
  logic signed [19:0] sweep_high [2];

  assign row_shift = 20'(signed'(row_base[25:8]));

  always_ff @(posedge clk) begin
    if (launch) begin
      sweep_position[launch_sram] <= row_base[11:0];
      sweep_low[launch_sram]  <= row_shift - signed'({12'd0, angle_low});
      sweep_high[launch_sram] <= signed'({12'd0, angle_high}) - 20'sd1 - row_shift;
    end
  end

  // Issue the group, stage s0
  logic                valid_s0;
  logic [7:0]          fraction_s0;
  logic signed [19:0]  low_margin_s0;
  logic signed [19:0]  high_margin_s0;
  logic [11:0]         issue_position;
  logic signed [19:0]  group_offset;

  assign issue_position = sweep_position[issue_sram];
  assign group_offset = signed'({12'd0, issue_group, 3'b000});

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s0 <= 1'b0;
    end else begin
      valid_s0 <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      fraction_s0    <= issue_position[7:0];
      low_margin_s0  <= sweep_low[issue_sram] + group_offset;
      high_margin_s0 <= sweep_high[issue_sram] - group_offset;
    end
  end

  // Load the window, stage s0
  // The last read of a sweep and the first reads of the next one fall on the
  // same edges, so each row SRAM fills a two-word window of its own.
  logic [255:0] window_s0 [2][2];

  for (genvar sram = 0; sram < 2; sram++) begin : g_window
    always_ff @(posedge clk) begin
      if (window_load[sram]) begin
        window_s0[sram][window_slot[sram]] <= window_zero[sram] ? 256'd0 : read_data[sram];
      end
    end
  end

  // Decode the window select of each tap, stage s0
  // Tap n takes window sample (n + rotation) mod 32 of the issuing SRAM, and
  // the last tap gives the last lane its s[i+1]. The selects are decoded
  // one-hot before the edge and registered per tap, so the mux after the
  // window is a single AND-OR with light select loads.
  localparam int Taps = LANES + 1;

  logic [4:0]                           rotation;
  logic [WindowSamples-1:0]             rotation_decoded;
  logic [Taps-1:0][2*WindowSamples-1:0] tap_select_s0;

  assign rotation = {issue_group[1:0], 3'b000} + {1'b0, issue_position[11:8]};

  always_comb begin
    for (int index = 0; index < WindowSamples; index++) begin
      rotation_decoded[index] = rotation == 5'(index);
    end
  end

  for (genvar tap = 0; tap < Taps; tap++) begin : g_tap_select
    logic [WindowSamples-1:0] tap_decoded;

    always_comb begin
      for (int index = 0; index < WindowSamples; index++) begin
        tap_decoded[index] = rotation_decoded[(index + WindowSamples - tap) % WindowSamples];
      end
    end

    always_ff @(posedge clk) begin
      if (issue_valid) begin
        tap_select_s0[tap] <= issue_sram ? {tap_decoded, {WindowSamples{1'b0}}}
                                         : {{WindowSamples{1'b0}}, tap_decoded};
      end
    end
  end

  // Pick each tap's sample from both windows
  logic [2*WindowSamples-1:0][15:0] window_sample;
  logic [Taps-1:0][15:0]            tap_sample;

  for (genvar sram = 0; sram < 2; sram++) begin : g_window_sample
    for (genvar index = 0; index < WindowSamples; index++) begin : g_index
      assign window_sample[sram*WindowSamples+index] = window_s0[sram][index/16][16*(index%16) +: 16];
    end
  end

  always_comb begin
    for (int tap = 0; tap < Taps; tap++) begin
      tap_sample[tap] = '0;
      for (int index = 0; index < 2 * WindowSamples; index++) begin
        tap_sample[tap] = tap_sample[tap] | (window_sample[index] & {16{tap_select_s0[tap][index]}});
      end
    end
  end

  // Select s[i] and s[i+1], difference and coverage, stage s1
  always_ff @(posedge clk) begin
    if (valid_s0) begin
      fraction_s1 <= fraction_s0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_select
    logic low_covered;
    logic high_covered;

    assign low_covered  = (low_margin_s0 + 20'(lane)) >= 20'sd0;
    assign high_covered = (high_margin_s0 - 20'(lane)) >= 20'sd0;

    always_ff @(posedge clk) begin
      if (valid_s0) begin
        sample_s1[lane]     <= tap_sample[lane];
        difference_s1[lane] <= {1'b0, tap_sample[lane+1]} - {1'b0, tap_sample[lane]};
        covered_s1[lane]    <= low_covered && high_covered;
      end
    end
  end

endmodule
