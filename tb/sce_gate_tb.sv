// SCE clock gate bench

`timescale 1ns/1ps

module sce_gate_tb;
  import sce_tb_pkg::*;
  import sce_gate_pkg::*;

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

  // Probes, bound by cell and macro name so that a flat netlist works too
  bind ICGx1_ASAP7_75t_R sce_gate_clock_probe gate_probe (.GCLK(GCLK));
  bind fakeram7_256x256 sce_gate_macro_probe #(
    .KIND(sce_gate_pkg::GATED_BANK), .ADDRESS_BITS(8), .DATA_BITS(256)
  ) gate_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
  bind fakeram7_64x256 sce_gate_macro_probe #(
    .KIND(sce_gate_pkg::GATED_ROW_BUFFER), .ADDRESS_BITS(6), .DATA_BITS(256)
  ) gate_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
  bind fakeram_256x64 sce_gate_macro_probe #(
    .KIND(sce_gate_pkg::GATED_DIFFERENCE_MAP), .ADDRESS_BITS(8), .DATA_BITS(64)
  ) gate_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));

  localparam int IDLE_CYCLES = 100;
  localparam int WATCHDOG_CYCLES = 200000;

  real core_period = 0.678;
  real ring_period = 4.0;

  // Clocks
  // Each edge is placed at its own multiple of the half period, so that
  // rounding to the time precision never adds up over a run.
  initial begin
    longint half_periods;
    void'($value$plusargs("period_ns=%f", core_period));
    half_periods = 0;
    forever begin
      half_periods++;
      #(half_periods * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #1.3;
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  always @(clk_core)
    core_clock = clk_core;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // Model of the core reset
  // The pin passes two synchronizer stages and the reset register, so the
  // core is in reset in the cycles after the third edge that samples it low.
  logic reset_stage_1;
  logic reset_stage_2;

  always @(posedge clk_core) begin
    reset_stage_1 <= rst_core_n;
    reset_stage_2 <= reset_stage_1;
    core_reset <= !reset_stage_2;
  end

  // Hold the caller after the verdict, since $finish waits for the end of the time step
  task automatic stop(string reason);
    fail(reason);
    forever
      @(posedge clk_core);
  endtask

  // Watchdog
  initial begin
    wait (core_cycle >= WATCHDOG_CYCLES);
    stop($sformatf("watchdog after %0d core cycles", WATCHDOG_CYCLES));
  end

  // Engine clock gate
  // A netlist may hold copies of the gate cell, each judged as the gate.
  int     engine_gates[$];
  longint engine_edges_judged[$];
  bit     engine_armed = 1'b0;
  bit     engine_reset_before = 1'b0;
  longint engine_reset_edges = 0;

  function automatic longint engine_gate_edges();
    longint sum;
    sum = 0;
    foreach (engine_gates[k])
      sum += gate_edges[engine_gates[k]];
    return sum;
  endfunction

  // Judge every engine clock edge in reset
  always @(negedge clk_core) begin
    longint rose;
    foreach (engine_gates[k]) begin
      rose = gate_edges[engine_gates[k]] - engine_edges_judged[k];
      engine_edges_judged[k] = gate_edges[engine_gates[k]];
      if (engine_armed && judging) begin
        if (rose > 1)
          stop($sformatf("engine clock gate %s gave %0d edges in one cycle", gate_names[engine_gates[k]], rose));
        if (engine_reset_before && rose != 1)
          stop($sformatf("engine clock gate %s closed at an edge in reset", gate_names[engine_gates[k]]));
      end
    end
    if (engine_armed && judging && engine_reset_before)
      engine_reset_edges++;
    engine_armed = judging && engine_gates.size() != 0;
    engine_reset_before = core_reset;
  end

  // Count the engine clock over a window of whole cycles
  task automatic expect_engine_clock(bit running, int cycles, string when);
    longint first;
    longint edges;
    @(negedge clk_core);
    first = engine_gate_edges();
    repeat (cycles)
      @(negedge clk_core);
    edges = engine_gate_edges() - first;
    if (running && edges != cycles * engine_gates.size())
      stop($sformatf("engine clock gate gave %0d edges in %0d cycles %s, expected all", edges, cycles, when));
    if (!running && edges != 0)
      stop($sformatf("engine clock gate gave %0d edges in %0d cycles %s, expected none", edges, cycles, when));
    note($sformatf("engine clock %s for %0d cycles %s", running ? string'("running") : string'("gated"), cycles, when));
  endtask

  // Find the probes
  task automatic find_probes();
    foreach (gate_names[k])
      if (find_text(gate_names[k], "u_engine_clock_gate") >= 0) begin
        engine_gates.push_back(k);
        engine_edges_judged.push_back(gate_edges[k]);
      end
    if (engine_gates.size() == 0)
      stop($sformatf("found no engine clock gate cell among %0d gate cells", gate_names.size()));
    if (count_macros(GATED_BANK) != 16 || count_macros(GATED_ROW_BUFFER) != 2 || count_macros(GATED_DIFFERENCE_MAP) != 1)
      stop($sformatf("found %0d banks, %0d row buffers and %0d difference maps, expected 16, 2 and 1",
                     count_macros(GATED_BANK), count_macros(GATED_ROW_BUFFER), count_macros(GATED_DIFFERENCE_MAP)));
    foreach (macro_banks[k])
      if (macro_kinds[k] == GATED_BANK && (macro_banks[k] < 0 || macro_banks[k] > 15))
        stop($sformatf("no bank number in the macro path %s", macro_names[k]));
    foreach (engine_gates[k])
      note($sformatf("engine clock gate %s", gate_names[engine_gates[k]]));
    note($sformatf("%0d gated macros", macro_names.size()));
  endtask

  // Output rows
  expect_t      expects[$];
  longint       frame_end_cycle[int];
  longint       frame_end_edges[int];
  logic [127:0] output_groups[longint];
  logic [31:0]  row_crc;
  int           row_beats = 0;
  longint       last_output_cycle = 0;
  int           rows_sent = 0;
  int           rows_out = 0;
  bit           watching = 1'b0;

  function automatic longint group_key(int frame, int row, int group);
    return (longint'(frame) * 256 + row) * 32 + group;
  endfunction

  always @(negedge clk_core) begin
    if (watching && co_valid !== 1'b0) begin
      expect_t head;
      if (co_valid !== 1'b1 || $isunknown(co_data))
        stop("co_valid or co_data unknown");
      if (expects.size() == 0)
        stop("co_valid with no row expected");
      if (row_beats == 0)
        row_crc = 32'hFFFFFFFF;
      else if (core_cycle != last_output_cycle + 1)
        stop($sformatf("frame %0d row %0d group %0d not on the next cycle", expects[0].frame, expects[0].row,
                       row_beats));
      last_output_cycle = core_cycle;
      output_groups[group_key(expects[0].frame, expects[0].row, row_beats)] = co_data;
      row_crc = crc_beat(row_crc, co_data);
      row_beats++;
      if (row_beats == 32) begin
        row_beats = 0;
        head = expects.pop_front();
        rows_out++;
        if (~row_crc !== head.checksum)
          stop($sformatf("frame %0d row %0d checksum %08h, expected %08h", head.frame, head.row, ~row_crc,
                         head.checksum));
        if (head.row == 255) begin
          frame_end_cycle[head.frame] = core_cycle;
          frame_end_edges[head.frame] = engine_gate_edges();
        end
      end
    end
  end

  // Wait for the rows of the frames sent and a quiet output
  task automatic drain(int quiet);
    int still;
    for (int k = 0; k < 20000 && rows_out < rows_sent; k++)
      @(negedge clk_core);
    if (rows_out < rows_sent)
      stop($sformatf("%0d rows never came out", rows_sent - rows_out));
    still = 0;
    while (still < quiet) begin
      @(negedge clk_core);
      still = co_valid === 1'b0 ? still + 1 : 0;
    end
  endtask

  // Ring writes
  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] bytes [4];
    bytes = '{8'h53, 8'h01, address, data};
    @(negedge clk_ring);
    foreach (bytes[k]) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
  endtask

  // Resets
  // The first reset arms the per-edge checks once the model of the core
  // reset is known. After each reset the block is idle, so the engine gate
  // must close.
  task automatic apply_reset(string kind);
    bit     core;
    longint reset_edges;
    longint asserted;
    core = kind == "core" || kind == "both";
    reset_edges = engine_reset_edges;
    @(negedge clk_core);
    if (core)
      rst_core_n = 1'b0;
    if (kind == "ring" || kind == "both")
      rst_ring_n = 1'b0;
    if (!judging) begin
      repeat (6)
        @(negedge clk_core);
      judging = 1'b1;
    end
    asserted = core_cycle;
    if (kind != "core")
      repeat (8)
        @(negedge clk_ring);
    while (core && core_cycle < asserted + 16)
      @(negedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    if (core)
      wait (core_reset == 1'b0);
    repeat (4)
      @(negedge clk_core);
    if (core && engine_reset_edges - reset_edges < 8)
      stop($sformatf("only %0d edges judged in core reset", engine_reset_edges - reset_edges));
    if (core)
      note($sformatf("reset %s released, engine clock running at all %0d edges in core reset", kind,
                     engine_reset_edges - reset_edges));
    else
      note($sformatf("reset %s released", kind));
`ifdef SCE_GATE_PLANT
    plant_fault();
