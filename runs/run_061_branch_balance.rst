Runs 61 and 62: the free-running branch balanced against the gated one
=======================================================================

The layout of runs 55 to 58 spread its ``clk_core`` port registers over
33.1, 37.0 and 42.6 ps at SS, TT and FF (own clocks check on the flow's
extraction), against 30 ps. Run 61 mends the cause in the ECO round, and
run 62 signs the result off from a fresh clone. Both used eight threads
for the flow.

The cause
---------

A probe timed every ``clk_core`` register and port register of run 58's
routed design at SS, TT and FF, one corner a session, on the flow's
extraction, and traced each clock path to the root. The engine clock gate
and the free-running branch hang on the same net, behind the SLVT root
chain. The tree builder balanced the two with a trunk of single-load
buffers ahead of the free-running branch, three of them RVT, one SLVT and
the last, which forks to the branch's four subtrees, RVT again. The gated
side is built of SLVT and LVT buffers for the most part.

.. list-table:: Arrivals of run 58 on the flow's extraction
   :header-rows: 1

   * - 
     - SS
     - TT
     - FF
   * - Mean, registers behind the engine gate
     - 579.8 ps
     - 427.3 ps
     - 343.9 ps
   * - Mean, free-running registers
     - 571.8 ps
     - 415.3 ps
     - 330.3 ps
   * - Free-running port registers
     - 564.3 to 580.5 ps
     - 411.0 to 422.1 ps
     - 325.7 to 336.7 ps
   * - Gated port registers
     - 572.9 to 597.4 ps
     - 425.5 to 448.0 ps
     - 341.1 to 368.3 ps

RVT slows more from FF to SS than SLVT and LVT do, so the trunk left the
free-running registers 8 ps ahead of the gated ones at SS and 14 ps at
FF. The earliest port registers were the input registers and ``si_ready``
on the free-running side, the latest ``output_valid_s9`` and the chain
ends behind the bank write-data gates. No uniform delay on the
free-running side could close all three corners: one SLVT ``BUFx2``
ahead of the trunk gave 24.5, 25.6 and 33.6 ps, two gave 38.5 ps at SS.
Swapping the trunk cells' Vt alone moved the free-running side earlier,
by far more at SS (all SLVT: -61 ps at SS, -19 ps at FF).

Run 61: the balance step
------------------------

A new step of the ECO round (``flow/eco.tcl``, ahead of the memory lead
and the repair) finds the trunk as the buffers that every free-running
port register's clock passes, down to the first fork, and tries each
trunk cell in each other Vt and one ``BUFx2`` of each Vt ahead of the
trunk alone on the routed extraction, at the slow and fast corners. Every
free-running register moves by the same time, so the step adds the
shifts of each set of changes and picks the set with the least spread at
the worse corner, with the free-running window centred in the gated one.
On run 61's input (the round's timing before the root chain swap)::

    ECO: balance before, slow: free-running 648.1 to 664.9 ps, gated 656.7 to 682.0 ps, spread 33.9 ps
    ECO: balance before, fast: free-running 352.7 to 364.0 ps, gated 369.6 to 395.7 ps, spread 43.1 ps
    ECO: balance aim: free-running side +14.1 ps slow, +23.2 ps fast, spread 25.3 and 26.1 ps
    ECO: balance after, slow: free-running 664.2 to 681.0 ps, gated 656.6 to 681.8 ps, spread 25.3 ps
    ECO: balance after, fast: free-running 376.7 to 388.0 ps, gated 369.5 to 395.6 ps, spread 26.1 ps

The trunk went to SLVT (``clkbuf_2_0_0``, ``clkbuf_3_0_0``,
``clkbuf_4_0_0``) and LVT (``clkbuf_5_0_0``, ``clkbuf_6_0_0``), with four
``BUFx2`` SLVT ahead of it. The shift moves the free-running registers
later than the gated ones that launch into them, and the round's repair
times function mode only, so the step then holds ``scan_en`` at 1 and
puts hold buffers before each scan input of a free-running register whose
hold slack lies under the 10 ps margin: 96 hops, 106 buffers.

