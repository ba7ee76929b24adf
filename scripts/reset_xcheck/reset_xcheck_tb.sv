// Reset unknown-state testbench

`timescale 1ns/10ps

module reset_xcheck_tb;

  localparam int ResetCycles = 8;
  localparam int InResetMargin = 4;
  localparam int ReleaseMargin = 6;
  localparam int HoldCycles = 40;
  localparam int IdleCycles = 100;

  typedef enum {Free, Low, Known} expectation_t;

  // Run the clocks slow enough for the netlist's unit flop delay, and out of step
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #5 clk_core = !clk_core;
  always #23 clk_ring = !clk_ring;

  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         si_ready;
  logic         co_valid;
  logic [127:0] co_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_core_out;
  logic         scan_ring_out;

  sce u_dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .si_valid       (1'b0),
    .si_ready       (si_ready),
    .si_data        (128'd0),
    .si_row         (8'd0),
    .si_last        (1'b0),
    .si_angle       (4'd0),
    .frame_start    (1'b0),
    .co_valid       (co_valid),
    .co_data        (co_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_core_in   (8'd0),
    .scan_core_out  (scan_core_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  // Watch the engine clock behind its gate
  // The runner writes the probe, because the gate's path differs between the
  // RTL and a flat netlist.
  logic engine_clock;
  int   engine_edges = 0;

  reset_xcheck_probe u_probe (
    .engine_clock (engine_clock)
  );

  always @(posedge engine_clock) begin
    engine_edges++;
  end

  expectation_t core_expect = Free;
  expectation_t ring_expect = Free;
  int           errors = 0;
  string        phase = "start";

  // Check the core outputs
  always @(negedge clk_core) begin
    if (core_expect != Free && $isunknown({si_ready, co_valid})) begin
      errors++;
      if (errors <= 10) begin
        $display("reset_xcheck: %s: si_ready %b co_valid %b unknown at %0t", phase, si_ready, co_valid, $time);
      end
    end else if (core_expect == Low && (si_ready || co_valid)) begin
      errors++;
      if (errors <= 10) begin
        $display("reset_xcheck: %s: si_ready %b co_valid %b high in core reset at %0t", phase, si_ready, co_valid,
                 $time);
      end
    end
  end

  // Check the ring output
  always @(negedge clk_ring) begin
    if (ring_expect != Free && $isunknown(ring_out_valid)) begin
      errors++;
      if (errors <= 10) begin
        $display("reset_xcheck: %s: ring_out_valid unknown at %0t", phase, $time);
      end
    end else if (ring_expect == Low && ring_out_valid) begin
      errors++;
      if (errors <= 10) begin
        $display("reset_xcheck: %s: ring_out_valid high in ring reset at %0t", phase, $time);
      end
    end
  end

  // Hold a core reset for its minimum length
  // The outputs must be low from shortly after the assertion and known from
  // a few cycles after the synchronized release.
  task automatic reset_core();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (InResetMargin) @(negedge clk_core);
    core_expect = Low;
    repeat (ResetCycles - InResetMargin) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_expect = Free;
    repeat (ReleaseMargin) @(negedge clk_core);
    core_expect = Known;
  endtask

  task automatic reset_ring();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (InResetMargin) @(negedge clk_ring);
    ring_expect = Low;
    repeat (ResetCycles - InResetMargin) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_expect = Free;
    repeat (ReleaseMargin) @(negedge clk_ring);
    ring_expect = Known;
  endtask

  initial begin
    $display("reset_xcheck: every register and memory starts unknown");

    // Silence the design's own assertions until its first reset, because
    // they read unknown state before it
    $assertoff(0, u_dut);

    // Reset the core alone, with the ring still unknown
    // Outputs known before any reset would mean a two-state run, in which
    // this check proves nothing.
    phase = "core reset from unknown state";
    $display("reset_xcheck: %s", phase);
    repeat (4) @(negedge clk_core);
    $display("reset_xcheck: before reset si_ready %b co_valid %b ring_out_valid %b", si_ready, co_valid,
             ring_out_valid);
    if (!$isunknown({si_ready, co_valid, ring_out_valid})) begin
      $display("FAIL reset_xcheck (outputs known before reset, so the run is not four-state)");
      $fatal(1, "reset_xcheck: outputs known before reset");
    end
    reset_core();
    $asserton(0, u_dut);
    repeat (HoldCycles) @(negedge clk_core);

    // Reset the ring alone, with the core running
    phase = "ring reset alone";
    $display("reset_xcheck: %s", phase);
    reset_ring();
    repeat (HoldCycles) @(negedge clk_ring);

    // Reset the core while the engine clock is gated between bursts
    phase = "core reset while idle";
    $display("reset_xcheck: %s", phase);
    repeat (IdleCycles - IdleCycles / 4) @(negedge clk_core);
    begin
      int edges_before;
      edges_before = engine_edges;
      repeat (IdleCycles / 4) @(negedge clk_core);
      if (engine_edges != edges_before) begin
        $display("FAIL reset_xcheck (the engine clock still runs after %0d idle cycles)", IdleCycles);
        $fatal(1, "reset_xcheck: engine clock not gated while idle");
      end
      $display("reset_xcheck: engine clock gated, %0d edges since start", engine_edges);
    end
    reset_core();
    repeat (HoldCycles) @(negedge clk_core);

    // Reset both domains together
    phase = "both resets together";
    $display("reset_xcheck: %s", phase);
    fork
      reset_core();
      reset_ring();
    join
    repeat (HoldCycles) @(negedge clk_ring);

    $display("FIGURE reset_unknown_samples %0d", errors);
    if (errors != 0) begin
      $display("FAIL reset_xcheck (%0d samples unknown or high)", errors);
      $fatal(1, "reset_xcheck: %0d samples unknown or high", errors);
    end
    $display("PASS reset_xcheck");
    $finish;
  end

endmodule
