Runs 51 to 53: release 1.3
==========================

Run 51 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14
PNR_CORES=8`` from a fresh clone of commit 1071631 with an empty build
folder. Synthesis, the flow, the ECO round and the views took 14 minutes,
and the routed DEF and netlist came out byte for byte as run 50's. Runs 52
and 53 are ``signoff run signoff/sce.toml --release`` and ``signoff run
signoff/sce_1600.toml --release`` on that build, one after the other, each
with its own output folder.

Verdicts
--------

Run 51::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS sce_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run 52::

    SIGNOFF PASS sce: 31 passed; not applicable: frozen, antenna, levels

Run 53::

    SIGNOFF PASS sce_1600: 30 passed; not applicable: frozen, antenna, levels, faults

Both configurations pass the release bars on one build, so commit 1071631
is release 1.3 of both grades.

The own checks of run 51 passed every item but the port-register skew
at SS (31.5 ps against 30 ps; 22.8 ps at TT and 24.1 ps at FF), so
``make signoff`` ended in an error from them, as for release 1.2. Stage
band 86.7 ps, SLVT 13.55%, loads 24, overflow 0, every chain flushed,
reset X-check clean on the RTL and the netlist, latencies 9 and 12 on the
routed netlist, and the views read back.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off unless named)
     - Limit or goal
     - 1.475 GHz (678 ps)
     - 1.6 GHz (625 ps)
   * - ``power_mw`` over the workload at TT
     - 205.0 / 222.3 mW
     - 195.3 mW
     - 211.7 mW
   * - Worst setup, func and shift, SS/TT/FF
     - 0
     - +66.7 ps
     - +13.7 ps
   * - Worst hold, func and shift, SS/TT/FF
     - 0
     - +1.8 ps (FF)
     - +1.8 ps (FF)
   * - Static drop, VDD and VSS
     - 3% (aim 2.7%)
     - 1.77%, 2.01%
     - 1.90% VDD, 2.17% VSS
   * - SLVT share (own)
     - 28%
     - 13.55%
     - 13.55%
   * - Stage band at SS (own)
     - 100 ps
     - 86.7 ps (+74.9 to +161.6)
     - 86.7 ps (+21.9 to +108.6)
   * - Port-register skew, SS/TT/FF (own)
     - 30 ps
     - 31.5, 22.8, 24.1 ps (open)
     - the same (open)

The hold margin at FF fell from +5.1 ps in release 1.2 to +1.8 ps, on the
paths into bank 0's address pins, which run 50's Vt pass slowed as far as
the cells' thresholds allow (``runs/run_046_closure_1_3.rst``). Setup at
625 ps fell from +19.3 to +13.7 ps.

Power by part
-------------

From ``scripts/power_breakdown.py --tables-only`` on each configuration's
sign-off output of run 51, against run 43 (release 1.2's build).

.. list-table:: Power by part, mW
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - 1.475 GHz, 1.2 (run 43)
     - 1.475 GHz, 1.3 (run 51)
     - 1.6 GHz, 1.2 (run 43)
     - 1.6 GHz, 1.3 (run 51)
   * - Memory figures of the limits
     - 140.00
     - 140.00
     - 152.40
     - 152.40
   * - Memories, Liberty pins
     - 17.42
     - 10.90
     - 18.58
     - 11.55
   * - Flip-flops
     - 19.77
     - 15.91
     - 21.29
     - 17.13
   * - Clock-tree buffers
     - 12.61
     - 11.32
     - 13.57
     - 12.18
   * - Clock gates
     - 0.71
     - 0.71
     - 0.76
     - 0.77
   * - Combinational cells
     - 26.01
     - 16.43
     - 28.00
     - 17.69
   * - The design's part (power less the memory figures)
     - 76.52
     - 55.27
     - 82.20
     - 59.31
   * - ``power_mw`` (goal 205.0 and 222.3 mW)
     - 216.52
     - 195.27
     - 234.60
     - 211.71

The design's part fell by 21.3 mW at 1.475 GHz and 22.9 mW at 1.6 GHz,
28% of it in both grades, against the 15% that the goals take.

The memories' Liberty power fell by 6.5 mW at 1.475 GHz: each row SRAM
from 3.84 to 2.00 mW and the difference map from 3.75 to 0.92 mW, their
clocks now running in 45% and 20% of the cycles. The pair-gated write
data registers fell from 4.38 to 0.68 mW, and the combinational cells by
9.6 mW, since each pair's write data bits, with their repair and hold
buffers toward the bank pins, now change only on a write to that pair.

Clock tree
----------

The tree is built as in release 1.2 (run 45 has the trials). Measured on
the flow's extraction at SS with ``scripts/measure_tree.tcl``, and priced
by sign-off's power check at 1.475 GHz:

=================================  ====================  ====================
Tree                               Release 1.2 (run 39)  Release 1.3 (run 51)
=================================  ====================  ====================
Buffers, ``clk_core`` and ``clk_ring``  2,384                 2,399
Clock gates                        580                   599
``clk_core`` depth (cells)         9 to 15               9 to 17
``clk_core`` insertion, mean       484.0 ps              467.0 ps
``clk_core`` insertion, most       526.0 ps              496.2 ps
Engine gate trunk                  290 buffers, 4.88 mW  203 buffers, 3.66 mW
Behind the inferred leaf gates     1,448, 5.77 mW        1,489, 5.75 mW
Tree buffers' power                12.61 mW              11.32 mW
=================================  ====================  ====================

Sizing was not recovered at 625 ps. Run 43 bounded what the cells that
repair made larger than at synthesis could give back at 0.14 mW, and the
goals were met without it.

Test command
------------

``bash .ci/run`` (CI=true, an empty HOME, PATH alone, an empty build)
passed from a fresh clone of afb65ac in 2,462 s (41 minutes), with the
comparison with release 1.2 at both periods and the clock gate bench and
its planted faults among its steps, and rebuilt run 51's DEF byte for
byte. afb65ac differs from 1071631 only in the ECO script's two hold
passes sharing one procedure, which an ECO rerun showed to give the same
DEF and netlist; the commits after it change records and documents only.