`endif
    expect_engine_clock(1'b0, IDLE_CYCLES, "after the reset with the block idle");
  endtask

  // Frames
  typedef struct {
    int     frame;
    longint first_cycle;
    longint first_edges;
  } frame_run_t;

  frame_run_t frame_runs[$];

  task automatic send_frame(command_t frame);
    longint first_cycle;
    longint first_edges;
    @(negedge clk_core);
    frame_start = 1'b1;
    @(negedge clk_core);
    frame_start = 1'b0;
    for (int index = 0; index < 8192; index++) begin
      bit taken;
      si_valid = 1'b1;
      si_data = beat_data(frame.seed, frame.mode, index / 32, index % 32);
      si_row = 8'(index / 32);
      si_last = (index == 8191);
      si_angle = frame.angle[3:0];
      do begin
        taken = (si_ready === 1'b1);
        @(negedge clk_core);
      end while (!taken);
      if (index == 0) begin
        first_cycle = core_cycle;
        first_edges = engine_gate_edges();
      end
    end
    si_valid = 1'b0;
    si_last = 1'b0;
    frame_runs.push_back('{frame: frame.frame, first_cycle: first_cycle, first_edges: first_edges});
  endtask

  // Engine clock from a frame's first beat to its last group
  // Beats come in every cycle, so the engine has work in each of these cycles.
  task automatic check_frame_clock(frame_run_t run);
    longint cycles;
    longint edges;
    if (!frame_end_cycle.exists(run.frame))
      stop($sformatf("frame %0d gave no last row", run.frame));
    cycles = frame_end_cycle[run.frame] - run.first_cycle;
    edges = frame_end_edges[run.frame] - run.first_edges;
    if (edges != cycles * engine_gates.size())
      stop($sformatf("engine clock gate gave %0d edges in the %0d cycles of frame %0d, expected all", edges, cycles,
                     run.frame));
    note($sformatf("engine clock running for all %0d cycles of frame %0d", cycles, run.frame));
  endtask

  // Bank write data against the groups that came out
  task automatic check_bank_writes();
    logic [255:0] word;
    longint       low;
    foreach (bank_writes[k]) begin
      low = group_key(bank_writes[k].frame, bank_writes[k].row, 2 * bank_writes[k].word);
      if (!output_groups.exists(low) || !output_groups.exists(low + 1))
        stop($sformatf("bank write of frame %0d row %0d word %0d has no groups out", bank_writes[k].frame,
                       bank_writes[k].row, bank_writes[k].word));
      word = {output_groups[low + 1], output_groups[low]};
      if (bank_writes[k].data !== word)
        stop($sformatf("bank write of frame %0d row %0d word %0d at core cycle %0d carries data other than release 1.2's",
                       bank_writes[k].frame, bank_writes[k].row, bank_writes[k].word, bank_writes[k].cycle));
    end
    if (expected_reads.size() != 0 || expected_writes.size() != 0)
      stop($sformatf("%0d bank reads and %0d bank writes never came", expected_reads.size(), expected_writes.size()));
    note($sformatf("%0d bank reads and %0d bank writes at release 1.2's addresses, writes with its data",
                   bank_reads_seen, bank_writes.size()));
  endtask

  // Every macro gate opened and closed
  task automatic check_macro_gates();
    string  labels [3];
    longint open_cycles [3];
    longint closed_cycles [3];
    longint accesses [3];
    labels = '{"bank", "row-buffer", "difference-map"};
    foreach (macro_names[k]) begin
      if (macro_accesses[k] == 0 || macro_closed_cycles[k] == 0)
        stop($sformatf("%s had %0d accesses and %0d closed cycles, expected both", macro_names[k], macro_accesses[k],
                       macro_closed_cycles[k]));
      open_cycles[macro_kinds[k]] += macro_open_cycles[k];
      closed_cycles[macro_kinds[k]] += macro_closed_cycles[k];
      accesses[macro_kinds[k]] += macro_accesses[k];
    end
    foreach (labels[kind])
      note($sformatf("%s gates: open in %0d macro cycles (%0d accesses), closed in %0d", labels[kind],
                     open_cycles[kind], accesses[kind], closed_cycles[kind]));
  endtask

`ifdef SCE_GATE_PLANT
  // Planted faults, for showing that the bench fails
  task automatic plant_fault();
    string name;
    if (!$value$plusargs("plant=%s", name) || frame_runs.size() != 0 || engine_reset_edges == 0)
      return;
    case (name)
      "engine_enable": force dut.u_engine_clock_gate.u_icg.ENA = 1'b1;
      "row_enable":    force dut.u_rowbuf.g_sram[0].u_sram.u_clock_gate.u_icg.ENA = 1'b1;
      "diff_enable":   force dut.u_motion.u_diff.u_clock_gate.u_icg.ENA = 1'b1;
      "pair_read":     force dut.u_compound.pair_read = 8'h00;
      default:         stop({"unknown plant ", name});
    endcase
    note({"planted fault ", name});
  endtask
