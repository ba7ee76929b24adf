Run 27: make signoff from a clean checkout, and the release run
===============================================================

A fresh clone of commit 69f9f29 beside the project's folder, with
``build/`` linked to an empty cache folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis, the whole flow with
its ECO round, the hand-off views, sign-off and the own checks, in about
73 minutes on eight cores (synthesis, flow and views 18 minutes, sign-off
54 minutes with the test command running beside it). The flow rebuilt
run 26's final design exactly (the same DEF after the ECO round, byte for
byte), and sign-off's rebuilt check found the committed views equal to
the built ones::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, record

Passed: lock, rebuilt, size, placement, structure, design, grid, bench,
crossings, macros, coverage, lvs, electrical, parasitics, slack, corners,
power, routing, gatesim, exceptions, constrained, clocks, sdc, ir, equiv,
mutants, rtl, drc, goals, faults. The record check wrote 14 figures to
``runs/signoff.csv``. The flow's own report after the ECO round read
+33.2 ps of setup and +10.4 ps of hold; sign-off read +31.5 ps and
+7.9 ps.

The own checks passed the floorplan check (31 items), route overflow (0),
``scan_en`` timed in shift, the SLVT share (9.56%), datapath loads (24),
the stage slack band (58.1 ps), scan shift through all nine chains, the
four-state reset check, the latencies on the routed netlist (9 and 12
cycles) and the read-back of the views. They failed one item, the
``clk_core`` port-register skew::

    over: clk_core port register skew 31.6 ps, limit 30.0 ps   (SS)
    over: clk_core port register skew 32.4 ps, limit 30.0 ps   (TT)
    over: clk_core port register skew 35.3 ps, limit 30.0 ps   (FF)

so ``make signoff`` exited 1. The miss stands in ``signoff/pending``.

The release run (run 28) was ``signoff run signoff/sce.toml --release`` on
the same build, with run 27's record in ``runs/signoff.csv``, in 58
minutes::

    SIGNOFF PASS sce: 31 passed; not applicable: frozen, antenna, levels

The record check compared 16 figures with run 27's and passed.

The test command (``bash .ci/run`` with ``CI=true`` and an empty HOME)
ran from a fresh clone of 69f9f29 under ``/var/cache`` at the same time
and passed in 2,779 s: model checks, bench, coverage and mutants, synthesis
and its equivalence, the flow, the early sign-off and the floorplan check
on the placed design, sign-off's layout and timing checks on the routed
design, and the proof of the routed netlist against the RTL (exit 0).

The test command ran again from a fresh clone of f0470c8, which adds only
run 27's records, and passed in 2,233 s, with the release run's design
rule check beside it for the first 15 minutes.

After commit f1101cf, which merged two copies of a clock-arrival procedure
in the post-tree hook, the test command ran from a fresh clone of 55527a1
with nothing else running and passed in 2,598 s. Its final DEF and
netlist are byte for byte those of run 27. A first try stopped in the ECO
round when the cache disk filled (no space left for the SPEF), and passed
after old build folders were removed.
