// SCE top-level testbench

`timescale 1ns/1ps

module sce_tb;
  import sce_tb_pkg::*;

  // Design ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         si_valid = 1'b0;
  logic         si_ready;
  logic [127:0] si_data = '0;
  logic [7:0]   si_row = '0;
  logic         si_last = 1'b0;
  logic [3:0]   si_angle = '0;
  logic         frame_start = 1'b0;
  logic         co_valid;
  logic [127:0] co_data;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_core_in = '0;
  logic [7:0]   scan_core_out;
  logic         scan_ring_in = 1'b0;
  logic         scan_ring_out;

  sce dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .si_valid       (si_valid),
    .si_ready       (si_ready),
    .si_data        (si_data),
    .si_row         (si_row),
    .si_last        (si_last),
    .si_angle       (si_angle),
    .frame_start    (frame_start),
    .co_valid       (co_valid),
    .co_data        (co_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_core_in   (scan_core_in),
    .scan_core_out  (scan_core_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );

  localparam int FRAME_BEATS = 8192;
  localparam int FRAME_CYCLES_LIMIT = 8320;
  localparam longint QUIET_CYCLES = 200;
  localparam int RESET_CYCLES = 8;

  // Reset windows. The pins pass a two-stage synchronizer and a reset
  // register, so the bench judges no port in the first edges after the pin
  // falls, and makes its first access in the cycle after the third edge
  // after release.
  localparam int ENTRY_EDGES = 4;
  localparam int EXIT_EDGES = 3;

  string test_name;
  int    seed_value;
  real   core_period = 0.678;
  real   ring_period = 4.0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  // Stop the calling process too, because $finish takes effect only at the end of the time step
  bit failed = 1'b0;

  task automatic fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (core cycle %0d, %0t)", reason, core_cycle, $realtime);
    failed = 1'b1;
    $finish;
    forever
      @(posedge clk_core);
  endtask

  function automatic void note(string text);
    $display("[%0d] %s", core_cycle, text);
  endfunction

  // Watchdog
  longint watchdog_cycles = 600000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (core_cycle >= watchdog_cycles);
    fail($sformatf("watchdog after %0d core cycles", watchdog_cycles));
  end

  // Reset bookkeeping
  longint core_assert_cycle = 0;
  longint core_release_cycle = -100;
  longint ring_assert_cycle = 0;
  longint ring_release_cycle = -100;
  bit     core_reset_seen = 1'b0;
  bit     ring_reset_seen = 1'b0;

  function automatic bit core_in_window();
    if (rst_core_n === 1'b0)
      return core_cycle >= core_assert_cycle + longint'(ENTRY_EDGES);
    return core_cycle <= core_release_cycle + longint'(EXIT_EDGES);
  endfunction

  function automatic bit ring_in_window();
    if (rst_ring_n === 1'b0)
      return ring_cycle >= ring_assert_cycle + longint'(ENTRY_EDGES);
    return ring_cycle <= ring_release_cycle + longint'(EXIT_EDGES) - 1;
  endfunction

  function automatic bit ring_uncertain();
    return rst_ring_n === 1'b0 || ring_cycle <= ring_release_cycle + longint'(EXIT_EDGES) - 1;
  endfunction

  // Output checking
  expect_t     expects[$];
  bit          frame_sent[int];
  longint      frame_start_cycle[int];
  logic [31:0] row_crc;
  int          row_beats = 0;
  longint      last_beat_cycle = 0;
  longint      last_co_cycle = 0;
  int          rows_checked = 0;
  int          worst_frame_cycles = 0;
  bit          measure_frames = 1'b0;

  always @(negedge clk_core) begin
    watch_opening();
    if (core_reset_seen && !core_in_window()) begin
      if ($isunknown(co_valid))
        fail("co_valid unknown");
      if ($isunknown(si_ready))
        fail("si_ready unknown");
    end
    if (core_reset_seen && core_in_window()) begin
      if (si_ready !== 1'b0)
        fail("si_ready not low in or right after core reset");
      if (co_valid !== 1'b0)
        fail("co_valid not low in or right after core reset");
    end
    if (co_valid === 1'b1 && core_reset_seen)
      take_output_beat();
  end

  task automatic take_output_beat();
    logic [31:0] checksum;
    expect_t     head;
    if ($isunknown(co_data))
      fail("co_data unknown with co_valid");
    last_co_cycle = core_cycle;
    if (row_beats == 0) begin
      if (expects.size() == 0)
        fail("co_valid with no row expected");
      row_crc = 32'hFFFFFFFF;
    end else if (core_cycle != last_beat_cycle + 1) begin
      fail($sformatf("groups of frame %0d row %0d not on consecutive cycles (group %0d after a gap of %0d)",
                     expects[0].frame, expects[0].row, row_beats, core_cycle - last_beat_cycle));
    end
    row_crc = crc_beat(row_crc, co_data);
    last_beat_cycle = core_cycle;
    row_beats++;
    if (row_beats < 32)
      return;
    row_beats = 0;
    head = expects.pop_front();
    checksum = ~row_crc;
    if (checksum !== head.checksum)
      fail($sformatf("frame %0d row %0d checksum %08h, expected %08h", head.frame, head.row, checksum,
                     head.checksum));
    rows_checked++;
    if (expects.size() == 0 || expects[0].frame != head.frame) begin
      int cycles;
      cycles = int'(core_cycle - frame_start_cycle[head.frame]);
      note($sformatf("frame %0d complete through row %0d, %0d cycles from its frame start", head.frame,
                     head.row, cycles));
      if (measure_frames) begin
        if (cycles > worst_frame_cycles)
          worst_frame_cycles = cycles;
        if (head.row == 255 && cycles > FRAME_CYCLES_LIMIT)
          fail($sformatf("frame %0d took %0d cycles, limit %0d", head.frame, cycles, FRAME_CYCLES_LIMIT));
      end
    end
  endtask

  // Frame opening
  // A started frame is watched from its frame start until its first group.
  // Once the rows of the frames before it are out, its waiting beat's first
  // rise of si_ready must come no earlier than the drain allows.
  localparam longint OPEN_EDGES = 5;

  int   opening_frame = -1;
  logic ready_before = 1'b0;
  int   openings_checked = 0;

  function automatic bit earlier_rows_out();
    return row_beats == 0 && (expects.size() == 0 || expects[0].frame == opening_frame
                              || !frame_sent.exists(expects[0].frame));
  endfunction

  task automatic watch_opening();
    if (opening_frame >= 0 && core_reset_seen && !core_in_window() && earlier_rows_out()) begin
      if (co_valid === 1'b1) begin
        opening_frame = -1;
      end else if (si_ready === 1'b1 && ready_before !== 1'b1) begin
        if (core_cycle < last_co_cycle + OPEN_EDGES)
          fail($sformatf("si_ready rose for frame %0d %0d edges after the last group, before the drain",
                         opening_frame, core_cycle - last_co_cycle));
        openings_checked++;
        opening_frame = -1;
      end
    end
    ready_before = si_ready;
  endtask

  // Drop the rest of the frames that a reset ended
  task automatic forget_frames_through(int frame);
    int position;
    position = -1;
    foreach (expects[k])
      if (expects[k].frame == frame)
        position = k;
    for (int k = 0; k <= position; k++)
      void'(expects.pop_front());
    row_beats = 0;
  endtask

  // Ring checking
  logic       ring_sent_valid = 1'b0;
  logic [7:0] ring_sent_data = '0;
  bit         ring_sent_replaced = 1'b0;
  bit         ring_in_replaced = 1'b0;
  logic [7:0] ring_answer;

  always @(posedge clk_ring) begin
    ring_sent_valid <= ring_in_valid;
    ring_sent_data <= ring_in_data;
    ring_sent_replaced <= ring_in_replaced;
  end

  always @(negedge clk_ring) begin
    if (ring_reset_seen && !ring_in_window() && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (ring_reset_seen && ring_in_window() && ring_out_valid !== 1'b0)
      fail("ring_out_valid not low in ring reset");
    if (ring_reset_seen && !ring_uncertain()) begin
      if (ring_out_valid !== ring_sent_valid)
        fail($sformatf("ring_out_valid %b one ring cycle after ring_in_valid %b", ring_out_valid,
                       ring_sent_valid));
      if (ring_sent_valid && !ring_sent_replaced && ring_out_data !== ring_sent_data)
        fail($sformatf("ring byte %02h passed on as %02h", ring_sent_data, ring_out_data));
      if (ring_sent_valid && ring_sent_replaced)
        ring_answer = ring_out_data;
    end
  end

  // Core side stepping
  task automatic tick_core();
    @(negedge clk_core);
    frame_start = 1'b0;
  endtask

  task automatic idle_core(int cycles);
    repeat (cycles)
      tick_core();
  endtask

  // Reset pins
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_assert_cycle = core_cycle;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    core_reset_seen = 1'b1;
  endtask

  task automatic assert_ring_reset();
    rst_ring_n = 1'b0;
    ring_assert_cycle = ring_cycle;
    ring_in_valid = 1'b0;
  endtask

  task automatic release_ring_reset();
    rst_ring_n = 1'b1;
    ring_release_cycle = ring_cycle;
    ring_reset_seen = 1'b1;
  endtask

  // Apply a reset and return in the last cycle before its first access
  task automatic core_reset(int cycles);
    assert_core_reset();
    idle_core(cycles);
    release_core_reset();
    idle_core(EXIT_EDGES);
  endtask

  task automatic ring_reset(int cycles);
    @(negedge clk_ring);
    assert_ring_reset();
    repeat (cycles)
      @(negedge clk_ring);
    release_ring_reset();
    repeat (EXIT_EDGES)
      @(negedge clk_ring);
  endtask

  task automatic both_reset();
    fork
      core_reset(RESET_CYCLES);
      ring_reset(RESET_CYCLES);
    join
  endtask

  // Ring packets
  logic [7:0] working [256];
  bit         written [256];

  task automatic ring_packet(logic [7:0] target, logic [7:0] command, logic [7:0] address, logic [7:0] data,
                             output logic [7:0] answer);
    logic [7:0] bytes [4];
    bytes = '{target, command, address, data};
    @(negedge clk_ring);
    for (int k = 0; k < 4; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
      ring_in_replaced = (k == 3 && target == 8'h53 && command == 8'h02);
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_replaced = 1'b0;
    @(negedge clk_ring);
    answer = ring_answer;

    // Return on a core falling edge, where the core side drives its inputs
    @(negedge clk_core);
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] answer;
    ring_packet(8'h53, 8'h01, address, data, answer);
    if (address < 8'h70) begin
      working[address] = data;
      written[address] = 1'b1;
    end

    // A commit takes the event bits and clears them
    if (address == 8'h7F)
      working[8'h4C] = 8'h00;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    ring_packet(8'h53, 8'h02, address, 8'h00, value);
  endtask

  task automatic ring_commit();
    ring_write(8'h7F, 8'h00);
  endtask

  // Beats of a burst
  bit gaps = 1'b0;
  bit core_abort = 1'b0;
  int beats_taken = 0;

  task automatic present_beat(logic [31:0] seed, int mode, int angle, int label, int row, int beat, bit last);
    si_valid = 1'b1;
    si_data = beat_data(seed, mode, row, beat);
    si_row = label[7:0];
    si_last = last;
    si_angle = angle[3:0];
  endtask

  task automatic offer_beat(logic [31:0] seed, int mode, int angle, int label, int row, int beat, bit last);
    bit taken;
    present_beat(seed, mode, angle, label, row, beat, last);
    forever begin
      taken = (si_ready === 1'b1);
      tick_core();
      if (taken)
        break;
      if (core_abort)
        return;
    end
    beats_taken++;
    si_valid = 1'b0;
    si_last = 1'b0;
  endtask

  function automatic int pause_before(int index);
    int lengths [8] = '{1, 2, 3, 4, 7, 12, 25, 40};
    int row;
    row = index / 32;
    if (!gaps)
      return 0;
    if (index % 32 == (28 + row % 9) % 32 && (row % 9 < 4 || index % 32 < 28))
      return lengths[(row / 9) % 8];
    if ($urandom_range(15) == 0)
      return $urandom_range(6, 1);
    return 0;
  endfunction

  function automatic int burst_beats(command_t frame);
    case (frame.kind)
      "early":          return 32 * frame.rows;
      "cut", "partial": return 32 * frame.rows + frame.extra;
      "skip":           return FRAME_BEATS - 32;
      default:          return FRAME_BEATS;
    endcase
  endfunction

  task automatic pulse_start(int frame);
    frame_start = 1'b1;
    frame_start_cycle[frame] = core_cycle;
    opening_frame = frame;
  endtask

  // Send one frame, stopping before beat stop_at when a reset cuts the burst
  bit start_pulsed = 1'b0;

  task automatic send_frame(command_t frame, int next_frame, int stop_at = -1);
    int total;
    int label;
    int row;
    int beat;
    bit last;
    total = burst_beats(frame);
    frame_sent[frame.frame] = 1'b1;
    beats_taken = 0;
    if (!start_pulsed) begin
      pulse_start(frame.frame);
      tick_core();
    end
    start_pulsed = 1'b0;
    for (int index = 0; index < total; index++) begin
      if (index == stop_at)
        return;
      row = index / 32;
      beat = index % 32;
      if (frame.kind == "skip" && index >= 32 * frame.rows)
        row = row + 1;
      label = row;
      last = 1'b0;
      case (frame.kind)
        "full", "drop", "tail":     last = (index == total - 1);
        "early", "partial", "skip": last = (index == total - 1);
        default:                    last = 1'b0;
      endcase

      // Start the next frame inside a tail burst
      if (frame.kind == "tail" && index == 32 * frame.rows + frame.extra) begin
        pulse_start(next_frame);
        tick_core();
        start_pulsed = 1'b1;
      end

      idle_core(pause_before(index));
      offer_beat(frame.seed, frame.mode, frame.angle, label, row, beat, last);
      if (core_abort)
        return;
    end
  endtask

  // Case execution
  command_t commands[$];

  task automatic load_case(string path);
    string error;
    commands.delete();
    if (!read_case(path, commands, error))
      fail(error);
    collect_expects(commands, expects);
    note($sformatf("%s: %0d commands, %0d rows expected", path, commands.size(), expects.size()));
  endtask

  function automatic bit earlier_rows_pending();
    return expects.size() > 0 && frame_sent.exists(expects[0].frame);
  endfunction

  task automatic drain(longint limit = 40000);
    longint begin_cycle;
    begin_cycle = core_cycle;
    while (earlier_rows_pending() || row_beats != 0 || core_cycle < last_co_cycle + QUIET_CYCLES) begin
      tick_core();
      if (core_cycle > begin_cycle + limit)
        fail($sformatf("frame %0d row %0d did not come out", expects[0].frame, expects[0].row));
    end
  endtask

  task automatic execute(command_t command, int next_frame);
    logic [7:0] value;
    case (command.op)
      "write":  ring_write(command.address[7:0], command.data[7:0]);
      "commit": ring_commit();
      "frame":  send_frame(command, next_frame);
      "expect": ;
      "stray": begin
        for (int k = 0; k < command.extra; k++) begin
          si_data = '0;
          offer_beat(32'h0, 0, 0, 0, 0, 0, 1'b0);
          si_data = '0;
        end
      end
      "flags": begin
        drain();
        ring_read(8'h70, value);
        if (value !== command.data[7:0])
          fail($sformatf("line %0d: error flags %02h, expected %02h", command.line, value, command.data[7:0]));
        note($sformatf("error flags %02h", value));
      end
      "reset": begin
        if (command.kind == "core")
          core_reset(RESET_CYCLES);
        else if (command.kind == "ring")
          ring_reset(RESET_CYCLES);
        else if (command.kind == "both")
          both_reset();
        else
          fail($sformatf("line %0d: unknown reset %s", command.line, command.kind));
        tick_core();
      end
      "idle": idle_core(command.extra);
      default: fail($sformatf("line %0d: unknown command %s", command.line, command.op));
    endcase
  endtask

  function automatic int frame_after(input command_t list[$], int position);
    for (int k = position + 1; k < list.size(); k++)
      if (list[k].op == "frame")
        return list[k].frame;
    return -1;
  endfunction

  task automatic run_case(string path);
    load_case(path);
    if (commands[0].op != "reset" || commands[0].kind != "both")
      fail({path, " does not begin with reset both"});
    foreach (commands[k]) begin
      if (commands[k].op == "frame")
        note($sformatf("frame %0d: seed %08h mode %0d angle %0d rows %0d %s %0d", commands[k].frame,
                       commands[k].seed, commands[k].mode, commands[k].angle, commands[k].rows,
                       commands[k].kind, commands[k].extra));
      execute(commands[k], frame_after(commands, k));
    end
    drain();
  endtask

  // Reference frames from the workload
  command_t setup[$];
  command_t first_frame;
  command_t between[$];
  command_t second_frame;
  expect_t  first_rows[$];
  expect_t  second_rows[$];
  int       next_number = 1000;

  task automatic load_reference();
    command_t list[$];
    string    error;
    int       stage;
    if (!read_case(case_path("tests/cases/workload.txt"), list, error))
      fail(error);
    stage = 0;
    foreach (list[k]) begin
      if (list[k].op == "frame") begin
        stage++;
        if (stage == 1)
          first_frame = list[k];
        else if (stage == 2)
          second_frame = list[k];
      end else if (list[k].op == "expect") begin
        if (stage == 1 && list[k].frame == first_frame.frame)
          first_rows.push_back('{frame: 0, row: list[k].rows, checksum: list[k].seed});
        if (stage == 2 && list[k].frame == second_frame.frame)
          second_rows.push_back('{frame: 0, row: list[k].rows, checksum: list[k].seed});
      end else if (stage == 0) begin
        setup.push_back(list[k]);
      end else if (stage == 1) begin
        between.push_back(list[k]);
      end
    end
    if (stage < 2 || first_frame.kind != "full" || second_frame.kind != "full" || first_rows.size() != 256
        || second_rows.size() != 256)
      fail("workload case does not begin with two full frames");
  endtask

  function automatic string case_path(string path);
    string chosen;
    if ($value$plusargs("case=%s", chosen))
      return chosen;
    return path;
  endfunction

  // Queue the rows of a replayed frame
  task automatic expect_rows(int frame, input expect_t rows[$], int count);
    for (int k = 0; k < count; k++)
      expects.push_back('{frame: frame, row: rows[k].row, checksum: rows[k].checksum});
  endtask

  function automatic command_t replay(command_t frame, string kind, int rows);
    command_t copy;
    copy = frame;
    copy.frame = next_number;
    copy.kind = kind;
    copy.rows = rows;
    next_number++;
    return copy;
  endfunction

  task automatic run_setup();
    foreach (setup[k])
      execute(setup[k], -1);
  endtask

  // Restart frame of the workload, whole or its first rows
  task automatic send_first(string kind, int rows, bit expected = 1'b1);
    command_t frame;
    frame = replay(first_frame, kind, kind == "full" ? 256 : rows);
    if (expected)
      expect_rows(frame.frame, first_rows, frame.rows);
    send_frame(frame, -1);
  endtask

  task automatic send_second();
    command_t frame;
    foreach (between[k])
      execute(between[k], -1);
    frame = replay(second_frame, "full", 256);
    expect_rows(frame.frame, second_rows, 256);
    send_frame(frame, -1);
  endtask

  // Core reset with the next frame's first beat held through it
  task automatic core_reset_holding(int ended_frame, command_t next);
    assert_core_reset();
    present_beat(next.seed, next.mode, next.angle, 0, 0, 0, 1'b0);
    idle_core(RESET_CYCLES);
    release_core_reset();
    idle_core(EXIT_EDGES);
    forget_frames_through(ended_frame);
    start_pulsed = 1'b1;
    pulse_start(next.frame);
  endtask

  task automatic restart_after_burst_reset();
    command_t frame;
    command_t next;
    note("core reset in the middle of a burst");
    run_setup();
    send_first("full", 256);
    foreach (between[k])
      execute(between[k], -1);
    frame = replay(second_frame, "full", 256);
    expect_rows(frame.frame, second_rows, 256);
    next = replay(first_frame, "full", 256);
    expect_rows(next.frame, first_rows, 256);
    send_frame(frame, -1, 2000 + $urandom_range(2000));
    note($sformatf("core reset at beat %0d of frame %0d", beats_taken, frame.frame));
    core_reset_holding(frame.frame, next);
    send_frame(next, -1);
    send_second();
    drain();
  endtask

  // Commit in every ring cycle of an exchange, then change the working set
  task automatic ring_commit_sweep();
    int         angle_base;
    logic [7:0] value;
    logic [7:0] saved [4];
    logic [7:0] fields [4];
    command_t   frame;
    note("commit in each ring cycle of an exchange");
    run_setup();
    send_first("early", 2);
    drain();
    angle_base = 8 * first_frame.angle;
    fields = '{8'(angle_base + 2), 8'(angle_base + 3), 8'h4A, 8'h4B};
    foreach (fields[k]) begin
      if (!written[fields[k]])
        fail($sformatf("workload leaves register %02h unwritten", fields[k]));
      saved[k] = working[fields[k]];
    end
    for (int offset = 0; offset < 14; offset++) begin
      frame = replay(first_frame, "early", 2);
      expect_rows(frame.frame, first_rows, 2);
      fork
        send_frame(frame, -1);
        begin
          repeat (offset)
            @(negedge clk_ring);
          ring_commit();
          foreach (fields[k])
            ring_write(fields[k], saved[k] ^ 8'h5A);
          foreach (fields[k]) begin
            ring_read(fields[k], value);
            if (value !== (saved[k] ^ 8'h5A))
              fail($sformatf("register %02h reads %02h after writing %02h", fields[k], value, saved[k] ^ 8'h5A));
          end
          foreach (fields[k])
            ring_write(fields[k], saved[k]);
        end
      join
      drain();
    end
    send_first("early", 2);
    drain();
  endtask

  // Read-back and pass-through
  task automatic ring_traffic_checks();
    logic [7:0] value;
    note("read-back and pass-through");
    for (int address = 0; address < 8'h70; address++)
      if (written[address]) begin
        ring_read(address[7:0], value);
        if (value !== working[address])
          fail($sformatf("register %02h reads %02h, written %02h", address, value, working[address]));
      end
    ring_read(8'h4E, value);
    if (value !== 8'h00)
      fail($sformatf("unused register 4E reads %02h", value));
    ring_packet(8'h12, 8'h02, 8'h48, 8'hA5, value);
    ring_packet(8'h12, 8'h01, 8'h48, 8'h0F, value);
    ring_packet(8'h53, 8'h03, 8'h48, 8'h0F, value);
    ring_packet(8'h00, 8'h02, 8'h70, 8'h3C, value);
    if (written[8'h48]) begin
      ring_read(8'h48, value);
      if (value !== working[8'h48])
        fail($sformatf("packet for another target changed register 48 to %02h", value));
    end
  endtask

  // Core reset sweep over one exchange
  task automatic core_reset_exchange_sweep();
    command_t frame;
    command_t next;
    note("core reset in each core cycle of an exchange");
    for (int offset = 0; offset < 64; offset += 1) begin
      frame = replay(first_frame, "early", 2);
      next = replay(first_frame, "early", 2);
      expect_rows(frame.frame, first_rows, 2);
      expect_rows(next.frame, first_rows, 2);
      core_reset_in_burst_after(frame, offset, next);
      send_frame(next, -1);
      drain(4000);
    end
  endtask

  task automatic core_reset_in_burst_after(command_t frame, int offset, command_t next);
    fork
      send_frame(frame, -1);
      begin
        repeat (offset)
          @(negedge clk_core);
        core_abort = 1'b1;
      end
    join
    core_abort = 1'b0;
    core_reset_holding(frame.frame, next);
  endtask

  // Core reset at minimum length just after a frame start has raised the
  // request, then a clear request committed 0 to 11 ring cycles after it. A
  // commit that the ring takes after the next frame has opened belongs to the
  // exchange of the frame after, whatever the ring did with the request that
  // the reset cut, so the flags read in that frame must be clear. An earlier
  // commit may go with either exchange.
  task automatic core_reset_commit_sweep();
    command_t   cut;
    command_t   next;
    command_t   after;
    logic [7:0] value;
    logic [7:0] address [3];
    realtime    commit_time;
    realtime    open_time;
    int         judged;
    int         ready_phase;
    note("clear request committed after a core reset that cut an exchange");
    address = '{8'h53, 8'h01, 8'h7F};
    judged = 0;
    for (int offset = 0; offset < 36; offset++) begin
      ring_write(8'h4C, 8'h02);
      cut = replay(first_frame, "early", 2);
      next = replay(first_frame, "early", 2);
      after = replay(first_frame, "early", 8);
      expect_rows(next.frame, first_rows, 2);
      expect_rows(after.frame, first_rows, 8);

      // Send the commit up to its data byte
      @(negedge clk_ring);
      foreach (address[k]) begin
        ring_in_valid = 1'b1;
        ring_in_data = address[k];
        @(negedge clk_ring);
      end
      ring_in_valid = 1'b0;
      @(negedge clk_core);

      // Cut the exchange 0 to 2 cycles after the request rises
      idle_core(offset % 5);
      pulse_start(cut.frame);
      tick_core();
      idle_core(2 + offset % 3);
      assert_core_reset();
      idle_core(RESET_CYCLES);
      release_core_reset();
      idle_core(EXIT_EDGES);

      // Start the next frame in the first cycle after the reset
      start_pulsed = 1'b1;
      pulse_start(next.frame);
      open_time = 0;
      beats_taken = 0;
      fork
        send_frame(next, -1);
        begin
          repeat (offset / 3 % 12)
            @(negedge clk_ring);
          @(negedge clk_ring);
          ring_in_valid = 1'b1;
          ring_in_data = 8'h00;
          @(posedge clk_ring);
          commit_time = $realtime;
          @(negedge clk_ring);
          ring_in_valid = 1'b0;
          working[8'h4C] = 8'h00;
        end
        begin
          // si_ready rises after the reset, falls while the first beats wait, and rises after the opening
          ready_phase = 0;
          while (open_time == 0 && beats_taken < 64) begin
            @(negedge clk_core);
            if (ready_phase == 0 && si_ready === 1'b1)
              ready_phase = 1;
            else if (ready_phase == 1 && si_ready === 1'b0)
              ready_phase = 2;
            else if (ready_phase == 2 && si_ready === 1'b1)
              open_time = $realtime;
          end
        end
      join
      drain(4000);

      // Read the flags while the frame after runs, once it has taken its set
      beats_taken = 0;
      fork
        send_frame(after, -1);
        begin
          wait (beats_taken >= 64);
          ring_read(8'h70, value);
        end
      join
      drain(4000);
      if (open_time > 0 && commit_time > open_time) begin
        judged++;
        if (value !== 8'h00)
          fail($sformatf("error flags %02h after a clear request committed once the frame had opened, expected 00",
                         value));
      end else if (value !== 8'h00 && value !== 8'h04) begin
        fail($sformatf("error flags %02h after a clear request committed in the exchange, expected 00 or 04", value));
      end
    end
    if (judged < 6)
      fail($sformatf("only %0d commits came after the frame had opened", judged));
  endtask

  // Ring reset sweep over one exchange
  task automatic ring_reset_exchange_sweep();
    command_t frame;
    note("ring reset in each ring cycle of an exchange");
    for (int offset = 0; offset < 12; offset++) begin
      frame = replay(first_frame, "early", 2);
      expect_rows(frame.frame, first_rows, 2);
      fork
        send_frame(frame, -1);
        begin
          repeat (offset)
            @(negedge clk_ring);
          ring_reset(RESET_CYCLES);
        end
      join
      drain(4000);
    end
  endtask

  // Ring reset with packets in flight, then a read in the first ring cycle
  bit ring_reset_request = 1'b0;

  task automatic ring_read_unless_reset(logic [7:0] address, output bit done);
    logic [7:0] bytes [4];
    bytes = '{8'h53, 8'h02, address, 8'h00};
    done = 1'b0;
    @(negedge clk_ring);
    for (int k = 0; k < 4; k++) begin
      if (ring_reset_request) begin
        ring_in_valid = 1'b0;
        ring_in_replaced = 1'b0;
        return;
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
      ring_in_replaced = (k == 3);
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_replaced = 1'b0;
    @(negedge clk_ring);
    if (ring_reset_request)
      return;
    if (ring_answer !== working[address])
      fail($sformatf("register %02h reads %02h in traffic, expected %02h", address, ring_answer, working[address]));
    done = 1'b1;
  endtask

  task automatic ring_reset_in_traffic();
    logic [7:0] value;
    bit         done;
    command_t   frame;
    note("ring reset with packets in flight");
    frame = replay(first_frame, "early", 4);
    expect_rows(frame.frame, first_rows, 4);
    fork
      send_frame(frame, -1);
      begin
        do
          ring_read_unless_reset(8'h48, done);
        while (done);
      end
      begin
        repeat (9 + $urandom_range(3))
          @(negedge clk_ring);
        ring_reset_request = 1'b1;
        @(negedge clk_ring);
        assert_ring_reset();
        repeat (RESET_CYCLES)
          @(negedge clk_ring);
        release_ring_reset();
        repeat (EXIT_EDGES)
          @(negedge clk_ring);
        ring_reset_request = 1'b0;
        ring_read(8'h48, value);
        if (value !== working[8'h48])
          fail($sformatf("first read after ring reset gave %02h, expected %02h", value, working[8'h48]));
      end
    join
    drain(4000);
  endtask

  // Both resets together in a burst, after which a frame finds no valid set
  task automatic both_reset_in_burst();
    command_t   frame;
    command_t   next;
    logic [7:0] value;
    note("both resets together in a burst");
    frame = replay(first_frame, "early", 2);
    next = replay(first_frame, "early", 2);
    expect_rows(frame.frame, first_rows, 2);
    fork
      send_frame(frame, -1);
      begin
        repeat (20)
          @(negedge clk_core);
        core_abort = 1'b1;
      end
    join
    core_abort = 1'b0;
    fork
      begin
        assert_core_reset();
        present_beat(next.seed, next.mode, next.angle, 0, 0, 0, 1'b0);
        idle_core(RESET_CYCLES);
        release_core_reset();
        idle_core(EXIT_EDGES);
        forget_frames_through(frame.frame);
        start_pulsed = 1'b1;
        pulse_start(next.frame);
        send_frame(next, -1);
      end
      begin
        ring_reset(RESET_CYCLES);
        ring_commit();
      end
    join
    drain(4000);
    ring_read(8'h70, value);
    if (value !== 8'h40)
      fail($sformatf("error flags %02h after a frame without a valid set, expected 40", value));
    send_first("early", 2);
    drain(4000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));
    for (int k = 0; k < 256; k++) begin
      working[k] = '0;
      written[k] = 1'b0;
    end
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_ring %0.3f ns", test_name, seed_value, core_period,
                   ring_period));
    idle_core(2);

    case (test_name)
      "workload": begin
        measure_frames = 1'b1;
        run_case(case_path("tests/cases/workload.txt"));
        $display("FIGURE frame_cycles %0d", worst_frame_cycles);
      end
      "ring": begin
        run_case(case_path("tests/cases/ring.txt"));
        load_reference();
        ring_commit_sweep();
        ring_traffic_checks();
      end
      "stalls": begin
        gaps = 1'b1;
        run_case(case_path("tests/cases/workload.txt"));
      end
      "errors":
        run_case(case_path("tests/cases/errors.txt"));
      "restart": begin
        run_case(case_path("tests/cases/restart.txt"));
        load_reference();
        restart_after_burst_reset();
      end
      "coverage":
        run_case(case_path("tests/cases/coverage.txt"));
      "reset_core": begin
        load_reference();
        run_setup();
        send_first("early", 2);
        drain(4000);
        core_reset_exchange_sweep();
        core_reset_commit_sweep();
        note("core reset with the engine clock gated");
        idle_core(300);
        core_reset(RESET_CYCLES);
        send_first("early", 2);
        drain(4000);
        send_first("full", 256);
        send_second();
      end
      "reset_ring": begin
        load_reference();
        run_setup();
        send_first("early", 2);
        drain(4000);
        ring_reset_in_traffic();
        ring_reset_exchange_sweep();
        note("ring reset with the block idle");
        idle_core(300);
        ring_reset(RESET_CYCLES);
        tick_core();
        send_first("early", 2);
        drain(4000);
        ring_commit();
        send_first("full", 256);
        send_second();
      end
      "reset_both": begin
        load_reference();
        run_setup();
        send_first("early", 2);
        drain(4000);
        both_reset_in_burst();
        note("both resets with the engine clock gated");
        idle_core(300);
        both_reset();
        ring_commit();
        send_first("early", 2);
        drain(4000);
        send_first("full", 256);
        send_second();
      end
      default:
        fail({"unknown test ", test_name});
    endcase

    drain();
    if (expects.size() != 0)
      fail($sformatf("%0d rows never came out", expects.size()));
    note($sformatf("%0d rows checked, %0d frame openings judged", rows_checked, openings_checked));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