`endif

  // Run the case
  initial begin
    command_t commands[$];
    string    error;
    string    path;
    bit       restart_in_force;
    bit       restart_requested;
    bit       restart_event;
    int       swept;
    if (!$value$plusargs("case=%s", path))
      path = "tests/cases/restart.txt";
    if (!read_case(path, commands, error))
      stop(error);
    collect_expects(commands, expects);
    note($sformatf("clock gate bench on %s, clk_core %0.3f ns", path, core_period));
    @(negedge clk_core);
    find_probes();
    restart_in_force = 1'b1;
    restart_requested = 1'b0;
    restart_event = 1'b0;

    foreach (commands[k]) begin
      if (commands[k].op != "reset" && !judging)
        stop($sformatf("line %0d: the case must begin with a reset", commands[k].line));
      case (commands[k].op)
        "reset": begin
          note($sformatf("reset %s", commands[k].kind));
          watching = 1'b0;
          apply_reset(commands[k].kind);
          watching = 1'b1;
          if (commands[k].kind != "ring")
            restart_in_force = 1'b1;
          if (commands[k].kind != "core")
            restart_event = 1'b0;
        end
        "write": begin
          if (commands[k].address == 'h4C)
            restart_event = commands[k].data[0];
          ring_write(commands[k].address[7:0], commands[k].data[7:0]);
        end
        "commit": begin
          restart_requested |= restart_event;
          restart_event = 1'b0;
          ring_write(8'h7F, 8'h00);
        end
        "idle": repeat (commands[k].extra) @(negedge clk_core);
        "flags": begin
          drain(200);
          expect_engine_clock(1'b0, IDLE_CYCLES, "with the frames drained");
        end
        "frame": begin
          bit restart;
          if (commands[k].kind != "full")
            stop($sformatf("line %0d: the clock gate bench takes full frames only", commands[k].line));
          restart = restart_in_force || restart_requested;
          swept = 0;
          foreach (commands[j])
            if (commands[j].op == "expect" && commands[j].frame == commands[k].frame) begin
              expect_sweep(commands[k].frame, commands[j].rows, restart);
              swept++;
            end
          rows_sent += swept;
          note($sformatf("frame %0d, %s, %0d rows", commands[k].frame, restart ? string'("restart") : string'("blend"), swept));
          send_frame(commands[k]);
          restart_in_force = 1'b0;
          restart_requested = 1'b0;
        end
        "expect": ;
        default: stop($sformatf("line %0d: the clock gate bench does not take %s", commands[k].line, commands[k].op));
      endcase
    end

    // Idle after the last frame
    drain(50);
    expect_engine_clock(1'b0, IDLE_CYCLES, "after the last frame");
    foreach (frame_runs[k])
      check_frame_clock(frame_runs[k]);
    check_macro_gates();
    check_bank_writes();
    note($sformatf("%0d engine clock edges judged in core reset", engine_reset_edges));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
