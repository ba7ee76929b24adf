Run 45: clock tree trials
=========================

The clock tree took 12.6 mW in release 1.2 (2,384 buffers and inverters)
and 13.7 mW after the memory and pair gates of run 44 (3,112). Run 43
put 4.9 mW in the engine gate's trunk (290 buffers) and 5.8 mW behind the
inferred leaf gates (1,448 buffers, about three behind every gate of
15 registers). ``clk_core``'s insertion delay was 484 ps on average and
526 ps at most at SS in release 1.2, and 495 and 523 ps in run 44. Run 45
tried three ways to build the same slew and skew targets with fewer
buffers. None of them was taken into the release: the tree of release 1.2's
method stays, and both goals are met without it (run 44).

Trials on the placement
-----------------------

The first trials built the tree alone on release 1.2's placed design, with
the flow's tree settings (``-max_skew 30 -max_slew 60``, clock wires priced
on M5) and the early registers' leads, and read the tree's cells, the
register clock-pin slew at SS and the clock power of a vectorless estimate
at SS. The estimate prices every gate as open, so only the differences
between rows count.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Tree
     - Cells
     - Insertion mean
     - Pins over 60 ps
     - Clock mW
   * - Release 1.2's settings, leads as skew
     - 2,634
     - 482.5 ps
     - 0
     - 11.1
   * - The same without the leads
     - 1,744
     - 486.2 ps
     - 0
     - 8.8
   * - Every inferred gate a leaf, sized ICGx6p67DC
     - 571
     - 480.9 ps
     - 1,764
     -
   * - Every inferred gate a leaf, sized ICGx3
     - 813
     - 446.2 ps
     - 5,344
     -
   * - Gates within 30 um and 40 registers as leaves
     - 1,612
     - 480.5 ps
     - 3,205
     -
   * - Sink clusters of 32 within 40 um
     - 2,883
     - 490.2 ps
     - 0
     - 12.2
   * - ``-max_slew 70``
     - 2,703
     - 463.1 ps
     - 6
     - 11.1
   * - Large SLVT buffers only
     - 2,155
     - 500.9 ps
     - 0
     - 12.3

Leaf gates drive their registers without buffers, but an ICG cell's output
is too weak for a group of 16 registers spread over 20 to 60 um: more than
1,700 register clock pins came out over 60 ps at SS, which the
specification's 60 ps at TT does not allow. The cluster, slew and buffer
settings move the tree by a few percent either way. The leads cost most:
built as skew within the register tree, the read-select (70 ps) and
write-gather (170 ps) leads took about 900 buffers and 2.3 mW of the
estimate, because every branch that shares a trunk with an early register
is padded back.

Early registers on branches of their own
----------------------------------------

The third trial ran the whole flow (on the gated RTL of run 44) with the
leads built differently: the register tree was built balanced, then the
518 select registers and the 16 gates of the gather registers moved to
two copies of the engine gate, each with a tree of its own and delay
buffers before it to set its lead. The memory tree's copy and the gather
copy started at the top of the root buffers.

=====================================  ===========  =============
After the tree (placement estimate)    Run 44       Trial
=====================================  ===========  =============
Register tree buffers (second build)   2,776        1,553
Register mean insertion at SS          473 ps       398 to 404 ps
Select lead                            60.6 ps      74.8 ps
Gather lead                            144.8 ps     100.3 ps
=====================================  ===========  =============

On global routes the register tree came out 60 to 70 ps slower than its
placement estimate (port registers at 456 to 484 ps), far more than the
memory tree and the early branches, so the memory lead fell from 41.5 to
0.6 ps and had to be restored with a delay buffer before the whole register
tree. The gather lead stayed near 100 ps, because its gates and their own
trees follow the copy. After routing and the ECO round the layout kept
+6.1 ps of setup and +1.6 ps of hold on the flow's extraction, but its
SLVT share was 28.51% before the ECO's threshold passes, over the
specification's 28% (run 44: 12.89%). Repair had spent SLVT cells on the
setup that the slower routed tree took. The trial was stopped there,
without a sign-off run.

What stays open
---------------

The tree is built as in release 1.2. A tree with fewer buffers needs a
clock-wire estimate at the tree step that matches global routing, so that
the early and memory branches can be timed against it, and a gather lead
that reaches 170 ps from a branch of its own. The figures of the final
tree, against release 1.2's, are in the release record of release 1.3
(``runs/run_051_release_1_3.rst``).
