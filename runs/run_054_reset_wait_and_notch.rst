Runs 54 to 60: the wait after a core reset and the notch at half the height
============================================================================

Two changes went into one new layout. The frame sequencer waits 24 cycles
after a core reset before it counts the acknowledge as low (specification,
section Configuration transfer), and the notch starts at y 140.40 um, half
the height, in place of 140.535 um. The row under the notch's lower edge
ends at the notch corner, because the grid draws no rail on the die edge.
All runs used eight threads for the flow.

Testbench before and after
--------------------------

The ``reset_core`` run gained 36 minimum-length core resets that cut an
exchange 0 to 2 cycles after the request rises, each followed by a frame
start in the first cycle after the reset and a clear request committed 0 to
11 ring cycles later. On the RTL of release 1.3, at 0.678 and 0.625 ns::

    BENCH FAIL error flags 04 after a clear request committed once the frame had opened, expected 00 (core cycle 31112, 21093936)
    BENCH FAIL error flags 04 after a clear request committed once the frame had opened, expected 00 (core cycle 31470, 19700220)

With the wait, every run of the testbench ends with ``BENCH PASS`` at both
periods, and ``workload`` still prints ``FIGURE frame_cycles 8289``.
Sign-off's ``bench``, ``coverage`` and ``mutants`` checks passed on the new
RTL (lines 99.2%, branches 98.3%, mutants 86.7%, control 95.0%). No mutant
of the new counter was drawn in that run.

The comparison with release 1.2's RTL now carries the wait into its
reference. Without it, ``restart``, ``stalls_restart`` and ``reset_core``
differ at the first frame start that falls in the wait (``si_ready`` at
core cycles 18717, 27619 and 3442); with it, all eleven runs pass.

Run 54: release 1.3 rebuilt
---------------------------

Commit 56b8ded was built again from an empty folder on this machine as a
reference. Its ECO round ended at +11.8 ps of setup and +7.8 ps of hold at
625 ps on the flow's extraction, with an SLVT share of 13.55%, and its
clocks read as run 50's (mean insertion 467.2 ps at SS, memory lead
76.5 ps, port-register skew 31.5 ps).

Run 55: the new layout
----------------------

Synthesis gave 48,509 cells (release 1.3: 48,264). Global routing left no
overflowed edge. The ECO round ended 17.3 ps short at 625 ps on the flow's
extraction, on the bank write data pins::

    u_compound.bank_write_data_s10[242]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   98.5  781.6
    _055289_/Y (INVx1_ASAP7_75t_SL)        16.1 fF  177.8 ps slew   78.7  860.3
    rebuffer10966/Y (INVx2_ASAP7_75t_SL)   18.6 fF  128.2 ps slew   78.4  938.7
    rebuffer10964/Y (INVx2_ASAP7_75t_SL)   29.4 fF  189.9 ps slew  108.0 1046.7
    slack (VIOLATED)                                                -17.5

The repair, which times on placement estimates, had seen 8.3 ps to spare
on the same pins. Sign-off's ``slack`` check passed at both grades
(+54.4 ps at 678 ps, +1.4 ps at 625 ps, hold +3.8 ps at FF), and so did
``electrical`` and ``clocks``. The own checks failed the stage band
(102.4 ps against 100, the worst stage at -17.5 ps) and the port-register
skew (33.1 ps at SS).

The clock tree came out 190 ps later than release 1.3's at every register
(mean insertion 659.9 ps at SS against 467.2). 130 ps of it lies in the
three buffers from the ``clk_core`` port to the tree's first branch, which
the tree builder made RVT (BUFx4, BUFx4, BUFx24, 265 ps) where release
1.3's were SLVT (three BUFx6f, 135 ps). The rest lies in the engine-gated
branch, one level deeper than release 1.3's.

Run 56: drivers upsized before the repair
-----------------------------------------

The ECO round upsized 582 inverters and buffers on the paths into the
memories on the extraction, ahead of its repair. The repair then saw 483
endpoints within its margin, resized 16,174 cells and put in 506 hold
buffers, and the SLVT share rose to 27.93%, against the limit of 28. Not
taken.

Run 57: drivers upsized on the routed extraction
------------------------------------------------

