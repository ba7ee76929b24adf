Runs 30 to 35: timing closure at 625 ps
=======================================

The layout was closed at 625 ps, the 1.6 GHz grade's period, with the RTL
frozen. Synthesis and every flow stage now read the constraints at 625 ps
(``SCE_CORE_PERIOD`` in ``flow/grade.mk``). Synthesis gave 50,183 cells
with 11.9% SLVT (49,133 and 8.3% at 678 ps).

Rounds
------

==========  ======================================================  ==============================================
Run         Change                                                  Result
==========  ======================================================  ==============================================
30          synthesis and flow at 625 ps, M5 straps at 5.4 um        global route +2.1 ps, no overflow; 21 shorts
                                                                    and spacing errors beside bank 3 after
                                                                    detailed routing, so the final report stopped
31          M5 at 7.2 um; vias priced in the flow's extractions;    global route −4.2 ps, routed clean; final
            memory clock lead 45 ps; ECO round as in release 1.1     report −24.3 ps; after the ECO round +1.8 ps;
                                                                    sign-off +14.7 ps setup at 625 ps, −0.55 ps
                                                                    hold at FF
32          ECO round rerouting only its changed nets, Vt passes     ECO +17.7 ps; sign-off +21.6 ps setup, +2.1 ps
            on every setup path, hold passes by Vt                  hold; bank 11's clock pin 103.3 ps at SS
33          ECO round upsizes a memory clock buffer only over 57 ps  ECO +21.1 ps, +8.8 ps hold; sign-off +22.7 ps
                                                                    setup at 625 ps, +75.7 ps at 678 ps, +5.2 ps
                                                                    hold; every memory clock pin within 60 ps
34          make signoff from a clean checkout of f61241d           run 33 rebuilt byte for byte; sign-off of the
                                                                    1.475 GHz grade failed one ``clocks`` item
                                                                    (``output_valid_s9`` 34.0 ps after the mean,
                                                                    over 33.9 ps); stopped during the 1.6 GHz run
35          ECO round moves a late port register's clock ahead of   port register +32.5 to −7.4 ps off the mean;
            its clock buffer, after the repair                      sign-off ``clocks`` 16 of 16 and ``slack`` pass
                                                                    at both grades: +19.3 ps setup at 625 ps,
                                                                    +72.3 ps at 678 ps, +5.1 ps hold
==========  ======================================================  ==============================================

Causes and fixes
----------------

Run 29 found the bank read into the C register 21.5 ps short on
sign-off's extraction, while the flow's own extraction read it as met.
The flow's extraction gave the cuts no resistance, because the technology
LEF has none, while sign-off gives them the platform's via figures (17.2
ohms on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 above). The
memory clock pins, reached through stacks of cuts, then arrived 12 ps
later on sign-off's figures, which moves the split of the bank loop. The
flow's final report, the ECO round and the views now price the cuts the
same way (``flow/via_resistance.tcl``). With it the flow's final report
and sign-off agree within a few ps on the memory paths.

The memory clock lead was derived again for 625 ps (specification,
section Timing budgets): 45 ps splits the bank loop evenly. The write
gather and read select leads of 170 and 70 ps were kept, because their
input paths still keep 50 to 57 ps at 625 ps (run 29).

The lane and motion stages were 9 to 14 ps short. Synthesis at 625 ps and
the flow's repair closed them by sizing and buffering, and the ECO round's
Vt passes (545 cells to SLVT in run 33) closed the rest. The SLVT share
ends at 15.3% (11,263 of 73,620 standard cells), under the 28% limit.

The worst path at global route ran from ``si_valid`` to a clock gate's
enable (−4.2 ps), because the gate is clocked ahead of the registers that
the port budget counts from. The ECO round's repair closed it.

The ECO round
-------------

