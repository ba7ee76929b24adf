Run 12: sign-off of the routed design of run 11
===============================================

The routed design of run 11 (commit bfe8584: the flow's ECO round on the
frozen RTL of fdb0d79) went through a whole sign-off run with
``--record``, which wrote ``runs/signoff.csv``. It took 48 minutes on
eight cores, DRC the longest at 48 minutes. The verdict::

    SIGNOFF FAIL sce (not signed off): 25 passed; failed: rtl, ir, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, power, drc, lvs,
corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func, SS)
     - +22.9 ps
   * - Hold slack, worst (FF)
     - +9.9 ps
   * - Setup slack, shift at SS
     - +105.4 ps
   * - Clock latency and skew, clk_core at SS
     - 512 ps, 55 ps
   * - Clock slew at the register clock pins (TT)
     - 43.3 ps
   * - Power on the workload (of which macros)
     - 206.2 mW (157.3 mW)
   * - Placed cells, cell area
     - 63,578, 9,592 um2
   * - Wire length, vias
     - 1,280,200 um, 764,188

The three failures, all in ``signoff/pending``::

    FAIL  electrical   slew/func/SS: 8 pins over; worst u_compound.bank_write_data_s10[98]/SE 0.3454 ns (at most 0.32)
    FAIL  ir           drop/VDD: 5.9093 % (at most 3), 41.4 mV at u_motion.u_diff.u_macro (269.072, 112.464)
                       drop/VSS: 5.6144 % (at most 3), 39.3 mV at u_motion.u_diff.u_macro (269.072, 112.08)
    FAIL  rtl          random: 832 differences from the RTL in 64 random runs of 20000 cycles:
                       u_compound.g_bank[9].u_bank.u_macro/wd_in[24] in cycle 0, ...

- Slew. The ECO round repairs the ``scan_en`` tree with its functional
  hold lifted (run 11), which took the misses from 360 pins at 0.454 ns
  to 8 at 0.345 ns. The last eight sit on one buffer of the tree; a
  second repair pass, or a larger buffer there, is the next step.
- IR drop. The memories' supply pins are horizontal M4 rails across each
  macro, and the macro grid joins them to the core's vertical M5 straps
  only where those cross, every 10.8 um. The difference map is 16.7 um
  wide and gets one or two crossings. Straps of its own over each memory
  are the next step; the banks, with three crossings for 8 mW each, stay
  under the difference map's figure.
- RTL comparison. The named differences are all bank write-data pins in
  cycle 0, before any register has been written. The write-data
  registers that drive the banks were split by the cloning stage, and a
  copy appears to start from another random value than its register.
  ``equiv``, which proves the routed netlist against the synthesized one,
  passed, and the synthesized netlist is proved against the RTL in CI.

The own checks on the same design (``scripts/own_checks.sh``) passed the
SLVT share (15.1%), utilization over the L (61.5%), scan shift through all
nine chains (11,440 flops), the four-state reset check and the latency
bench (9 and 12 cycles). They failed datapath loads, the stage slack band
(``runs/stage_slack.rst``), port-register skew and macro clock-pin slew,
and the floorplan check's chain balance and trace; each stands in
``signoff/pending``.
