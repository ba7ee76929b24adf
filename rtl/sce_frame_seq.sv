// Frame sequencer

module sce_frame_seq (
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_next,
  input  logic              frame_start,
  input  logic              rst_ring_n,
  output logic              request,
  input  logic              acknowledge,
  input  logic [8:0][9:0]   held_weight,
  input  logic [8:0][15:0]  held_offset,
  input  logic [8:0][15:0]  held_slope,
  input  logic [8:0][7:0]   held_low,
  input  logic [8:0][7:0]   held_high,
  input  logic [3:0]        held_angle_count,
  input  logic [2:0]        held_filter_shift,
  input  logic [15:0]       held_origin,
  input  logic [15:0][11:0] held_k_table,
  input  logic              held_valid,
  input  logic [1:0]        held_events,
  input  logic              receiver_idle,
  input  logic              receiver_open,
  input  logic              receiver_has_beats,
  input  logic              rowbuf_busy,
  input  logic              rowbuf_active,
  input  logic              pipeline_busy,
  input  logic              first_beat,
  input  logic [3:0]        first_angle,
  input  logic [5:1]        error_event,
  input  logic              final_row_launch,
  output logic              engine_running,
  output logic              start_pending,
  output logic              frame_open,
  output logic              frame_drop,
  output logic              frame_abort,
  output logic              restart,
  output logic [6:0]        error_flags,
  output logic [3:0]        angle_count,
  output logic [2:0]        filter_shift,
  output logic [15:0]       origin,
  output logic [15:0][11:0] k_table,
  output logic [9:0]        angle_weight,
  output logic [15:0]       angle_offset,
  output logic [15:0]       angle_slope,
  output logic [7:0]        angle_low,
  output logic [7:0]        angle_high
);

  // Register the frame start
  logic frame_start_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_start_in <= 1'b0;
    end else begin
      frame_start_in <= frame_start;
    end
  end

  // Crossing synchronizers
  logic acknowledge_sync;
  logic ring_reset_sync;
  logic ring_in_reset;

  sce_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sce_sync u_ring_reset_sync (
    .clk      (clk),
    .data_in  (rst_ring_n),
    .data_out (ring_reset_sync)
  );

  assign ring_in_reset = !ring_reset_sync;

  // Engine clock enable
  // The gate stands at the root of the clock tree, so its enable is taken
  // straight from a register of its own, never through the reset's buffer
  // tree. The register also holds the reset of the next cycle, so the gate
  // stays open through reset as before.
  always_ff @(posedge clk) begin
    engine_running <= reset_next || reset || frame_start_in || start_pending || rowbuf_active
                      || pipeline_busy;
  end

  // Exchange and frame opening
  logic ready;
  logic copy;
  logic raise;
  logic skip;
  logic exchange_skip;
  logic acknowledge_seen_low;
  logic shadow_valid;

  // Wait after a core reset
  // A request that the reset cuts may already have been sampled by the ring,
  // which then raises the acknowledge and lowers it again up to three
  // clk_ring cycles (12 ns) after the request fell. The acknowledge is judged
  // low only after this wait, so that such an exchange has ended before a new
  // request rises. Between the request falling and the first acknowledge
  // sample that counts lie at least 29 cycles (7 of the reset, 24 of the
  // wait, less the synchronizer's two): 18.1 ns at 625 ps, 19.7 ns at 678 ps.
  localparam logic [4:0] ResetWait = 5'd24;

  logic [4:0] reset_wait;
  logic       reset_wait_over;

  assign reset_wait_over = reset_wait == ResetWait;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_wait <= '0;
    end else if (!reset_wait_over) begin
      reset_wait <= reset_wait + 5'd1;
    end
  end

  assign ready       = start_pending && receiver_idle && !rowbuf_busy && !pipeline_busy && engine_running;
  assign copy        = request && acknowledge_sync && !ring_in_reset && ready;
  assign frame_open  = ready && (copy || exchange_skip);
  assign frame_drop  = frame_open && !(shadow_valid || (copy && held_valid));
  assign raise       = start_pending && !request && !exchange_skip && acknowledge_seen_low
                    && !acknowledge_sync && !ring_in_reset;
  assign skip        = start_pending && !exchange_skip && ring_in_reset;
  assign frame_abort = frame_start_in && receiver_open && receiver_has_beats && engine_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending        <= 1'b0;
      request              <= 1'b0;
      exchange_skip        <= 1'b0;
      acknowledge_seen_low <= 1'b0;
    end else begin
      if (!acknowledge_sync && reset_wait_over) begin
        acknowledge_seen_low <= 1'b1;
      end
      if (frame_open) begin
        start_pending <= 1'b0;
        request       <= 1'b0;
        exchange_skip <= 1'b0;
      end else begin
        if (frame_start_in && !(receiver_open && !receiver_has_beats)) begin
          start_pending <= 1'b1;
        end
        if (skip) begin
          request       <= 1'b0;
          exchange_skip <= 1'b1;
        end else if (raise) begin
          request <= 1'b1;
        end
      end
    end
  end

  // Shadow registers
  logic [8:0][9:0]  shadow_weight;
  logic [8:0][15:0] shadow_offset;
  logic [8:0][15:0] shadow_slope;
  logic [8:0][7:0]  shadow_low;
  logic [8:0][7:0]  shadow_high;

  // Copy only in the cycle enabled by the synchronized acknowledge
  always_ff @(posedge clk) begin
    if (copy && held_valid) begin
      shadow_weight <= held_weight;
      shadow_offset <= held_offset;
      shadow_slope  <= held_slope;
      shadow_low    <= held_low;
      shadow_high   <= held_high;
      angle_count   <= held_angle_count;
      filter_shift  <= held_filter_shift;
      origin        <= held_origin;
      k_table       <= held_k_table;
    end
  end

  // Track restart, shadow valid and error flags
  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_valid <= 1'b0;
      restart      <= 1'b1;
      error_flags  <= '0;
    end else begin
      if (copy && held_valid) begin
        shadow_valid <= 1'b1;
      end
      if (copy && held_events[0]) begin
        restart <= 1'b1;
      end else if (final_row_launch) begin
        restart <= 1'b0;
      end
      error_flags <= ((copy && held_events[1]) ? 7'd0 : error_flags)
                   | {frame_drop, error_event, frame_abort};
    end
  end

  // Take the frame angle on its first beat
  // An index of 9 or more drops the frame, so it is clamped to the last angle
  // to keep the table read in range.
  logic [3:0] angle_index;

  assign angle_index = first_angle > 4'd8 ? 4'd8 : first_angle;

  always_ff @(posedge clk) begin
    if (first_beat) begin
      angle_weight <= shadow_weight[angle_index];
      angle_offset <= shadow_offset[angle_index];
      angle_slope  <= shadow_slope[angle_index];
      angle_low    <= shadow_low[angle_index];
      angle_high   <= shadow_high[angle_index];
    end
  end

endmodule
