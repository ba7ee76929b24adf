// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CoreChains = 8;
  localparam int Chains = CoreChains + 1;
  localparam int MinCompared = 512;

  // Run both clocks at 100 MHz
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #5 clk_core = !clk_core;
  always #5 clk_ring = !clk_ring;

  // Hold the scan inputs unknown until the first pattern bit, so that no
  // known bit enters a chain ahead of it
  logic [CoreChains-1:0] scan_core_in = 'x;
  logic [CoreChains-1:0] scan_core_out;
  logic                  scan_ring_in = 1'bx;
  logic                  scan_ring_out;

  sce u_dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .si_valid       (1'b0),
    .si_ready       (),
    .si_data        (128'd0),
    .si_row         (8'd0),
    .si_last        (1'b0),
    .si_angle       (4'd0),
    .frame_start    (1'b0),
    .co_valid       (),
    .co_data        (),
    .clk_ring       (clk_ring),
    .rst_ring_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_core_in   (scan_core_in),
    .scan_core_out  (scan_core_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );

  logic        sent     [Chains][$];
  logic        received [Chains][$];
  logic [31:0] lfsr     [Chains];

  function automatic string chain_name(int chain);
    return chain < CoreChains ? $sformatf("core%0d", chain) : "ring";
  endfunction

  initial begin
    int cycles;
    int limit;
    int failures;
    int first_known [Chains];
    bit done;

    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 16384;
    end
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      first_known[chain] = -1;
    end
    $display("scan_shift: shifting up to %0d cycles through %0d chains", limit, Chains);

    // Sample the outputs, then drive the next pattern bit, at each falling edge
    // The shift ends once every chain has given enough known bits.
    cycles = 0;
    done = 1'b0;
    while (cycles < limit && !done) begin
      @(negedge clk_core);
      done = 1'b1;
      for (int chain = 0; chain < Chains; chain++) begin
        received[chain].push_back(chain < CoreChains ? scan_core_out[chain] : scan_ring_out);
        if (first_known[chain] < 0 && !$isunknown(received[chain][cycles])) begin
          first_known[chain] = cycles;
        end
        if (first_known[chain] < 0 || cycles - first_known[chain] < MinCompared) begin
          done = 1'b0;
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain].push_back(lfsr[chain][0]);
        if (chain < CoreChains) begin
          scan_core_in[chain] = lfsr[chain][0];
        end else begin
          scan_ring_in = lfsr[chain][0];
        end
      end
      cycles++;
      if (cycles % 1024 == 0) begin
        $display("scan_shift: %0d cycles", cycles);
      end
    end
    $display("scan_shift: shifted %0d cycles", cycles);

    // Check each chain
    // The flops start unknown, so the first known bit at an output is the
    // first bit sent and its cycle is the chain's length. Chains of SDFH
    // flops may invert, so the polarity is taken from that first bit.
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      int mismatches;
      int first_mismatch;
      logic inverted;

      length = first_known[chain];
      if (length < 0 || cycles - length < MinCompared) begin
        $display("scan_shift: chain %s gives no pattern within %0d cycles", chain_name(chain), cycles);
        failures++;
        continue;
      end

      inverted = received[chain][length] ^ sent[chain][0];
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
          mismatches++;
        end
      end
      $display("FIGURE scan_chain_length_%s %0d", chain_name(chain), length);
      if (mismatches != 0) begin
        $display("scan_shift: chain %s has %0d wrong bits of %0d, the first at cycle %0d",
                 chain_name(chain), mismatches, cycles - length, first_mismatch);
        failures++;
      end else begin
        $display("scan_shift: chain %s carries %0d bits intact%s", chain_name(chain), cycles - length,
                 inverted ? ", inverted" : "");
      end
    end

    if (failures != 0) begin
      $display("FAIL scan_shift (%0d chains broken)", failures);
      $fatal(1, "scan_shift: %0d chains broken", failures);
    end
    $display("PASS scan_shift");
    $finish;
  end

endmodule
