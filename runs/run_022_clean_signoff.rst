Run 22: make signoff from a clean checkout, and the release run
===============================================================

A fresh clone of commit 0b786ea beside the project's folder, with
``build/`` linked to an empty cache folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis, the whole flow with
its ECO round, the hand-off views, sign-off and the own checks, in 79
minutes on eight cores (synthesis, flow and views 28 minutes, the ECO round's reroute included;
sign-off 49 minutes). While its ECO round ran, the clone took commit
1af9cf4, which changes only ``views/`` (the views of run 21), so the
sign-off step ran at 1af9cf4; the flow's inputs are the same in both
commits. The flow rebuilt run 21's design exactly (the same DEF before
and after the ECO round, byte for byte, and the same LEF and Liberty
views)::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, record

Passed: lock, rebuilt, design, size, placement, structure, grid, bench,
coverage, crossings, parasitics, electrical, slack, corners, lvs, power,
macros, ir, exceptions, constrained, clocks, sdc, gatesim, routing, equiv,
rtl, mutants, drc, goals, faults. The record check wrote 14 figures to
``runs/signoff.csv``. The flow's own report after the ECO round read
+9.8 ps of setup and +8.0 ps of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 22
   * - Setup slack, worst
     - +10.2 ps
     - +3.0 ps
   * - Hold slack, worst
     - +7.0 ps
     - +2.4 ps
   * - Static IR drop, VDD / VSS
     - within 3%
     - 2.77% / 2.80%
   * - Power on the workload (TT)
     - 212.3 mW
     - 214.0 mW
   * - Cell area after routing (sign-off)
     - 10,304 um2
     - 10,545 um2
   * - Wire length
     - 1,287,400 um
     - 1,361,500 um
   * - Mutants, all / control
     - 80.0% / 90.0%
     - 96.7% / 90.0%

The own checks passed the floorplan check on the routed design (31
items), the SLVT share (8.21%), datapath loads (24 at most), the scan
shift simulation (9 chains, 13,344 flops), the four-state reset check on
the RTL and the routed netlist, the latency bench on the routed netlist
(9 and 12 cycles) and the view read-back (LEF, and 34 port figures at
each corner within 0.7 ps). They failed the stage slack band (251.3 ps
against 100) and the port register skew at TT (39.5 ps) and FF (50.2
ps); it is 22.1 ps at SS. Both are listed in ``signoff/pending``.
``make equiv-final`` on the routed netlist then ended EQUIVALENT (exit
0) in 50 seconds.

The release run (run 23, ``signoff run signoff/sce.toml --release`` on
the same build and commit) ended::

    SIGNOFF PASS sce: 31 passed; not applicable: frozen, antenna, levels

It passed every check that it ran, record left out, in 50 minutes, and
exited 0. Release 1.0 is marked at commit 1af9cf4.

Run 24 ran the own checks again on the same build at commit fb24b39,
which adds three items so that each listed miss has a check that fails
under it: the overflow after global routing, ``scan_en`` timed in the
shift constraints, and the memory clock pins held to 60 ps at SS as well
as at TT. They failed route_overflow (1 edge), scan_en_timed, the stage
slack band (251.3 ps) and the clock measurement (bank 1's clock pin at
68.7 ps at SS; port-register skew 39.5 ps at TT and 50.2 ps at FF), and
passed every other item, as in run 22.
