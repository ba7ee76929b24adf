Cusimanse-SCE specification
===========================

Cusimanse-SCE blends steered frames from the receive beamformer into a
stored 256 x 256 compound image. Each output pixel is updated as
C + k·w·(x − C), where x is the steered frame's sample interpolated
laterally onto the output grid, w is the weight of the frame's angle and k
is a motion coefficient taken from the statistic of the pixel's 8 x 8
region. The block is hardened flat in ASAP7 as one level named ``sce`` (top
module ``sce``). It is clocked by ``clk_core`` at 678 ps and runs as a
fixed-latency pipeline of ``LANES`` pixel lanes (eight in the hardened
block). The ports, the register ring and the order of conflicting requests
are given in the Cusimanse-SCE interface specification.

Operation
---------

A steered frame arrives after a frame start as one burst of 8,192 beats:
256 rows of 32 beats, 8 samples a beat. Beat b of a row carries samples
8b to 8b+7 of that source row, sample 8b+n in ``si_data[16n+15:16n]``.
The engine writes the beats into the row buffer. Once a whole source row is
buffered, its sweep is scheduled. A sweep takes 32 cycles. In each cycle
(one group g of eight adjacent output pixels, 8g to 8g+7) the aligner hands
the lanes the two source samples and the fraction for each pixel, the bank
word that holds those pixels is read, and the lanes produce eight blended
pixels. The blended pixels go out on ``co_data`` in raster order, one group
a beat, pixel 8g+n in ``co_data[16n+15:16n]``, and are written back to the
bank word. Nothing after the row-buffer read stalls, so both latencies in
section Pipeline are constant. Between rows the pipeline idles while the
input catches up.

Eight adjacent pixels of a row lie in one region, so one k·w serves every
lane in a cycle. The k of a region comes from the statistic that the
previous steered frame left. The new statistic of a region is written back
after the last of its eight rows.

Arithmetic
----------

All values are unsigned unless marked signed. Rounding is to nearest with
ties up, written ``rnd(v / 2^n) = floor((v + 2^(n−1)) / 2^n)`` with an
arithmetic shift for signed v. The model in ``model/`` is the reference
for every rule below.

Configuration of angle a (0 to 8): weight w (u0.10, 10 bits), offset
(signed, 16 bits, in 1/256 sample), slope (signed, 16 bits, in 1/256 sample
per row), coverage limits lo and hi (8 bits each). The grid origin
(signed, 16 bits, in 1/256 sample) is common to all angles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Rule
   * - Row base
     - base(r) = origin + offset + r·slope, signed, 26 bits, for row r of the frame
   * - Row shift and fraction
     - sh(r) = base(r) >> 8 (arithmetic), f(r) = base(r) mod 256 (u0.8). The fraction is the same for every pixel of a row
   * - Source index
     - i(c) = c + sh(r) for output column c
   * - Coverage
     - pixel c is covered when lo ≤ i(c) and i(c) + 1 ≤ hi. An angle with hi ≤ lo covers nothing
   * - Interpolation
     - d = s[i+1] − s[i] (signed, 17 bits); x = s[i] + rnd(f·d / 2^8). x lies between s[i] and s[i+1], so it needs 16 bits
   * - Coefficient
     - k = PWL(S), from the statistic S of the pixel's region (rule below), u0.12
   * - Weight
     - kw = floor(k·w / 2^10), u0.12
   * - Blend
     - e = x − C (signed, 17 bits); C' = sat16(C + rnd(kw·e / 2^12)), clamped to 0 to 65535
   * - Uncovered pixel
     - C' = C
   * - Region sum
     - D = sum of abs(e) over the covered pixels of the region in the frame (22 bits)
   * - Statistic
     - t = floor(D / 64) (16 bits); S' = t when shift = 0, otherwise S' = S + rnd((t − S) / 2^shift). A region with no covered pixel keeps S
   * - Piecewise-linear table
     - j = S[15:12], u = S[11:0]. For j < 15, k = K[j] + rnd((K[j+1] − K[j])·u / 2^12); for j = 15, k = K[15]

With kw below 1 the blended value lies between C and x, so the saturation
cannot trigger in a frame. The clamp is still built, because the
requirements ask for it.

Sample indexes outside 0 to 255 are never used, because coverage demands
0 ≤ lo ≤ i and i + 1 ≤ hi ≤ 255.

