// Row buffer and sweep scheduler

module sce_rowbuf (
  input  logic              clk,
  input  logic              clk_engine,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              engine_running,
  input  logic              si_valid,
  output logic              si_ready,
  input  logic [127:0]      si_data,
  input  logic [7:0]        si_row,
  input  logic              si_last,
  input  logic [3:0]        si_angle,
  input  logic              start_pending,
  input  logic              frame_open,
  input  logic              frame_drop,
  input  logic              frame_abort,
  input  logic [3:0]        angle_count,
  input  logic              restart,
  output logic              receiver_idle,
  output logic              receiver_open,
  output logic              receiver_has_beats,
  output logic              first_beat,
  output logic [3:0]        first_angle,
  output logic [5:1]        error_event,
  output logic              final_row_launch,
  output logic              busy,
  output logic              active,
  input  logic [13:0]       launch_word,
  input  logic              launch_phase_high,
  output logic              launch,
  output logic              launch_sram,
  output logic [4:0]        launch_band,
  output logic              launch_restart,
  output logic              issue_valid,
  output logic [4:0]        issue_group,
  output logic              issue_sram,
  output logic [7:0]        issue_row,
  output logic              issue_restart,
  output logic [1:0]        window_load,
  output logic [1:0]        window_slot,
  output logic [1:0]        window_zero,
  output logic [1:0][255:0] read_data
);

  localparam int Slots        = 8;
  localparam int LastRow      = 255;
  localparam int DrainCycles  = 12;
  localparam int SweepSpacing = 32;

  // Input port registers and skid
  logic         input_valid;
  logic [127:0] input_data;
  logic [7:0]   input_row;
  logic         input_last;
  logic [3:0]   input_angle;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [7:0]   skid_row;
  logic         skid_last;
  logic [3:0]   skid_angle;
  logic         take;
  logic         consume;
  logic         input_remains;
  logic         skid_remains;
  logic         skid_next;
  logic         input_next;

  assign take          = si_valid && si_ready;
  assign input_remains = input_valid && !(consume && !skid_valid);
  assign skid_remains  = skid_valid && !consume;
  assign skid_next     = skid_remains || (take && input_remains);
  assign input_next    = take || input_remains;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      skid_valid  <= 1'b0;
      si_ready    <= 1'b0;
    end else begin
      input_valid <= input_next;
      skid_valid  <= skid_next;
      si_ready    <= !(input_next && skid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      input_data  <= si_data;
      input_row   <= si_row;
      input_last  <= si_last;
      input_angle <= si_angle;
    end
    if (take && input_remains) begin
      skid_data  <= input_data;
      skid_row   <= input_row;
      skid_last  <= input_last;
      skid_angle <= input_angle;
    end
  end

  // Pick the oldest beat
  logic         head_valid;
  logic [127:0] head_data;
  logic [7:0]   head_row;
  logic         head_last;
  logic [3:0]   head_angle;

  assign head_valid = skid_valid || input_valid;
  assign head_data  = skid_valid ? skid_data  : input_data;
  assign head_row   = skid_valid ? skid_row   : input_row;
  assign head_last  = skid_valid ? skid_last  : input_last;
  assign head_angle = skid_valid ? skid_angle : input_angle;

  // Receiver state
  typedef enum logic [1:0] {
    ReceiverIdle,
    ReceiverOpen,
    ReceiverDiscard
  } receiver_state_t;

  receiver_state_t receiver_state;
  receiver_state_t receiver_next;
  logic            has_beats;
  logic [7:0]      expected_row;
  logic [4:0]      beat_index;
  logic            passed_row_zero;
  logic [3:0]      slots_used;
  logic            room;

  assign room = slots_used != 4'(Slots);

  // Decide on the head beat
  logic angle_bad;
  logic row_bad;
  logic beat_good;
  logic row_done;
  logic frame_done;
  logic new_frame_beat;
  logic drop_partial;

  assign angle_bad      = !has_beats && (head_angle >= angle_count || head_angle >= 4'd9);
  assign row_bad        = head_row != expected_row;
  assign row_done       = beat_index == 5'd31;
  assign frame_done     = row_done && expected_row == 8'(LastRow);
  assign new_frame_beat = start_pending && passed_row_zero && head_row == 8'd0;

  always_comb begin
    consume       = 1'b0;
    beat_good     = 1'b0;
    drop_partial  = 1'b0;
    error_event   = '0;
    first_beat    = 1'b0;
    receiver_next = receiver_state;
    if (engine_running && head_valid) begin
      case (receiver_state)
        ReceiverIdle: begin
          if (!start_pending) begin
            consume        = 1'b1;
            error_event[3] = 1'b1;
          end
        end
        ReceiverOpen: begin
          if (frame_abort) begin
            consume = 1'b0;
          end else if (angle_bad) begin
            consume        = 1'b1;
            error_event[5] = 1'b1;
            receiver_next  = head_last ? ReceiverIdle : ReceiverDiscard;
          end else if (row_bad) begin
            consume        = 1'b1;
            drop_partial   = 1'b1;
            error_event[1] = 1'b1;
            receiver_next  = head_last ? ReceiverIdle : ReceiverDiscard;
          end else if (room || beat_index != 5'd0) begin
            consume    = 1'b1;
            beat_good  = 1'b1;
            first_beat = !has_beats;
            if (frame_done) begin
              error_event[4] = !head_last;
              receiver_next  = ReceiverIdle;
            end else if (head_last) begin
              drop_partial   = !row_done;
              error_event[2] = 1'b1;
              receiver_next  = ReceiverIdle;
            end
          end
        end
        ReceiverDiscard: begin
          if (new_frame_beat) begin
            receiver_next = ReceiverIdle;
          end else begin
            consume = 1'b1;
            if (head_last) begin
              receiver_next = ReceiverIdle;
            end
          end
        end
        default: begin
          receiver_next = ReceiverIdle;
        end
      endcase
    end
    if (engine_running && frame_abort && receiver_state == ReceiverOpen) begin
      drop_partial  = 1'b1;
      receiver_next = ReceiverDiscard;
    end
    if (engine_running && frame_open) begin
      receiver_next = frame_drop ? ReceiverDiscard : ReceiverOpen;
    end
  end

  assign first_angle        = head_angle;
  assign receiver_idle      = receiver_state == ReceiverIdle;
  assign receiver_open      = receiver_state == ReceiverOpen;
  assign receiver_has_beats = has_beats;

  always_ff @(posedge clk_engine) begin
    if (reset) begin
      receiver_state  <= ReceiverIdle;
      has_beats       <= 1'b0;
      expected_row    <= '0;
      beat_index      <= '0;
      passed_row_zero <= 1'b0;
    end else begin
      receiver_state <= receiver_next;
      if (frame_open) begin
        has_beats       <= 1'b0;
        expected_row    <= '0;
        beat_index      <= '0;
        passed_row_zero <= 1'b0;
      end else begin
        if (beat_good) begin
          has_beats  <= 1'b1;
          beat_index <= beat_index + 5'd1;
          if (row_done) begin
            expected_row <= expected_row + 8'd1;
          end
        end
        if (drop_partial) begin
          beat_index <= '0;
        end
        if (receiver_state == ReceiverOpen && receiver_next == ReceiverDiscard) begin
          passed_row_zero <= expected_row != 8'd0 || (consume && head_row != 8'd0);
        end else if (receiver_state == ReceiverDiscard && consume && head_row != 8'd0) begin
          passed_row_zero <= 1'b1;
        end
      end
    end
  end

  // Row-slot writer
  logic [127:0] beat_low;
  logic [2:0]   write_slot;
  logic         word_ready;
  logic [255:0] word_data;
  logic [5:0]   word_address;
  logic         word_sram;
  logic         word_last;

  assign word_ready   = beat_good && beat_index[0];
  assign word_data    = {head_data, beat_low};
  assign word_address = {write_slot[2:1], beat_index[4:1]};
  assign word_sram    = write_slot[0];
  assign word_last    = row_done;

  always_ff @(posedge clk_engine) begin
    if (beat_good && !beat_index[0]) begin
      beat_low <= head_data;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (reset) begin
      write_slot <= '0;
    end else if (beat_good && row_done) begin
      write_slot <= write_slot + 3'd1;
    end
  end

  // Hold a word that meets a read
  logic         hold_valid;
  logic [255:0] hold_data;
  logic [5:0]   hold_address;
  logic         hold_sram;
  logic         hold_last;

  // Sweep read contexts, one per row SRAM
  logic [1:0]       context_active;
  logic [1:0][5:0]  context_tick;
  logic [1:0][13:0] context_word;
  logic [1:0]       context_phase_high;
  logic [1:0][1:0]  context_slot;
  logic [1:0][7:0]  context_row;
  logic [1:0]       context_restart;
  logic [1:0]       context_parity;
  logic [1:0]       read_event;
  logic [1:0]       read_in_range;
  logic [1:0]       group_event;
  logic [1:0]       release_event;
  logic [1:0]       finish_event;

  for (genvar sram = 0; sram < 2; sram++) begin : g_context_events
    logic [5:0] tick;

    assign tick = context_tick[sram];

    // Word j is read at tick 2j (phase 8 to 15) or 2j+1 (phase 0 to 7)
    assign read_event[sram]    = context_active[sram]
                               && tick[0] != context_phase_high[sram]
                               && tick <= 6'd33;
    assign read_in_range[sram] = context_word[sram][13:4] == 10'd0;
    assign group_event[sram]   = context_active[sram] && tick >= 6'd4 && tick <= 6'd35;
    assign release_event[sram] = context_active[sram] && tick == 6'd34;
    assign finish_event[sram]  = context_active[sram] && tick == 6'd35;
  end

  // Give reads priority over writes
  logic write_from_hold;
  logic write_from_word;
  logic hold_load;
  logic row_written;

  assign write_from_hold = hold_valid && !(read_event[hold_sram] && read_in_range[hold_sram]);
  assign write_from_word = word_ready && !write_from_hold
                        && !(read_event[word_sram] && read_in_range[word_sram]);
  assign hold_load       = word_ready && !write_from_word;
  assign row_written     = (write_from_hold && hold_last) || (write_from_word && word_last);

  always_ff @(posedge clk_engine) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !write_from_hold);
    end
  end

  always_ff @(posedge clk_engine) begin
    if (hold_load) begin
      hold_data    <= word_data;
      hold_address <= word_address;
      hold_sram    <= word_sram;
      hold_last    <= word_last;
    end
  end

  // Row SRAM port registers
  logic [1:0]      row_enable;
  logic [1:0]      row_write;
  logic [1:0][5:0] row_address;
  logic [255:0]    row_write_data;

  always_ff @(posedge clk_engine) begin
    if (reset) begin
      row_enable <= '0;
      row_write  <= '0;
    end else begin
      for (int sram = 0; sram < 2; sram++) begin
        row_enable[sram] <= (read_event[sram] && read_in_range[sram])
                          || (write_from_hold && hold_sram == 1'(sram))
                          || (write_from_word && word_sram == 1'(sram));
        row_write[sram]  <= !(read_event[sram] && read_in_range[sram]);
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    for (int sram = 0; sram < 2; sram++) begin
      if (read_event[sram] && read_in_range[sram]) begin
        row_address[sram] <= {context_slot[sram], context_word[sram][3:0]};
      end else if (write_from_hold && hold_sram == 1'(sram)) begin
        row_address[sram] <= hold_address;
      end else if (write_from_word && word_sram == 1'(sram)) begin
        row_address[sram] <= word_address;
      end
    end
    if (write_from_hold) begin
      row_write_data <= hold_data;
    end else if (write_from_word) begin
      row_write_data <= word_data;
    end
  end

  for (genvar sram = 0; sram < 2; sram++) begin : g_sram
    sce_sram_row u_sram (
      .clk        (clk_engine),
      .reset      (reset),
      .scan_en    (scan_en),
      .enable     (row_enable[sram]),
      .write      (row_write[sram]),
      .address    (row_address[sram]),
      .write_data (row_write_data),
      .read_data  (read_data[sram])
    );
  end

  // Window load pipeline, two edges behind the address
  logic [1:0] window_pending;
  logic [1:0] window_pending_slot;
  logic [1:0] window_pending_zero;

  always_ff @(posedge clk_engine) begin
    if (reset) begin
      window_pending <= '0;
      window_load    <= '0;
    end else begin
      window_pending <= read_event;
      window_load    <= window_pending;
    end
  end

  always_ff @(posedge clk_engine) begin
    window_pending_slot <= context_parity;
    window_pending_zero <= ~read_in_range;
    window_slot         <= window_pending_slot;
    window_zero         <= window_pending_zero;
  end

  // Schedule the sweeps
  // A sweep is committed at T-6, so that the address of its first read can
  // be registered at T-5. Context tick u then stands for edge T+u-5.
  logic [3:0] rows_ready;
  logic [2:0] sweep_slot;
  logic [7:0] sweep_row;
  logic [5:0] launch_gap;
  logic       phase;
  logic [3:0] drain_count;

  assign launch = rows_ready != 4'd0 && launch_gap >= 6'(SweepSpacing) && !phase
               && !context_active[sweep_slot[0]];
  assign launch_sram      = sweep_slot[0];
  assign launch_band      = sweep_row[7:3];
  assign launch_restart   = restart;
  assign final_row_launch = launch && sweep_row == 8'(LastRow);

  always_ff @(posedge clk_engine) begin
    if (reset) begin
      rows_ready  <= '0;
      sweep_slot  <= '0;
      sweep_row   <= '0;
      launch_gap  <= 6'(SweepSpacing);
      phase       <= 1'b0;
      drain_count <= '0;
    end else begin
      phase      <= !phase;
      rows_ready <= rows_ready + 4'(row_written) - 4'(launch);
      if (launch) begin
        sweep_slot <= sweep_slot + 3'd1;
        launch_gap <= 6'd1;
      end else if (launch_gap < 6'(SweepSpacing)) begin
        launch_gap <= launch_gap + 6'd1;
      end
      if (frame_open) begin
        sweep_row <= '0;
      end else if (launch) begin
        sweep_row <= sweep_row + 8'd1;
      end
      if (finish_event != 2'b00) begin
        drain_count <= 4'(DrainCycles);
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
    end
  end

  // Count the slots in use
  logic allocate;

  assign allocate = beat_good && beat_index == 5'd0;

  always_ff @(posedge clk_engine) begin
    if (reset) begin
      slots_used <= '0;
    end else begin
      slots_used <= slots_used + 4'(allocate) - 4'(drop_partial && (beat_index != 5'd0 || allocate))
                  - 4'(release_event[0]) - 4'(release_event[1]);
    end
  end

  // Start and step the contexts
  for (genvar sram = 0; sram < 2; sram++) begin : g_context
    logic launch_here;

    assign launch_here = launch && launch_sram == 1'(sram);

    always_ff @(posedge clk_engine) begin
      if (reset) begin
        context_active[sram] <= 1'b0;
        context_tick[sram]   <= '0;
      end else if (launch_here) begin
        context_active[sram] <= 1'b1;
        context_tick[sram]   <= '0;
      end else if (context_active[sram]) begin
        context_active[sram] <= !finish_event[sram];
        context_tick[sram]   <= context_tick[sram] + 6'd1;
      end
    end

    always_ff @(posedge clk_engine) begin
      if (launch_here) begin
        context_word[sram]       <= launch_word;
        context_phase_high[sram] <= launch_phase_high;
        context_slot[sram]       <= sweep_slot[2:1];
        context_row[sram]        <= sweep_row;
        context_restart[sram]    <= restart;
        context_parity[sram]     <= 1'b0;
      end else if (read_event[sram]) begin
        context_word[sram]   <= context_word[sram] + 14'd1;
        context_parity[sram] <= !context_parity[sram];
      end
    end
  end

  // Group issue into stage s0
  assign issue_valid   = group_event != 2'b00;
  assign issue_sram    = group_event[1];
  assign issue_group   = 5'(context_tick[issue_sram] - 6'd4);
  assign issue_row     = context_row[issue_sram];
  assign issue_restart = context_restart[issue_sram];

  assign busy   = rows_ready != 4'd0 || slots_used != 4'd0 || hold_valid
               || context_active != 2'b00 || drain_count != 4'd0;
  assign active = busy || take || head_valid || !receiver_idle;

endmodule