The rest of the round ran as before: the memory lead took one delay
buffer (51.0 ps), no port register was moved, 17 drivers into the
memories were upsized on the extraction (6 in run 58), and the Vt passes
ended at +28.1 ps of setup and +8.0 ps of hold at 625 ps on the flow's
extraction (run 58: +16.4 and +7.5), with an SLVT share of 15.19%.

Own clocks check, before and after (``clk_core_port_skew_ps``, the flow's
extraction, func and shift alike):

======  ========  ========
Corner  Run 58    Run 61
======  ========  ========
SS      33.1 ps   26.2 ps
TT      37.0 ps   23.4 ps
FF      42.6 ps   28.4 ps
======  ========  ========

The mean insertion at SS went from 576.0 to 577.9 ps. Sign-off's
``slack`` and ``electrical`` passed at both grades: setup +78.6 / +25.6 ps
(the worst path a memory read into ``compound_high_s3``, an estimate),
hold +5.9 ps at FF (``frame_start`` into its input register; run 58 +3.8
ps on a scan hop). Own timing on sign-off's extraction at 625 ps, with
the memories' paths set apart: +27.6 ps of setup at SS without them (the
engine gate's enable), +25.5 ps from the memories and +47.4 ps into them;
hold at FF +7.1 ps without them and +28.0 ps into them. At 678 ps the
paths without the memories keep +80.6 ps. The own checks passed every
item but the views, whose committed files were run 58's; they passed
once taken from this build. Stage band 42.4 ps (+35.1 to +77.4 ps at
625 ps, +88.1 to +130.4 ps at 678 ps).

The FF corner keeps the least room, 1.6 ps: the gated port registers
alone spread over 26 ps there, from the bank address registers to
``output_valid_s9`` and the chain ends behind the bank write-data gates,
which the step does not touch.

Run 62: sign-off from a fresh clone
-----------------------------------

Commit 4c3c0db was cloned into a new folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS="--release --record"`` rebuilt it. The
DEF and the netlist came out byte for byte as run 61's, and every own
check passed (port-register skew 26.2 / 23.4 / 28.4 ps, stage band
42.4 ps, SLVT 15.19%, loads 23, nine chains flushed, latencies 9 and 12,
views within 2 ps). Both sign-off calls ended at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so sign-off refuses ``--release`` and ``--record`` in one run. Sign-off
then ran with ``--record`` alone, one grade after the other, on that
build (53 minutes each, eight threads)::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS sce_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record

No release run followed.

=========================  ==============  ==============  ==============  ==============
Figure                     run 60, 678 ps  run 62, 678 ps  run 60, 625 ps  run 62, 625 ps
=========================  ==============  ==============  ==============  ==============
Setup, sign-off            +79.9 ps        +78.6 ps        +26.9 ps        +25.6 ps
Hold at FF                 +3.8 ps         +5.9 ps         +3.8 ps         +5.9 ps
``power_mw``               195.78 mW       195.83 mW       212.25 mW       212.31 mW
Clock-tree buffers         11.73 mW        11.75 mW        12.62 mW        12.63 mW
Drop VDD / VSS             1.88 / 1.73%    1.87 / 1.73%    2.03 / 1.86%    2.02 / 1.86%
Cells after routing        73,335          73,138          73,335          73,138
Port-register skew SS      33.1 ps         26.2 ps         33.1 ps         26.2 ps
Port-register skew TT      37.0 ps         23.4 ps         37.0 ps         23.4 ps
Port-register skew FF      42.6 ps         28.4 ps         42.6 ps         28.4 ps
=========================  ==============  ==============  ==============  ==============

The worst setup path is now a bank read into ``compound_high_s3`` at every
corner, an estimate on the memories' typical view; the worst hold path is
``frame_start`` into its input register. ``runs/signoff.csv`` and
``runs/stage_slack.rst`` are run 62's.

The test command (``bash .ci/run`` with ``CI=true``, an empty HOME and PATH
alone) then ran from a fresh clone of commit 77480a0, alone on the
machine, and passed in 2,947 s (49 minutes, against the aim of 30); the
flow rebuilt run 61's DEF byte for byte.
