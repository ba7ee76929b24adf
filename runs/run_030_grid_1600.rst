Runs 30 to 32: the grid at 625 ps
=================================

At 625 ps the supply current rises with the clock and with the memories'
scaled figures (8.7 mW for every bank, 4.4 mW for each other macro). On
release 1.1's layout (run 29) the static drop reached 3.11% on VDD and
3.07% on VSS, over the 3% limit, against an aim of 2.7%.

Where the drop lies
-------------------

The drop map of run 29 peaks in the rows just above the lower bank row,
between x = 190 and 232 um (the bank access registers and the read mux),
and in the channel between banks 5 and 6 at the south edge. Over the
memories' own grids it stays under 0.7%. Along a row at y = 104 um the
drop is a sawtooth with the 10.8 um pitch of the M5 straps (2.3% under a
strap, 3.1% between two), and along the M5 strap at x = 200 um it is a
sawtooth with the 10.8 um pitch of the M6 straps (1.6 to 2.3%). Most of the
drop therefore lies in the M1 and M2 rails between M5 straps and in the
thin M5 straps themselves, not in M7 to M9.

Choice
------

Four grids were compared by the router's own grid analysis on the placed
block of run 30 (the analysis prices current from its own power estimate,
so only the ratios count):

==========================================  ==================  =====
Core grid                                   Worst drop (VDD)    Ratio
==========================================  ==================  =====
release 1.1: M5 at 10.8 um, 0.12 um wide    8.36 mV             1.00
M6 at 5.4 um, 0.16 um wide                  7.57 mV             0.91
M5 0.216 um wide                            7.41 mV             0.89
M5 at 7.2 um                                5.55 mV             0.66
M5 at 5.4 um                                3.94 mV             0.47
==========================================  ==================  =====

Run 30 took M5 at 5.4 um. Global routing left no overflow, but detailed
routing ended with 21 violations (shorts and end-of-line spacing on M6
and M7 just inside bank 3's west edge, x = 267 to 277 um), and the final
report's extraction stopped on the shorts. The doubled M5 straps and their
stacked vias in the 13.5 um channels between bank pairs take vertical
tracks that the bank pins need. Run 31 took M5 at 7.2 um, which keeps a
strap pair within 5 um of the row ends west of the difference map and at
the east edge, and routed clean.

Result
------

Run 32 (sign-off ``power`` and ``ir`` of the 1.6 GHz configuration on the
routed block)::

    PASS  power        4 of 4 items passed, 528 s
    PASS  ir           2 of 2 items passed, 868 s
    drop/VDD: 2.4417 % (at most 3), 17.1 mV at clkbuf_leaf_12__017838_ (217.674, 106.11)
    drop/VSS: 2.2046 % (at most 3), 15.4 mV at rebuffer18921 (211.032, 102.6)
    figures: power_mw=233.95

Worst drop on M1 by region at 625 ps, in % of VDD:

=============================================  ===========  ===========
Region                                         Run 29       Run 32
                                               VDD / VSS    VDD / VSS
=============================================  ===========  ===========
rows above the lower banks, x 190 to 232 um    3.11 / 3.07  2.44 / 2.20
logic band, x 84 to 190 um, y 84 to 126 um     2.43 / 2.40  1.95 / 1.80
south channel, x 232 to 274 um, y 0 to 21 um   2.22 / 2.95  1.40 / 1.71
upper logic band, y 147 to 211 um              2.08 / 2.00  1.89 / 1.85
over the memories                              0.66 / 0.71  0.66 / 0.71
=============================================  ===========  ===========

The aim of 2.7% is met on both rails at 625 ps. The drop at 678 ps comes
from the whole sign-off of the 1.475 GHz configuration (run 34).
