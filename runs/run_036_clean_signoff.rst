Run 36: make signoff of both grades from a clean checkout
=========================================================

A fresh clone of commit 829e589 beside the project's folder, with
``build/`` linked to an empty cache folder, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14``: synthesis at
625 ps, the whole flow with its ECO round, the hand-off views, sign-off of
the 1.475 GHz configuration and then of the 1.6 GHz configuration, and the
own checks. The flow rebuilt run 35's final DEF byte for byte, and the
views equal the committed ones (sign-off's ``rebuilt`` passed 6 of 6 in
each configuration).

1.475 GHz grade (``signoff/sce.toml``, 678 ps)::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, record

Setup +72.3 ps (bank 1's read into ``compound_high_s3``), hold +5.1 ps at
FF, power 216.5 mW on the workload at 678 ps, static drop 2.30% on VDD and
1.99% on VSS. Sign-off's ``clocks`` check passed 16 of 16, with every port
register within 5% of the period of the mean arrival.

1.6 GHz grade (``signoff/sce_1600.toml``, 625 ps)::

    SIGNOFF FAIL sce_1600 (not signed off): 27 passed; failed: coverage, mutants; not applicable: frozen, antenna, levels, faults, record

Both failures are one: the locked latency bench, which sign-off runs with
``+period_ns=0.625`` inside its coverage and mutant runs, stops on the RTL::

    [0] latency bench on tests/cases/workload.txt, clk_core 0.625 ns
    [2897] frame 1
    BENCH FAIL frame 1 row 14 group 27 not on the next cycle (core cycle 3438)

It passes at 0.678 ns (run 36's 1.475 GHz run). At 625 ps the main bench
(14 of 14), gate simulation (20 of 20), slack (+19.3 ps setup, +5.1 ps
hold), clocks (16 of 16), power (234 mW) and every other check passed.

The cause is the simulation's time precision, not the design. The bench
toggles its clock every half period and counts cycles from the time, and
half of 625 ps (312.5 ps) is not a whole number of picoseconds, so at the
configuration's 1 ps precision its clock drifts against its own count and
two beats one cycle apart read as two cycles apart. Built by hand at a
100 fs precision, the same bench passes on the RTL at 0.625 ns with bank
and output latencies of 9 and 12 cycles. The 1.6 GHz configuration now
runs it at 100 fs, and sign-off's coverage of that configuration then
passed (run 37, ``--only coverage``). The design description of the
1.6 GHz grade then took the same precision, so that its bench, gate
simulation and power workload also run at exactly 625 ps, and sign-off's
design, bench, coverage and mutants of that configuration passed (run 38,
``--only design,bench,coverage,mutants``). No whole run of the 1.6 GHz
configuration has been made with the change.
The record check wrote both
configurations' figures to ``runs/signoff.csv``.

The own checks ran on run 35's build in the project's folder (the same
DEF): every item passed but the ``clk_core`` port-register skew, 31.6 ps at
SS, 33.2 ps at TT and 41.4 ps at FF against 30 ps, which stands in
``signoff/pending``. The stage band is 97.1 ps at both grades, the SLVT
share 15.25%, the loads 24, the scan chains 1,387 to 1,389 core flops with
all nine flushed, and each grade's SDC views read back equal to their
source.

The 1.6 GHz grade is therefore not signed off. Not run: the release runs of release 1.2 (``signoff run ... --release`` of
each configuration on this build), for lack of time in this round, and the
test command from a fresh clone.
