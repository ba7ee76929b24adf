Run 6: first whole sign-off, on the first routed design
=======================================================

The first routed design (the 0389eee netlist through the first clock tree,
route and final report of the flow, WNS −35 ps in the flow's report) went
through a whole sign-off run in a clean checkout of commit b03ce8c. It ran
for about an hour on six cores.

These checks passed: lock, design, bench, coverage, mutants, gatesim,
size, structure, grid, crossings, lvs, macros, placement, routing,
corners, equiv, constrained and exceptions. These failed::

    FAIL  electrical   slew/func/SS: 444 pins over; worst u_compound.read_select_s2[5]_clone14/CLK 0.4589 ns
                       port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n
    FAIL  parasitics   12 of 62367 loaded nets have no or partial parasitics: scan_core_out[3]_scan, ...
    FAIL  slack        setup/func/SS: -0.025008 ns, u_motion.weight_s4[9] to g_lane[6].u_lane.product_high_s5[21]
                       pulse_width/func/SS: -0.10186 ns, u_compound.read_select_s2[5]_clone14/CLK
    FAIL  clocks       slew/func/TT: 301.67 ps (at most 60), 980 of 10729 pins over
                       port_skew/func/SS/clk_core: 0.064 ns (at most 0.0339)
    FAIL  sdc          input_delay/func: scan_core_in[*]: no [[timing.port]] gives input_ns
    FAIL  rtl          random: 1171 differences from the RTL in 64 random runs: ...u_macro/wd_in[3] in cycle 0, ...
    ERROR power, ir    the parasitics do not fit the layout (instance scan_core_out\[3\]_buffer:Y not found)

Causes and fixes:

- Clock slew and pulse width. The cloned registers had been hung on the
  existing clock leaves, one of which then drove 187 sinks. The tree is now
  built again after cloning (flow commit 07853fe).
- Port buffer. ``rst_ring_n`` feeds only two synchronizers' first stages
  and port buffering left it bare. The tree step now buffers every bare
  input.
- Parasitics, power and IR. A bracket in the middle of the scan output
  buffer's name (``scan_core_out[3]_buffer``) was read as a bus bit. The
  names are now bracket-free.
- SDC. The scan ports had functional delays but no bar in the limits. The
  configuration now holds them to a fifth of their clock's period in
  ``func``.
- Setup. The old netlist; the restructured RTL (fdb0d79) leaves 110 ps of
  margin in synthesis.
- RTL comparison. Every listed difference is a bank's ``wd_in`` in cycle 0,
  the cycle in which the design's registers hold their random start
  values. The write-data registers that drive the banks were split by the
  cloning stage, so a copy may start from another value than its
  original, and the difference is gone one cycle later. The ``equiv``
  check, which proves the final netlist against the synthesized one,
  passed.

The DRC check was still running when this record was written.