Regions are numbered by band and column. Band R = r >> 3 holds rows 8R to
8R+7, and region column g (pixels 8g to 8g+7) is the group of a sweep. The
region of a pixel is 32·R + g.

Restart frames
~~~~~~~~~~~~~~

A restart frame reads neither the compound banks nor the difference map.
It uses C = 0 throughout, so that x − C = x. It writes C' = x for covered
pixels and C' = 0 for uncovered ones, and writes S' = floor(D / 64) for
every region of a band whose last row it sweeps, 0 for a region without a
covered pixel. k and kw are not used.

Restart is in force after a core reset and after a restart request from
the ring (section Configuration transfer). It stays in force until a frame
has swept all 256 rows (restart is cleared as the sweep of row 255
starts), so a frame that ends early (section Errors) leaves it set. A
frame that is dropped before its first row also leaves it set.

Pipeline
--------

Group g of a sweep that starts at cycle T passes stage ``s<n>`` at clock
edge T + g + n − 1 (n from 1 to 9). Pipeline registers carry their stage in
their name as ``_s<n>``, counted from the row-buffer read, so that the
slack table can group them.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Sample path
     - Compound path
   * - s0
     - row-buffer word into the window register
     -
   * - s1
     - select s[i] and s[i+1], difference d
     -
   * - s2
     - f·d partial products
     - bank read
   * - s3
     - final add, round, add s[i], giving x
     - 16:1 read mux into the C register
   * - s4
     - x − C, absolute value, coverage, kw
     -
   * - s5
     - kw·(x − C) partial products
     -
   * - s6
     - final add and round
     -
   * - s7
     - add C, saturate
     -
   * - s8
     - output register at the east edge
     - write gather, first half
   * - s9
     - ``co_data`` at the port
     - write gather, second half
   * - s10
     -
     - bank write

Row-buffer reads
~~~~~~~~~~~~~~~~

Let sh(r) = 16·k0 + m with 0 ≤ m ≤ 15. The sweep needs source words k0 to
k0+16 (word j relative), and reads only those that lie in 0 to 15. Word j
is read at edge T + 2j − 4 when m ≥ 8 and at T + 2j − 3 when m < 8. Each
row SRAM has its own two-word window register, and each read replaces the
word two before it in the window of its SRAM. A word outside 0 to 15 is not
read, and its place in the window holds zeros. One window would not do,
because the first read of a sweep that starts 32 cycles after the previous
one falls before that sweep's last group has left the window.

Every read of a sweep is issued at this fixed distance from the sweep's
start, the first two included, so no read waits behind an input gap. The
sweep is therefore fixed six cycles before T, once its whole row is in
the row buffer, so that the first read address can be registered.

Compound reads and writes
~~~~~~~~~~~~~~~~~~~~~~~~~

Bank word h of the row (pixels 16h to 16h+15) is read at edge T + 2h + 1,
lands in the C register at T + 2h + 2, serves groups 2h and 2h+1, and is
written back at edge T + 2h + 10. Sweep starts are at least 32 cycles and
always an even number of cycles apart, so every bank read falls on one
phase of the engine clock and every bank write on the other. At a bank
boundary the old bank takes the last writes while the new one takes the
first reads, so two banks are active.

Latencies
~~~~~~~~~

Both are counted between macro clock edges, and both are constant in
every frame.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Latency
     - Value
     - Limit
     - Figure
   * - Bank read to write-back of the same word
     - 9 cycles
     - 10
     - ``bank_latency_cycles``
   * - Row-buffer read to the pixel at the port
     - 12 cycles
     - 12
     - ``output_latency_cycles``

The output latency is counted from the read of the earliest word that
feeds a group to the edge after which the group is on ``co_data``. It is 11
or 12 cycles for each group (12 for odd groups when m < 8 and for even
groups when m ≥ 8), and the figure is the largest.

Throughput
~~~~~~~~~~

