// SCE reset wait bench

`timescale 1ns/1ps

module sce_reset_wait_tb;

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

  localparam int MIN_RESET_CYCLES = 8;
  localparam int EXIT_EDGES = 3;
  localparam int ENTRY_EDGES = 4;
  localparam int REQUEST_EDGE = 26;
  localparam int RISE_LIMIT = 200;
  localparam int SETTLE_LIMIT = 400;
  localparam int LENGTH_CASES = 60;
  localparam int CUT_CASES = 128;
  localparam int PROGRESS_EVERY = 25;
  localparam real RING_STEP = 0.29;
  localparam longint WATCHDOG_CYCLES = 200000;

  real core_period = 0.678;
  real ring_period = 4.0;
  real ring_shift = 0.0;
  real ring_phase = 1.3;

  // Clocks
  // Core edges are placed at multiples of the half period, so that rounding
  // to the time precision never adds up over a run.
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

  // A phase step stretches one half period of clk_ring. The bench steps it
  // only with the exchange idle, so no transfer sees the longer cycle.
  initial begin
    real stretch;
    #(ring_phase);
    forever begin
      stretch = ring_shift;
      ring_shift = 0.0;
      #(ring_period / 2.0 + stretch);
      clk_ring = ~clk_ring;
    end
  end

  longint core_cycle = 0;

  // Edge times, and the acknowledge as it stood at each edge
  localparam realtime NEVER = 1.0e15;

  realtime edge_time [8];
  realtime low_since_at_edge [8];
  realtime acknowledge_low_since = 0.0;
  longint  acknowledge_rose_cycle = -1;
  longint  acknowledge_fell_cycle = -1;

  always @(dut.acknowledge) begin
    if (dut.acknowledge === 1'b0) begin
      acknowledge_low_since = $realtime;
      acknowledge_fell_cycle = core_cycle;
    end else begin
      acknowledge_low_since = NEVER;
      acknowledge_rose_cycle = core_cycle;
    end
  end

  always @(posedge clk_core) begin
    edge_time[int'((core_cycle + 1) % 8)] = $realtime;
    low_since_at_edge[int'((core_cycle + 1) % 8)] = acknowledge_low_since;
    core_cycle <= core_cycle + 1;
  end

  // Acknowledge low at every edge from one edge to the current one
  function automatic bit acknowledge_low_from(longint first_edge, bit strict);
    realtime since;
    realtime first;
    since = low_since_at_edge[int'(core_cycle % 8)];
    first = edge_time[int'(first_edge % 8)];
    return strict ? since < first : since <= first;
  endfunction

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
  initial begin
    wait (core_cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog after %0d core cycles", WATCHDOG_CYCLES));
  end

  // Core side stepping
  task automatic tick();
    @(negedge clk_core);
    frame_start = 1'b0;
  endtask

  // Step the ring phase between cases
  task automatic step_ring_phase();
    ring_shift = RING_STEP;
    ring_phase += RING_STEP;
    if (ring_phase >= ring_period)
      ring_phase -= ring_period;
    repeat (2)
      @(posedge clk_ring);
    tick();
  endtask

  // Core reset with a frame start in the first cycle after it
  // Called at a falling edge. The reset ends at the third edge after the pin
  // rises, and the frame start is driven in the cycle after that edge.
  string  case_name;
  longint pin_fell;
  longint reset_end;

  task automatic reset_and_start(int length);
    rst_core_n = 1'b0;
    pin_fell = core_cycle;
    reset_end = pin_fell + longint'(length) + longint'(EXIT_EDGES);
    while (core_cycle < reset_end) begin
      tick();
      if (core_cycle == pin_fell + longint'(length))
        rst_core_n = 1'b1;
      if (core_cycle >= pin_fell + longint'(ENTRY_EDGES) && dut.request !== 1'b0)
        fail($sformatf("%s: request %b at edge %0d after the core reset pin fell, expected low", case_name,
                       dut.request, core_cycle - pin_fell));
    end
    frame_start = 1'b1;
  endtask

  // Watch the request rise after a reset
  // With exact set the acknowledge is known to be low, so the rise must come
  // at the 26th edge. Otherwise it must not come earlier, and if the
  // acknowledge was low from before edge 23, when the wait ends, it must come
  // then too.
  int rise_edge;

  task automatic watch_request(bit exact);
    int edge_number;
    forever begin
      tick();
      edge_number = int'(core_cycle - reset_end);
      if (dut.request === 1'b1)
        break;
      if (dut.request !== 1'b0)
        fail($sformatf("%s: request %b at edge %0d after the core reset ended", case_name, dut.request,
                       edge_number));
      if (!exact && edge_number == REQUEST_EDGE && acknowledge_low_from(reset_end + 23, 1'b1))
        fail($sformatf("%s: request still low at edge %0d after the core reset ended, with the acknowledge low from before edge 23",
                       case_name, edge_number));
      if (edge_number >= RISE_LIMIT)
        fail($sformatf("%s: request did not rise within %0d edges after the core reset ended", case_name,
                       RISE_LIMIT));
    end
    if (edge_number < REQUEST_EDGE)
      fail($sformatf("%s: request rose at edge %0d after the core reset ended, before edge %0d", case_name,
                     edge_number, REQUEST_EDGE));
    if (exact && edge_number != REQUEST_EDGE)
      fail($sformatf("%s: request rose at edge %0d after the core reset ended, expected edge %0d", case_name,
                     edge_number, REQUEST_EDGE));
    if (!acknowledge_low_from(core_cycle - 2, 1'b0))
      fail($sformatf("%s: request rose at edge %0d after the core reset ended, with the acknowledge high within the two cycles before",
                     case_name, edge_number));
    rise_edge = edge_number;
  endtask

  // Let the exchange end
  task automatic settle();
    int waited;
    waited = 0;
    while (!(dut.request === 1'b0 && dut.acknowledge === 1'b0)) begin
      if (waited == SETTLE_LIMIT)
        fail($sformatf("%s: exchange not over %0d cycles after the request rose", case_name, SETTLE_LIMIT));
      tick();
      waited++;
    end
    repeat (4)
      tick();
  endtask

  // Reset length cases
  task automatic length_cases();
    int length;
    for (int index = 0; index < LENGTH_CASES; index++) begin
      length = MIN_RESET_CYCLES + index % 3;
      case_name = $sformatf("length case %0d (reset %0d cycles, ring phase %0.2f ns)", index, length, ring_phase);
      step_ring_phase();
      reset_and_start(length);
      watch_request(1'b1);
      settle();
      if ((index + 1) % PROGRESS_EVERY == 0 || index + 1 == LENGTH_CASES)
        note($sformatf("%0d of %0d length cases, request at edge %0d in each", index + 1, LENGTH_CASES,
                       REQUEST_EDGE));
    end
  endtask

  // Cut exchange cases
  // Half of the cuts start counting at the request's rise and half at the
  // acknowledge's, each 0 to 3 cycles later.
  int cut_latest_rise = 0;
  int answered_in_reset = 0;
  int fell_after_reset = 0;
  int latest_fall_edge = -1000;

  task automatic cut_cases();
    int  delay;
    bit  from_acknowledge;
    int  waited;
    int  fall_edge;
    for (int index = 0; index < CUT_CASES; index++) begin
      delay = index % 4;
      from_acknowledge = (index / 4) % 2 == 1;
      case_name = $sformatf("cut case %0d (exchange opened, ring phase %0.2f ns)", index, ring_phase);
      step_ring_phase();
      reset_and_start(MIN_RESET_CYCLES + index % 3);
      watch_request(1'b1);

      // Reach the cut point
      if (from_acknowledge) begin
        waited = 0;
        while (dut.acknowledge !== 1'b1) begin
          if (waited == RISE_LIMIT)
            fail($sformatf("%s: no acknowledge within %0d cycles of the request", case_name, RISE_LIMIT));
          tick();
          waited++;
        end
      end
      repeat (delay)
        tick();

      // Cut it with a minimum reset
      case_name = $sformatf("cut case %0d (reset %0d cycles after the %s rose, ring phase %0.2f ns)", index, delay,
                            from_acknowledge ? string'("acknowledge") : string'("request"), ring_phase);
      reset_and_start(MIN_RESET_CYCLES);
      watch_request(1'b0);
      if (rise_edge > cut_latest_rise)
        cut_latest_rise = rise_edge;
      if (acknowledge_rose_cycle >= pin_fell)
        answered_in_reset++;
      fall_edge = int'(acknowledge_fell_cycle - reset_end);
      if (acknowledge_fell_cycle >= pin_fell && fall_edge >= 0) begin
        fell_after_reset++;
        if (fall_edge > latest_fall_edge)
          latest_fall_edge = fall_edge;
      end
      settle();
      if ((index + 1) % PROGRESS_EVERY == 0 || index + 1 == CUT_CASES)
        note($sformatf("%0d of %0d cut cases, acknowledge raised after the pin fell in %0d, fell after the reset ended in %0d",
                       index + 1, CUT_CASES, answered_in_reset, fell_after_reset));
    end
  endtask

  // Run the cases
  initial begin
    note($sformatf("reset wait bench, clk_core %0.3f ns, clk_ring %0.1f ns", core_period, ring_period));

    // Bring both domains out of reset
    repeat (12)
      @(negedge clk_ring);
    tick();
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (8)
      @(negedge clk_ring);
    tick();
    if (dut.request !== 1'b0 || dut.acknowledge !== 1'b0)
      fail($sformatf("request %b and acknowledge %b after the first reset, expected both low", dut.request,
                     dut.acknowledge));
    note("both domains out of reset");

    length_cases();
    cut_cases();

    note($sformatf("%0d length cases, request at edge %0d after the core reset ended in each", LENGTH_CASES,
                   REQUEST_EDGE));
    note($sformatf("%0d cut cases, request at edge %0d to %0d after the core reset ended", CUT_CASES, REQUEST_EDGE,
                   cut_latest_rise));
    note($sformatf("acknowledge raised after the pin fell in %0d cuts, fell after the reset ended in %0d, latest after edge %0d",
                   answered_in_reset, fell_after_reset, latest_fall_edge));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