Release 1.1's round took every signal net's wire off after its repair and
routed the block again from the guides, because the changed nets, routed
around the wires left in place, had held 20 to 30 shorts in run 21. That
second detailed route took about 500 s, and its own extraction differed
from the final one. The round now destroys the wires of the nets whose
pins changed, keeps every other wire, and routes the changed nets around
them in up to three rounds: a round with violations rips up the nets at
the router's markers, and a clean one rips up any memory clock net over
60 ps at SS with the wires around its pins. Only if violations remain
after three rounds is every net routed again.

In run 33 the round ripped up 8,325 nets, kept the wires of 66,699, and
routed 14,720 nets clean in one round (312 s); 14,176 nets ended with a
wire different from the flow's. The round took 384 s in all. Its own
extraction after routing and the final report's agree, since the final
report reads the same wires.

The Vt passes now take every setup path within 35 ps in functional mode,
worst first, up to an SLVT share of 26%. A hold pass then gives the cells
on hold paths within 8 ps a slower Vt of their own footprint where 30 ps
of setup remains, which keeps every wire. It was added after run 31,
where sign-off read −0.55 ps of hold at FF from ``write_high_s9[76]``
(clocked 170 ps early) into ``bank_write_data_s10[716]``.

Run 32's round upsized bank 11's clock buffer (BUFx10 to BUFx16f) to reach
an aim of 45 ps, set when every net was routed again. The upsized buffer's
nets were routed among the kept wires on M2 and M3 and read 103.3 ps.
With the wires kept, the aim is now 57 ps, so that buffers already under
the limit keep their routes.

Clock tree
----------

The register tree's slowest edges are at the inputs of the two root
buffers, driven by the clock ports through the driving cell of the
constraints (102.1 ps at ``clkbuf_0_clk_ring/A``, 94.9 ps at
``clkbuf_0_clk_core/A``), and at eight trunk buffers' inputs between 70
and 98 ps. Every register clock pin is within 63.7 ps at SS and 44.3 ps
at TT, and every memory clock pin within 60 ps at SS and TT (run 33). The
delays of these edges are in the timing that closes at both grades. A
clock-path transition limit in the constraints would bind the port
driver's assumption rather than the tree, so none is set.

Sign-off's ``clocks`` check holds each port register within 5% of the
period of the mean clock arrival, midway between early and late (33.9 ps
at 678 ps, 31.25 ps at 625 ps). Run 34 found ``output_valid_s9``, which
drives ``co_valid``, 34.0 ps late at SS. The ECO round now measures every
port register against the mean with sign-off's own procedure on the
extraction, and a register more than 25 ps late takes its clock from the
net ahead of its clock buffer where that brings it nearer. The move is
tried and taken back before the repair and made after it, because made
before it, the one move sent the repair another way, to an SLVT share of
31%. Run 35 moved ``output_valid_s9`` from +32.5 to −7.4 ps, and both
grades' ``clocks`` checks passed. The repair and the routes then came out
a little differently: the bank write enable of bank 0 ends at +5.8 ps on
the flow's extraction (+19.3 ps worst on sign-off's), and the stage band
is 97.1 ps.

The own ``clk_core`` port-register skew fell from 35.4, 44.0 and 51.3 ps
to 31.6 ps at SS, 33.2 ps at TT and 41.4 ps at FF, against 30 ps. It stays
in ``signoff/pending``.

Figures of run 35
-----------------

==================================  ====================  ====================
Figure                              1.475 GHz (678 ps)    1.6 GHz (625 ps)
==================================  ====================  ====================
Setup, sign-off (SS)                +72.3 ps              +19.3 ps
Hold, sign-off (FF)                 +5.1 ps               +5.1 ps
Clocks, sign-off                    16 of 16              16 of 16
Stage band (flow's extraction)      97.1 ps               97.1 ps
Worst and best stage                +58.8, +155.9 ps      +5.8, +102.9 ps
SLVT share                          15.25%                15.25%
Cells after routing                 77,619                77,619
==================================  ====================  ====================

The whole sign-off of both grades from a clean checkout is run 36.