Each lane produces one pixel a cycle, so a frame takes 65,536 / LANES
cycles of sweeps (8,192 at eight lanes) plus fill. With samples offered in
every cycle, a frame takes at most 8,320 cycles from its frame start to its
last output beat (the figure ``frame_cycles``, the worst over the
workload's frames).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 52

   * - Use
     - Macro
     - Count
     - Organization
   * - Compound banks
     - fakeram7_256x256
     - 16
     - bank b holds rows 16b to 16b+15; address 16·(r mod 16) + h holds pixels 16h to 16h+15 of row r, pixel 16h+n in bits 16n+15:16n
   * - Row buffer
     - fakeram7_64x256
     - 2
     - eight row slots, four in each SRAM; slot q is in SRAM q mod 2 at addresses 16·(q >> 1) to 16·(q >> 1)+15, word j holding samples 16j to 16j+15
   * - Difference map
     - fakeram_256x64
     - 1
     - address 8·R + p holds the statistics of regions 32R + 4p to 32R + 4p + 3, region 32R + 4p + n in bits 16n+15:16n

The macros register address and data on the rising edge and give read data
218 ps later. The RTL registers read data in the cycle after the read, and
never uses read data in any other cycle.

Each bank pair has its own copy of the write flag, address and write data
registers, so that a bit drives only the two macro pins of its pair and can
be placed beside it. The read select is held once for each byte of the word
(16 mux pins a bit), from a read-enable register for each half word. The
copies are kept through synthesis, so that the RTL, the netlist and the
equivalence proof hold the same registers.

Row buffer
~~~~~~~~~~

Two beats fill one word. Source rows take consecutive slots (modulo 8) in
order of arrival, whatever frame they belong to, so consecutive sweeps
always read different SRAMs. The writer is at most eight rows ahead of the
sweeps. A slot is free again once its sweep has issued its last read.

The writer and the sweep's reads can meet on one SRAM. The read has
priority, and the writer keeps the word in a one-word holding register and
writes it in the next cycle. A sweep reads an SRAM at most every other
cycle, so the holding register never overflows and the writer never stops
the input.

Difference map
~~~~~~~~~~~~~~

In a normal frame, each sweep reads the eight words of its band, one every
four cycles, on the read phase of the engine clock. In the last row of a
band the sweep also writes the eight updated words, on the write phase,
each after the read of the same word. Word p is read at edge T + 4p − 5
and written at edge T + 4p + 12. The read comes two cycles before kw of
group 4p strictly needs it, so that kw is complete in stage s3 and the s4
register that the lanes read is a plain copy. A restart frame only writes.

Configuration transfer
----------------------

The configuration (angle table, angle count, region filter shift, grid
origin, k table) is written over the register ring into working registers
on ``clk_ring``. A commit copies the working registers at once into one of
two staged sets, the one not being transferred, and marks it as the newest
and valid. A commit also moves the working event bits (restart request,
clear of the error flags) into the ring's pending events.

At each frame start the core transfers the newest staged set into its
shadow registers by a four-phase exchange:

1. The core raises the request once the synchronized acknowledge is low.
2. The ring sees the synchronized request, holds the newest set, moves the
   pending events into the transfer, and raises the acknowledge.
3. The core sees the synchronized acknowledge and, once the previous frame
   has drained, copies the held set, its valid bit and the events into the
   shadow registers in one cycle. It then lowers the request.
4. The ring sees the request low, lowers the acknowledge and releases the
   set.

A set whose valid bit is clear (no commit since a ring reset) is not
copied, and the core keeps its shadow registers. A restart event sets
restart, and a clear event clears the error flags. The shadow copy is a
qualified crossing, enabled from the synchronized acknowledge. A frame
never runs on mixed configuration, because the copy waits for the previous
frame to drain.

After a core reset the request is low. The ring may already have sampled
a request that the reset cut, and it then raises the acknowledge and lowers
it again up to three ``clk_ring`` cycles (12 ns) after the request fell,
which can be after a reset of minimum length has ended. The core therefore
waits 24 cycles after the reset, and then until the synchronized
acknowledge is low, before it raises a request. At least 29 cycles lie
between the request falling and the first sample of the acknowledge that
counts (18.1 ns at 625 ps, 19.7 ns at 678 ps), so an exchange from before
the reset has always ended and its acknowledge is never taken as an answer.
With a frame start pending and the acknowledge low, the request rises at
the 26th rising edge after the reset ends, and never earlier.
The core also synchronizes the ring's reset pin. A frame start
that finds the ring domain in reset, or a ring reset during an exchange,
ends the exchange with no copy, and the frame runs on the current shadow
registers.

A frame needs a valid shadow set. Without one (no set copied since the
core reset) the frame is dropped, its burst is discarded through
``si_last``, an error flag is set and restart stays in force.

Frames and errors
-----------------

A frame start is a one-cycle pulse on ``frame_start``. It is kept pending
until the previous burst has ended and the exchange above is complete.
The frame then opens, and its first beat gives the angle index
(``si_angle``; later beats' index is ignored). Each beat is checked
against the expected row (``si_row``) and position. A frame completes with
its 8,192nd beat.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - Frame start while a frame is open and has received beats
     - Flag 0. The frame ends. The new frame start stays pending while the old burst's remaining beats are accepted and discarded, through its ``si_last`` beat or up to a beat of row 0 that the rule below the table lets through. That beat is the new frame's first beat
   * - Frame start while a frame is open and has received no beat, or while another frame start is pending
     - The frame starts are merged into one, with no flag. The merged start takes no set of its own. A set committed after the ring has held the set of the first start waits for the next frame start
   * - Beat whose ``si_row`` is not the expected row
     - Flag 1. The frame ends, and the beats up to ``si_last`` are discarded
   * - ``si_last`` before the 8,192nd beat
     - Flag 2. The frame ends
   * - Beat while no frame is open or pending
     - Flag 3. The beat is accepted and discarded
   * - 8,192nd beat without ``si_last``
     - Flag 4. The frame completes
   * - First beat's angle index not below the angle count (or 9)
     - Flag 5. The frame is dropped and its burst discarded through ``si_last``
   * - Frame opens without a valid shadow set
     - Flag 6. The frame is dropped and its burst discarded through ``si_last``

While a frame start is pending, whatever the reason, a beat of row 0 is
taken as the new frame's first beat once the discarded burst has had a
beat of another row, or its frame had taken all 32 beats of row 0 before
it ended. Beats of row 0 that are discarded never count toward the 32.
Where one beat breaks two rules, the first beat's angle check comes first,
and a beat of the wrong row that also carries ``si_last`` raises flag 1
alone.

A frame that ends early sweeps the complete rows that it buffered, as
final, and drops a partial row. Rows and bands that it did not reach keep
their compound and their statistics. The flags are sticky, readable over
the ring, and cleared by a core reset or a transferred clear event.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Functional
     - Scan shift
     - Source
   * - ``clk_core``
     - 678 ps
     - 10 ns
     - west edge
   * - ``clk_ring``
     - 4 ns, asynchronous to ``clk_core``
     - 10 ns, rising 5 ns after ``clk_core``
     - south edge

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is
1 and both clocks run at 100 MHz. The tester drives them from one timing
generator and raises ``clk_ring`` half a period after ``clk_core``, so in
``shift`` the two are synchronous and ``scan_en`` is timed against both.
Raised together, the shorter ``clk_ring`` tree would break hold into the
shadow registers in a capture cycle. Each clock domain has its own scan
chains (eight on ``clk_core``, one on ``clk_ring``), so no chain crosses a
clock.

Each domain has an active-low reset pin (``rst_core_n``, ``rst_ring_n``),
taken through a two-stage synchronizer on its own clock. A domain is in
reset from the synchronized assertion to the synchronized release, and its
flip-flops reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. Only control registers are reset. While a domain is in
reset every clock gate in it is open, and no port of it accepts a transfer:
``si_ready`` and ``co_valid`` are low in core reset, ``ring_out_valid`` is
low in ring reset and ring bytes are neither taken nor passed on.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_core_n``
     - 8 cycles of ``clk_core``
     - Ends any frame and pending frame start, empties the row buffer and the pipeline, clears the error flags and the shadow valid bit, sets restart, lowers the request and holds back the next request for 24 cycles and until the acknowledge is seen low. The banks and the difference map keep their contents. The ring is not affected
   * - ``rst_ring_n``
     - 8 cycles of ``clk_ring``
     - Drops a packet in progress, clears the staged sets' valid bits, the newest pointer, the working event bits and the pending events, and lowers the acknowledge. Working and staged data keep their values. The core runs on, and a frame start during the ring reset keeps the current shadow registers

The minimum length covers the synchronizer (two cycles), opening the clock
gates (one cycle), the reset itself and the registered fan-out of the
synchronized reset. It does not cover the round trip of a configuration
exchange that a core reset cuts: the request's synchronizer in ``clk_ring``,
the acknowledge and its release (three ``clk_ring`` cycles in all) and the
acknowledge's synchronizer back. The core's wait after the reset covers
that (section Configuration transfer).

Seen from the ports, a reset ends at the third rising edge of its clock
after the pin rises (two synchronizer stages and the reset register). The
first cycle after the reset is the one that follows that edge: a frame
start, a beat or a ring byte offered in it is taken, and one offered
earlier is ignored. ``si_ready`` rises at the earliest one edge later.

A reset begins at the third rising edge of its clock after the pin falls,
where the reset register is set, and ``si_ready``, ``co_valid`` and
``ring_out_valid`` are low after the fourth, so a beat offered at the fourth
edge is still taken, and ended with the rest of the traffic, while a ring
byte offered there is ignored.

Clock gating
~~~~~~~~~~~~

One clock gate behind the root stops the engine between bursts: its clock
runs while a frame is open or pending, while rows are buffered, while the
pipeline or an exchange is busy, and in reset. The frame-start detector,
the exchange with the ring, ``si_ready`` and the reset synchronizers stay on
the free-running branch. Every bank has its own gate, open only in its
access cycles. The two row-buffer SRAMs and the difference-map SRAM have
gates of their own in the same form. Each memory gate takes the registered
enable that drives the macro's ``ce_in``, ORed with the core reset, so it is
open in the memory's access cycles and throughout reset. Pipeline register
groups get inferred gates on their enables. Every gate's test enable is
``scan_en``, and memory enables are held off while ``scan_en`` is 1.

A register group is gated only where its held value is never used. The
table gives the cycles in which each gated group's value is read, and so
the cycles in which it must load.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Group
     - Read
     - Loads (gate open)
   * - Bank pair p write data (256 bits)
     - by the macros of pair p, at the edge after a write to pair p
     - on a write to a row of pair p (rows 32p to 32p+31), and in reset
   * - Bank pair p address (8 bits)
     - by the macros of pair p, at the edge after an access to pair p
     - on a read or write of a row of pair p, and in reset
   * - Row-buffer SRAM and difference-map SRAM clocks
     - at the macro's enabled edges
     - when the macro's registered enable is 1, and in reset

The access flags (write, enable and read enables), the read-select
registers, the read mux and the motion unit's early registers (select
index and early statistics) load in every cycle. Their return to zero on
idle edges, and their change in every cycle of a sweep, are the function:
the read mux gives zero on idle edges, and odd groups and restart groups
take that zero as their other half.

Floorplan
---------

The outline is an L whose bounding box is 1.5 wide by 1 tall, with the
northeast 40% of the width by 50% of the height removed for the colour
Doppler processor. The L's area is 0.8 of the box.

Utilization sets the outline only where the macros allow it. The first
full synthesis gave 6,204 um2 of cells, which with 48,502 um2 of macros
and 62% utilization over the L would call for an L of 88,200 um2 in a box
of 406.8 x 271.2 um. The south row is narrower than that box allows:
five facing pairs take 10 x 33.25 + 5 x 12 = 392.5 um, and the ring and
scan pins need a gap of about 29 um between two pairs. The box is
therefore set by the south row.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Bounding box
     - 421.20 x 280.80 um (1.5:1), edges on the 0.54 um row and site grid
   * - Notch (removed, northeast)
     - 168.48 x 140.40 um, from x 252.72 um and y 140.40 um, on the row and site grid
   * - L area (die_area_um2)
     - 94,618 um2
   * - Utilization over the L after placement
     - 59.5% (cells, taps and macros)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - South row, y 0 to 84 um
     - ten banks in five facing pairs across the full width, flipped so that their read-data pins face the spine
   * - North row, top 84 um of the upper leg
     - six banks in three facing pairs
   * - Spine, between the rows
     - row buffers at the west edge, aligner, lanes, C register and write gather near the banks' centroid, motion statistics and difference map to the east, ring logic over the south pin gap
   * - East end of the lower leg
     - output registers at the ``co_*`` pins

Samples in, frame start and ``clk_core`` are on the west edge, compound
out on the east edge of the lower leg, and the ring, ``clk_ring`` and scan
ports on the south edge. The notch edges carry no pins. Signals use M1 to
M7, and M8 and M9 carry the power grid.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the timing restructure (commit fdb0d79), with the
outline above: a 421.20 x 280.80 um box, a 168.48 x 140.40 um notch and an
L of 94,618 um2. Any later RTL change needs a reason from a report, a
review or a failing test, and its commit message names that reason.

One change followed: the per-pair copies of the bank write registers and
the per-byte read select (section Memories), for the RTL comparison's
cycle-0 differences on the banks' write-data pins and the read select's 56
loads in sign-off run 12. They raise synthesis to 49,280 cells and
7,745 um2 in the same outline. A second change takes the engine clock
gate's enable from a register of its own, loaded one cycle ahead with the
same function, because the clock-gating check at the gate failed by
48.7 ps on a trial layout where the enable came through the core reset's
buffer tree.

Release 1.3 recovers power with two changes, each for a figure of the
power report of release 1.2 (sign-off's power check on its build, run 43,
at 1.475 GHz). The row-buffer SRAMs and the difference-map SRAM get gates
of their own, because their clock pins took 3.84, 3.86 and 3.75 mW,
clocked in every cycle while they are accessed in only part of them. Each
bank pair's write data and address registers load only on an access to
their pair, through gates instantiated in the RTL, because the 2,048
write-data registers took 4.38 mW, loading in every cycle through a hold
multiplexer, while each pair is written in 5.6% of the workload's cycles
and accessed in 9.9%. The row-buffer SRAMs are accessed in 45.0% of the
cycles and the difference-map SRAM in 19.8%, against 90.9% in which their
clocks ran.
Synthesis infers no gate on these kept registers. Section Clock gating
lists the cycles in which each gated group is read.

The frame sequencer then gained its wait after a core reset (section
Configuration transfer), because the testbench's ``reset_core`` run lost a
clear request committed just after a minimum-length core reset: the core
took the acknowledge of the exchange that the reset had cut as the answer
to its new request.

Timing budgets
--------------

The layout is closed at the 1.6 GHz grade's 625 ps and judged at both
grades. The budgets below are at SS.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Path
     - 1.475 GHz (678 ps)
     - 1.6 GHz (625 ps)
   * - Bank read
     - 678 − 20 uncertainty − 240 SRAM (218 + 10%) − 25 setup + 45 bank clock lead = 438 ps for 270 um and the mux
     - 625 − 20 − 240 − 25 + 45 = 385 ps
   * - Bank write and address
     - 678 − 20 − 55 SRAM setup − 45 lead − 80 clock-to-output = 478 ps for the wire from a pair's copy to its two banks
     - 625 − 20 − 55 − 45 − 80 = 425 ps
   * - Sample input
     - 678 − 270 − 20 − 25 = 363 ps to a register at the west edge
     - 625 − 270 − 20 − 25 = 310 ps
   * - Compound output
     - 678 − 340 − 20 − 50 = 268 ps from a register at the east edge
     - 625 − 340 − 20 − 50 = 215 ps

The port budgets stay in ns at both grades, because the neighbours'
delays do not scale with the period, so the port paths lose the whole
53 ps.

The bank clocks lead the register clock by 45 ps, which splits the bank
loop evenly at 625 ps. Release 1.1 (run 27) had a lead of 28.7 ps on
sign-off's extraction, where the bank read missed 625 ps by 21.5 ps and
the bank write kept 9.9 ps, so the loop was 11.6 ps short and a lead
15.7 ps longer evens it. The flow sets the lead on global routes, where
run 27's came out 7 ps shorter than on sign-off's extraction, and the
flow's own extraction now prices the vias as sign-off's does.

Two register groups are clocked early on purpose, so that every lane and
bank stage keeps its worst setup slack at SS within the 100 ps band. The
write-gather registers of s8 and s9 only move the lane results toward the
bank access registers, and with the common clock their inputs keep about
260 and 240 ps. The read select registers of s2 only copy the bank read
enables out to the read-mux slices, and keep about 110 ps. The other stages
end 10 to 70 ps above zero.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Registers
     - Lead at SS
     - Effect
   * - ``write_low_s8``, ``write_high_s9``
     - 170 ps
     - Their input paths keep about 90 and 70 ps. The bank access registers gain the lead on the paths from them, where their address inputs (about 60 ps) still set the s10 stage.
   * - ``read_select_s2``
     - 70 ps
     - Their input paths, the worst of which is the synchronous reset, keep about 90 ps, and the read mux into the C register gains the lead.

The tree builder makes the leads as skew, about 160 and 60 ps at SS and
110 and 35 ps at FF, and hold into the bank access registers is padded for
them. In
shift the early registers of each chain are threaded as one run, select
registers first, and the hop out of the run gets hold buffers for the
lead.
