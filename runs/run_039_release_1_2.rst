Runs 39 to 42: release 1.2 of both grades
==========================================

A fresh clone of commit 8776276 beside the project's folder, with
``build/`` linked to an empty cache folder, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 PNR_CORES=8``
(run 39, 90 minutes): synthesis at 625 ps, the whole flow with its ECO
round, the hand-off views, sign-off of the 1.475 GHz configuration and
then of the 1.6 GHz configuration, and the own checks. The flow rebuilt
run 35's final DEF and netlist byte for byte, and the views equal the
committed ones (sign-off's ``rebuilt`` passed 6 of 6 in each
configuration). The record check wrote both configurations' figures to
``runs/signoff.csv``.

Sign-off of run 39::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS sce_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record

This is the first whole run of the 1.6 GHz configuration with its
benches at a 100 fs precision (runs 37 and 38). Its latency bench at
``+period_ns=0.625`` passed inside the coverage and mutant checks, and
the power run's clock list reads the workload's ``clk_core`` at
0.625 ns (``create_clock -name clk_core -period 0.625000000``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, run 39)
     - 1.475 GHz (678 ps)
     - 1.6 GHz (625 ps)
   * - Worst setup, SS
     - +72.3 ps
     - +19.3 ps
   * - Worst hold, FF
     - +5.1 ps
     - +5.1 ps
   * - Power of the workload
     - 216.5 mW
     - 234.6 mW
   * - Static drop, VDD / VSS
     - 2.30% / 1.99%
     - 2.47% / 2.15%
   * - Clock checks
     - 16 of 16
     - 16 of 16

The 1.6 GHz power is 0.1 mW above run 36's (234.5 mW), because the
workload now runs at exactly 625 ps. Run 32's drop at 625 ps (2.44% and
2.20%) was read with the earlier workload. Both drops peak at the same
clock buffer above the lower banks (x = 217.7 um, y = 106.1 um).

The own checks ran on the same build. Every item passed except the
``clk_core`` port-register skew, 31.6 ps at SS, 33.2 ps at TT and 41.4 ps
at FF against 30 ps, which stands in ``signoff/pending``, so ``make
signoff`` ended in an error from the own checks. The stage band is
97.1 ps at both grades (+58.8 to +155.9 ps at 678 ps, +5.8 to +102.9 ps
at 625 ps), the SLVT share 15.25%, the datapath loads 24, the scan chains
1,387 to 1,389 core flops with all nine flushed, no control output
unknown after reset on the RTL or the netlist, latencies of 9 and 12
cycles on the routed netlist, and the abstract, Liberty views and each
grade's SDC views agree with the block (port figures within 0.83 ps).

Release runs
------------

``signoff run signoff/sce.toml --release`` (run 40) and then
``signoff run signoff/sce_1600.toml --release`` (run 41), one after the
other with 14 jobs, each with its own output folder on run 39's build,
ended::

    SIGNOFF PASS sce: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sce_1600: 30 passed; not applicable: frozen, antenna, levels, faults

Each compared its 16 recorded figures with ``runs/signoff.csv`` as run 39
wrote it (``record`` 16 of 16) and gave the same figures as run 39. The
1.475 GHz run took 32 minutes and the 1.6 GHz run 35, most of it in the
``rtl``, ``exceptions`` and ``clocks`` checks.

Release 1.2 is therefore commit 8776276, both grades. The port-register
skew is the one own target still missed, so by the project's rule the
design is not signed off in full.

Constraint checks in CI
-----------------------

The test command passed in 48 minutes from a fresh clone of b66ccc5 with
nothing else on the machine. In its layout step, sign-off's
``constrained`` and ``exceptions`` checks of the routed design ended
about 20 minutes after ``slack``. Run 42 ran them alone on run 39's build
(``signoff run signoff/sce.toml --only constrained,exceptions`` with 6
jobs)::

    PASS  exceptions   3 of 3 items passed, 1720 s
    PASS  constrained  19 of 19 items passed, 1720 s

They are not slowed by the checks beside them, so they set CI's length.
On the placed design they take 4 minutes, but register cloning, the tree
and the ECO round add and rename cells after placement, and only the
routed netlist shows whether every endpoint is constrained and every
constraint still matches. CI keeps them on the routed design, and the
30-minute aim stays missed.
