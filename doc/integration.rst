Cusimanse-SCE integration notes
===============================

You place ``sce`` as one hardened block. Its outline is an L, and the
northeast notch is left for the colour Doppler processor. The figures
below are taken from the routed design of run 61 (commit a53f9c8), which
the clean build of run 62 (commit 4c3c0db) rebuilt byte for byte. The block is delivered in two speed
grades from one layout: 1.475 GHz (``clk_core`` at 678 ps at SS) and
1.6 GHz (625 ps at SS). Every view serves both grades except the SDC
views, which are given for each grade. The ports and the register ring are
specified in the Cusimanse-SCE
interface specification, and the function in the Cusimanse-SCE
specification.

Outline and notch
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Bounding box
     - 421.20 x 280.80 um, origin at the southwest corner
   * - Notch (removed, northeast)
     - x 252.72 to 421.20 um, y 140.40 to 280.80 um (168.48 x 140.40 um)
   * - Area of the L
     - 94,618 um2
   * - Orientation
     - R0 as delivered, every figure in this note in the block's coordinates

The abstract gives the L as an OVERLAP polygon, and it has no obstruction
and no pin in the notch on any layer, so the neighbour can be placed in
the notch and abut both of its edges. The ASAP7 technology LEF has its
OVERLAP layer commented out. If you read the abstract with it as shipped,
the polygon is dropped with a warning and the placer sees the whole box.
Add the layer (``LAYER OVERLAP`` with ``TYPE OVERLAP``) to your copy of the
technology LEF.

The abstract is a cover abstract: M1 to M7 are obstructed over the whole
L, except for a gap of the layer's minimum spacing around each signal pin
that opens at the block edge, so the top reaches each pin from outside and
routes nothing else over the block on those layers. The obstruction within
72 nm of a pin is marked with the layer's minimum width
(``DESIGNRULEWIDTH``), because the ASAP7 technology LEF otherwise asks for
wide-metal spacing from it and the pins could not be reached. M8 and M9
are obstructed only over the block's own supply straps, and every shape,
the M9 supply pins included, lies inside the L; plan the top's routes
across the L on M8 and M9, between those straps.

Views
-----

``make views`` writes every view from the final layout into
``build/sce/views``, and copies the LEF, the Liberty files and the
constraints into ``views`` at the top of the repository. Sign-off checks
that the copies in ``views`` equal the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``views/sce.lef``
     - the abstract: bounding box, OVERLAP polygon of the L, pins, supply pins and obstructions clipped to the L
   * - ``views/sce_ss.lib``, ``sce_tt.lib``, ``sce_ff.lib``
     - a timing model for each corner, in functional mode, each written in a session of its own from the constraints without driving cells
   * - ``views/sce_func.sdc``, ``sce_shift.sdc``
     - 1.475 GHz grade: the constraints of each mode as read on the routed block, with ``clk_core`` at 678 ps and the port budgets counted from a named reference register
   * - ``views/sce_1600_func.sdc``, ``sce_1600_shift.sdc``
     - 1.6 GHz grade: the same with ``clk_core`` at 625 ps, the reset and crossing bounds at 625 ps and the chain ends at 125 ps
   * - GDS, gate netlist, SPEF
     - the merged layout, the final netlist with scan, and the extracted parasitics, in ``build/sce/views`` only

The Liberty models carry the block's derates in their setup and hold
arcs. Their delay arcs (clock to output) carry none, so you must apply the
block's 5% early and late derate to the instance, as the block's own
constraints do. ``scan_en`` has no timing arcs in the models, because they
are written in functional mode. Time scan shift at the top on the netlist
and SPEF with the shift view of your grade. The Liberty models are the
same at either period, so they serve both grades. Each model is written
in a session of its own with only its corner's libraries loaded, because
with several corners loaded the fast model takes the slow clock-to-output
and hides hold misses at the top.