The same pass moved after the round's routing, on the routed extraction,
and to the paths within 10 ps of setup. It upsized 6 drivers, whose 18 nets
were routed again in 16 s with no violation. Setup at 625 ps on the flow's
extraction went from -17.3 to +7.0 ps, and the SLVT share stayed at 14.65%.
Sign-off's ``slack`` check gave +70.3 ps at 678 ps and +17.3 ps at
625 ps, hold +3.8 ps. The stage band fell to 50.5 ps.

Run 58: the clock root chains by threshold voltage
--------------------------------------------------

The ECO round then swapped the buffers of each clock's root chain to SLVT,
which keeps their wires (three on ``clk_core``, none on ``clk_ring``).
The mean insertion at SS fell from 659.9 to 576.0 ps (TT 424.2, FF
341.2 ps), and sign-off's ``slack`` check gave +79.9 ps at 678 ps and
+26.9 ps at 625 ps, hold +3.8 ps at FF, with ``electrical`` passing at
both grades. The flow's own extraction read +16.4 ps of setup and +7.5 ps
of hold at 625 ps, and the SLVT share ended at 14.63%. The own checks
passed every item but two. The port-register skew read 33.1, 37.0 and
42.6 ps at SS, TT and FF (release 1.3: 31.5, 22.8 and 24.1), with the
insertion of each register moved alike by the root chain. The abstract
check failed only because the committed views were still release 1.3's,
and passed once they were taken from this build. The stage band stayed at
50.5 ps (+87.5 to +138.0 ps at 678 ps, +34.5 to +85.0 ps at 625 ps), and
power read 195.8 mW at 1.475 GHz on run 57's layout.

The reset wait bench (``verif/README.rst``) was added after this run as an
extra bench of sign-off, whose coverage check ran it at 625 ps with
``BENCH PASS``.

Run 59: sign-off from a fresh clone
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 PNR_CORES=8`` ran
from a fresh clone of commit 7548d17 with an empty build folder. The flow
rebuilt run 58's routed DEF, netlist and views byte for byte. The
1.475 GHz configuration ended::

    ERROR mutants      0 of 1 items passed, 216 s
            error run: the bench does not build: %Error: tb/sce_reset_wait_tb.sv:111:16: Can't find definition of 'acknowledge' in dotted variable/method: 'dut.acknowledge'
    SIGNOFF FAIL sce (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, record

The mutant check builds every extra bench on a netlist that keeps only the
ports and the instantiated cells, and the reset wait bench reads two inner
nets. The run of the 1.6 GHz configuration was stopped. The bench moved
to the test command (``make reset-wait-bench`` and ``reset-wait-plants``),
and every other check of the 1.475 GHz configuration had passed.

Run 60: sign-off of both grades
-------------------------------

The clone of run 59 was pulled to commit 39938ea, and ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14 PNR_CORES=8`` ran there. The flow's
stages were kept by their input hashes, the ECO round and the views ran
again, and the routed DEF and netlist came out byte for byte as run 58's.
It ended::

    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS sce_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks then failed only ``clocks``, on the port-register skew
(signoff/pending), so ``make signoff`` ended in an error.

=================== ============== ============== ============== ==============
Figure              1.3, 678 ps    now, 678 ps    1.3, 625 ps    now, 625 ps
=================== ============== ============== ============== ==============
Setup, sign-off     +66.7 ps       +79.9 ps       +13.7 ps       +26.9 ps
Hold at FF          +1.8 ps        +3.8 ps        +1.8 ps        +3.8 ps
``power_mw``        195.27 mW      195.78 mW      211.71 mW      212.25 mW
Clock-tree buffers  11.32 mW       11.73 mW       12.18 mW       12.62 mW
Drop VDD / VSS      1.77 / 2.01%   1.88 / 1.73%   1.90 / 2.17%   2.03 / 1.86%
Synthesized cells   48,264         48,490         48,264         48,490
=================== ============== ============== ============== ==============

No release run (``--release``) was made of this build in this session.

Not checked here
----------------

No project test drives ``scan_en`` in function, resets the core while the
last rows drain, or runs random issue streams at the compound unit. The
mutant run draws a sample, so the counter of the new wait may still hold
a mutant that the testbench does not catch: a wait shortened to 16 cycles
would still pass every run.