Sign-off's worst hold is +5.9 ps at FF (run 62), from ``frame_start`` into
its input register with the port's minimum input delay of 0. Inside the
block the worst is +7.1 ps at FF, on a scan shift hop into a bank write
data register, and the paths into the memories keep +28.0 ps of hold at FF
(own timing on sign-off's extraction of run 61).
That figure is an estimate, because the memories have only a typical
Liberty view, whose cell delays are derated by 10% but whose setup and
hold checks are not. Flat timing of a top
with the block's netlist and SPEF can read internal hold a few
picoseconds worse than the block alone, so time the block's internal hold
again in context before you tape out.

``make views-check`` reads the views back, each in a session of its own.
It places the abstract in a small top and compares its outline, pins and
layers with the final layout, and checks that the notch is open on M1 to
M7, that every shape lies inside the L, that the clock pins are
``USE CLOCK``, that no layer but M1 to M9, V1 to V8 and the outline is
present, and that M1 to M7 are obstructed over at least 95% of the L with
each signal pin clear by the minimum spacing. It then times each Liberty
model under a wrapper, and compares the setup and hold slack through 34
port figures (``si_*``, ``frame_start``, ``co_*`` and ``ring_*``) with the
routed block at the same corner and with the same constraints. The tolerance is 2 ps. The own checks of run 62 ran it on that
build's views, which equal the committed ones, and every port figure
agreed within the tolerance at SS, TT and FF. Each grade's SDC views are read back into the timer on the routed
block, and give the same worst slacks and core period as the constraints
they were written from.

Pins
----

Every budget is the time left to the top outside the block, counted from
the mean clock arrival at the block's registers. The hold budget of every
port is 0. In scan shift every port has 2 ns on each side.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 20 10 18

   * - Edge
     - Ports
     - Layers
     - Position
     - Clock
     - Budget in ``func``
   * - West
     - ``clk_core``
     - M4
     - y 140.75 um
     - 
     - 
   * - West
     - ``si_valid``, ``si_data[127:0]``, ``si_row[7:0]``, ``si_last``, ``si_angle[3:0]`` (in)
     - M4, M6
     - y 137.36 to 192.53 um
     - ``clk_core``
     - 270 ps
   * - West
     - ``si_ready`` (out)
     - M4
     - y 137.87 um
     - ``clk_core``
     - 270 ps
   * - West
     - ``frame_start`` (in)
     - M6
     - y 143.38 um
     - ``clk_core``
     - 300 ps
   * - West
     - ``rst_core_n`` (in)
     - M6
     - y 190.22 um
     - asynchronous
     - one core period to the synchronizer (678 or 625 ps)
   * - East
     - ``co_valid``, ``co_data[127:0]`` (out)
     - M4, M6
     - y 88.03 to 95.05 um
     - ``clk_core``
     - 340 ps
   * - South
     - ``clk_ring``
     - M5
     - x 241.64 um
     - 
     - 
   * - South
     - ``ring_in_valid``, ``ring_in_data[7:0]`` (in), ``ring_out_valid``, ``ring_out_data[7:0]`` (out)
     - M5, M7
     - x 241.68 to 242.60 um
     - ``clk_ring``
     - 1800 ps
   * - South
     - ``rst_ring_n`` (in)
     - M5
     - x 242.70 um
     - asynchronous
     - one core period to the synchronizer (678 or 625 ps)
   * - South
     - ``scan_core_out[7:0]``, ``scan_ring_out`` (out)
     - M5, M7
     - x 242.70 to 243.18 um
     - ``clk_core``, ``clk_ring``
     - 135 ps at 1.475 GHz, 125 ps at 1.6 GHz (core), 800 ps (ring)
   * - South
     - ``scan_en`` (in)
     - M7
     - x 243.22 um
     - both
     - held at 0
   * - South
     - ``scan_core_in[7:0]``, ``scan_ring_in`` (in)
     - M5, M7
     - x 257.77 to 259.02 um
     - ``clk_core``, ``clk_ring``
     - 135 ps at 1.475 GHz, 125 ps at 1.6 GHz (core), 800 ps (ring)
   * - Notch edges
     - none
     - 
     - 
     - 
     - 

The beamformer is meant to abut the west edge, and the display pipeline
sits beyond the notch. Every port is specified with a BUFx4_ASAP7_75t_R
driver and a 10 fF load.

Clocks
------

``clk_core`` (678 ps at 1.475 GHz, 625 ps at 1.6 GHz) and ``clk_ring``
(4 ns in both grades) are asynchronous to each other. Every path between
them is bounded to one core period of the grade (678 or 625 ps). The port
budgets are the same in both grades, because the neighbours' delays do not
scale with the period. Both run at 10 ns in scan shift, where the tester must drive them
from one timing generator and raise ``clk_ring`` 5 ns after ``clk_core``.
Port budgets count from the mean clock arrival at the block's registers, so
balance the top's clock to the insertion delays below, which the Liberty
models also carry. The figures are measured on the routed design of run 62
with its parasitics, late arrivals, and are the same in both modes and both
grades. The memories' clocks lead the mean of all register clock pins by
93.2 ps at SS, 65.0 ps at TT and 48.4 ps at FF. The ``clk_core`` port
registers lie within 26.2 ps at SS, 23.4 ps at TT and 28.4 ps at FF of each
other. The skew column includes the write-gather and read
select registers, which are clocked about 145 and 60 ps early at SS on
purpose (specification, section Timing budgets); none of them is a port
register.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 18 16 20

   * - Clock
     - Corner
     - Mean insertion at registers
     - Latest register
     - Skew
     - Mean at the memories
   * - ``clk_core``
     - SS
     - 577.9 ps
     - 602.8 ps
     - 179.6 ps
     - 484.7 ps
   * - ``clk_core``
     - TT
     - 426.5 ps
     - 454.0 ps
     - 152.6 ps
     - 361.5 ps
   * - ``clk_core``
     - FF
     - 343.7 ps
     - 374.2 ps
     - 142.3 ps
     - 295.3 ps
   * - ``clk_ring``
     - SS
     - 330.1 ps
     - 333.1 ps
     - 10.3 ps
     - 
   * - ``clk_ring``
     - TT
     - 244.1 ps
     - 248.6 ps
     - 9.8 ps
     - 
   * - ``clk_ring``
     - FF
     - 197.4 ps
     - 203.2 ps
     - 13.8 ps
     - 

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside on its own clock. Keep the clock running while a reset
is held. Either can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``
     - ends any frame, empties the row buffer and the pipeline, and sets restart. The banks and the difference map keep their contents. The first configuration exchange after it starts no earlier than 24 cycles after the reset ends
   * - ``rst_ring_n``
     - 8 cycles of ``clk_ring``
     - drops a ring packet in progress and clears the staged sets' valid bits. The core runs on

A reset ends at the third rising edge of its clock after the pin rises.
``si_ready`` and ``co_valid`` are low in core reset, and ``ring_out_valid``
is low in ring reset.

Configuration ring
------------------

The block is one member of a byte-wide daisy chain on ``clk_ring``. Each
byte with ``ring_in_valid`` leaves on ``ring_out_data`` one ``clk_ring``
cycle later with ``ring_out_valid``, so connect ``ring_out_*`` to the next
member's ring inputs. The block answers to target identifier 0x53, and
passes packets for other targets unchanged. The registers are listed in
the Cusimanse-SCE interface specification, section Register ring. A
write to 0x7F commits the working registers, and the core takes the newest
committed set at the next frame start.

Scan
----

Shift with ``scan_en`` at 1 and both clocks at 10 ns, ``clk_ring`` rising
half a period after ``clk_core``. ``scan_en`` has its 2 ns budget against
``clk_core``, and the ``clk_ring`` flops and clock gates take it on their
own edge. If the two clocks rise together, the paths from the ring's staged
sets into the core's shadow registers miss hold by up to 156 ps at SS in a
capture cycle. ``scan_en`` must be 0 in functional mode. Memory enables are
held off while it is 1. The scan flip-flops have only an inverting output,
so some chains return the pattern inverted. The lengths below were measured
by the scan shift simulation of the final netlist, which flushes all nine
chains.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 18

   * - Chain
     - Clock
     - Flip-flops
     - Pattern at the output
   * - ``scan_core_in[0]`` to ``scan_core_out[0]``
     - ``clk_core``
     - 1,387
     - inverted
   * - ``scan_core_in[1]`` to ``scan_core_out[1]``
     - ``clk_core``
     - 1,388
     - true
   * - ``scan_core_in[2]`` to ``scan_core_out[2]``
     - ``clk_core``
     - 1,387
     - inverted
   * - ``scan_core_in[3]`` to ``scan_core_out[3]``
     - ``clk_core``
     - 1,388
     - true
   * - ``scan_core_in[4]`` to ``scan_core_out[4]``
     - ``clk_core``
     - 1,387
     - inverted
   * - ``scan_core_in[5]`` to ``scan_core_out[5]``
     - ``clk_core``
     - 1,387
     - inverted
   * - ``scan_core_in[6]`` to ``scan_core_out[6]``
     - ``clk_core``
     - 1,388
     - true
   * - ``scan_core_in[7]`` to ``scan_core_out[7]``
     - ``clk_core``
     - 1,389
     - inverted
   * - ``scan_ring_in`` to ``scan_ring_out``
     - ``clk_ring``
     - 2,263
     - inverted

Power
-----

The supply nets are ``VDD`` and ``VSS``. Connect the top's grid to the
block's M9 straps, the block's only supply pins. The M6 and M8 straps end
0.1 um inside the west and east edges; the M1 and M2 rails run to the row
ends at the edges and are not pins.

Over the memories the grid has straps of its own: M5 at 4.32 um, M6 at
5.4 um and M7 at 10.8 um, joined to the core's M8.

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the rows
   * - M5
     - 0.12 um
     - 7.2 um (4.32 um over the memories)
     - straps, which also take the memories' M4 supply pins
   * - M6
     - 0.288 um
     - 10.8 um (5.4 um over the memories)
     - straps
   * - M7
     - 0.544 um
     - 10.8 um
     - straps
   * - M8, M9
     - 1.6 um
     - 21.6 um
     - straps, M9 the block's supply pins

Sign-off holds the block's own static drop, from its M9 straps to the
cells, to 3% of the supply on each rail at the power of the workload
(four full frames back to back, at TT). Sign-off counts every instance of
a macro at one figure, so its power holds all sixteen banks at the active
figure: 8 mW a bank and 4 mW each other macro at 1.475 GHz, and 8.7 and
4.4 mW at 1.6 GHz. That is a bound. The table gives beside it the part
that the design controls (cells and the memories' Liberty pin power) and
the block's power for the requirements' case of two active banks and
fourteen idle ones at 0.2 mW each, from the same run's figures.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - Grade
     - Power, sign-off (bound)
     - Design's part
     - Two banks active
     - Drop on VDD
     - Drop on VSS
   * - 1.475 GHz (678 ps)
     - 195.8 mW
     - 55.8 mW
     - 86.6 mW
     - 1.87%
     - 1.73%
   * - 1.6 GHz (625 ps)
     - 212.3 mW
     - 59.9 mW
     - 93.3 mW
     - 2.02%
     - 1.86%

By part, from the per-instance table of each run's power check:

.. list-table:: Power by part, mW, release 1.3 (run 51) and this build (run 62)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - 1.475 GHz, 1.3
     - 1.475 GHz, now
     - 1.6 GHz, 1.3
     - 1.6 GHz, now
   * - Memory figures of the limits
     - 140.00
     - 140.00
     - 152.40
     - 152.40
   * - Memories, Liberty pins
     - 10.90
     - 10.88
     - 11.55
     - 11.53
   * - Flip-flops
     - 15.91
     - 15.72
     - 17.13
     - 16.92
   * - Clock-tree buffers
     - 11.32
     - 11.75
     - 12.18
     - 12.63
   * - Clock gates
     - 0.71
     - 0.71
     - 0.77
     - 0.77
   * - Combinational cells
     - 16.43
     - 16.77
     - 17.69
     - 18.06
   * - The design's part (power less the memory figures)
     - 55.27
     - 55.83
     - 59.31
     - 59.91
   * - ``power_mw`` (goal 205.0 and 222.3 mW)
     - 195.27
     - 195.83
     - 211.71
     - 212.31

The figures are sign-off's, from run 62 on a clean build of commit
4c3c0db. The two-bank figure replaces fourteen banks' active
figure by 0.2 mW: 195.8 − 14 × (8.0 − 0.2) mW at 1.475 GHz, and 212.3 −
14 × (8.7 − 0.2) mW at 1.6 GHz, where the idle figure is taken as the
requirements' 0.2 mW at both grades. Release 1.2 gave 216.5 and 234.6 mW
(run 39), and release 1.3 195.3 and 211.7 mW (run 51). The worst drop
at 678 ps lies at x 37 um, y 147 um, just east of the second row-buffer
SRAM, among the hold buffers at its pins. The drop in the top's grid down to the block's straps adds to it,
so the chip's budget for static drop must cover both.

Open items
----------

No target of the block is open: sign-off passes in both grades and every
own check passes (run 62), and sign-off's pending list is empty. The
port-register skew keeps the least room, 28.4 ps at FF against 30 ps.
