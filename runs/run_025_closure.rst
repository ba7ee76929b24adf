Closure round on runs 25 to 27 (stage band, overflow, scan_en, memory clock slew, mutants)
=========================================================================================

Run 25 is a set of trials on run 22's placement, each judged at global
route or on its routed result by the own stage table, the own clock check
and ``signoff run --only slack,clocks,electrical``. Run 26 is the flow of
the chosen scripts from an empty build, and run 27 the whole sign-off of
it from a clean checkout (record ``run_022_clean_signoff.rst`` gives the
procedure, which is unchanged).

Stage slack band
----------------

Run 22's band was 251.3 ps. The write-gather registers of s8 and s9 only
move lane results toward the bank access registers and kept 261.1 and
238.6 ps, the read select of s2 kept 108.3 ps, and every other lane and
bank stage ended between 9.8 and 72.1 ps. Moving the lanes' final add and
saturation into the gather was worked through on run 22's paths first and
dropped: the add takes about 585 ps at SS, and the output register at the
east edge, which takes the same result, has only 117 ps to spare, so the
add would have to be built twice.

The fix is scheduled skew. The gather registers are clocked 170 ps early
and the read select 70 ps early (specification, section Timing budgets),
so that their input paths lose that much and the paths out of them gain
it. Three ways of building the lead were tried:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - What was done
     - Result
   * - 25a
     - after the tree, the sixteen gather clock gates moved to a net near the top of the register tree, through one buffer (lead 157 ps)
     - band 108.5 ps: gather 89.5 and 87.7 ps, but the hold padding that the lead needs into the bank access registers went in after their write mux and took the s10 stage to 0.8 ps, and the read select (109.3 ps) set the top
   * - 25b
     - as 25a, with the read select on a tree of its own under delay buffers (lead 44 ps)
     - stopped at global route: hold -23.0 ps, WNS -60.0 ps, 83,082 cells, 1,068 router violations. Once the tree was edited after it was built, the repair no longer reworked it (its top stayed at BUFx4 and BUFx6f of regular Vt), and the registers came about 100 ps later than the memories
   * - 25c
     - negative latencies on the early registers' clock pins, which the tree builder builds as skew; ECO round repaired to a 15 ps margin
     - band 89.6 ps (19.6 to 109.3 ps), WNS +19.6 ps and hold +6.6 ps after the ECO round, sign-off slack 36 of 36 and electrical 13 of 13

Run 26 first took 25c with a 40 ps select lead and read a band of 106.7
ps: the read select's worst path runs from the core reset register through
its reset gate, and the ECO round's repair made that path 35 ps faster
than in 25c (124.8 against 88.3 ps). Three further runs settled the
select lead and the repair margin:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Select lead, repair margin
     - Result after the ECO round
   * - 70 ps, 15 ps
     - bank write data at -52.2 ps after the round's new routes
   * - 55 ps, 15 ps
     - -28.2 ps worst setup (its paths were not read)
   * - 40 ps, 25 ps
     - +24.8 ps, but band 105.8 ps (read select 130.5 ps) and bank 11's clock pin at 75.9 ps at SS
   * - 70 ps, 25 ps
     - +33.2 ps, band 58.1 ps, every memory clock pin within 60 ps

The last was kept. The tree built the leads as 61.3 ps at SS and 36.3 ps
at FF (the gather: 158.7 and 107.3 ps). Trial 25d (the gather gates moved
after the tree, no M2 reserve) ended with -10.7 ps of hold, and 25b with
the M2 reserve put back still stopped at -17.6 ps of hold, so the
moved read select, not the reserve, broke 25b.

In shift each chain threads its early registers as one run, select
registers first, so that only the hop out of the run needs hold delay
(8 hops, 78 hold buffers in run 26).

Global-route overflow
---------------------

The record of runs 13 to 17 placed the edges where the ring and scan wires
leave the south pin gap. On run 22 no ring or scan net crosses them. All
lie on M2, one track over, in the 7.3 um channel between bank 3 and the
difference map, the throat of the L through which every route between
the four east banks and the spine passes (about 369 nets at x = 267 um,
with M2, M4 and M6 within a track of full). The edge that reached the gate
in run 22 was a fourth one, at the mouth of pair 7's channel, made by the
hold repair. Each was over only the 5% reserve that global routing kept
on M2, with free tracks, which is why detailed routing always cleared
them.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Trial on run 22's tree
     - Gate
     - Stage end WNS / hold (ps)
   * - run 22 as built
     - 1
     - +11.7 / +10.1
   * - region adjustment on the three gcells, M2 at 0.5
     - 1
     - +14.1 / +10.1
   * - memory clock nets held to M4 to M7
     - 1
     - -109.3 / -156.3
   * - M5 strap stubs and via stacks cleared from the channel
     - 1
     - +16.3 / +10.1
   * - difference map raised to 3.5 um below the notch
     - 1
     - +8.9 / +10.1
   * - no M2 reserve
     - 0
     - +6.4 / +10.0

Global routing now keeps no reserve on M2 (M3 keeps 5%), and the gate
before detailed routing is set to zero. The stage figures had read
``overflow n/a`` when the router wrote no congestion report, which it
does only over capacity, and could read an earlier run's report. They now
take this run's last report, or else the route's own final congestion
table, and fail when neither is there. Runs 25c and 26 routed globally
with no overflow and detailed routing left no violation.

Scan enable in shift
--------------------

In shift the tester drives both clocks from one timing generator, so they
are synchronous there. Raised together, the paths from the ring's staged
sets into the core's shadow registers missed hold by up to 155.6 ps at SS
(745 endpoints), because the clk_ring tree is about 200 ps shorter. The
shift constraints therefore raise clk_ring half a period after clk_core,
leave ``scan_en`` free with its 2 ns budget against clk_core and drop the
crossing bounds between the clocks, which had held ``scan_en``'s paths
into the other domain to 678 ps. The reset pins get a crossing entry for
shift. On run 22's layout, ``signoff run --only timing,constrained,crossings,electrical``
passed every item, with ``scan_en`` at 6.50 ns setup and 0.30 ns hold
(worst corners) into clk_core, and 1.70 ns and 5.43 ns into clk_ring.

Memory clock-pin slew
---------------------

Run 22 read 68.7 ps at SS on bank 1's clock pin. The ECO round now reads
each memory clock pin in its extraction and upsizes the buffer before it.
With an aim of 55 ps, trial 25c still read bank 11 at 68.5 ps after the
round's new routes, though the round's own extraction had it under 55, so
the aim is 45 ps.

Mutants
-------

Run 22's mutants report listed three survivors in the row buffer, where
the summary had named one: ``busy`` falling one cycle early (drain count
bit 0 stuck), the drain count loaded with 8 for 12, and a partial row's
slot kept when ``si_last`` comes inside a row. The interface specification
now gives the earliest opening of a frame after a drain (edge E + 4, and
``si_ready`` no earlier than E + 5), which the testbench checks in every
run, and the reference model's cases end three bursts inside a row. Each
check was seen to fail on its mutant applied to a scratch copy of the RTL.
Sign-off's mutants on the unchanged RTL: 30 of 30 and 20 of 20 (control),
against 29 and 18.

Figures
-------

Run 27 rebuilt run 26's final layout exactly from a clean checkout (the
same DEF after the ECO round, byte for byte) and is the source of the
right-hand column. Run 22 is the last sign-off before this round.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 27
   * - Stage slack band at SS (own)
     - 251.3 ps (9.8 to 261.1)
     - 58.1 ps (33.2 to 91.3)
   * - Global-route overflow at the gate (own)
     - 1 edge
     - 0
   * - ``scan_en`` timed in shift (own)
     - no
     - yes
   * - Memory clock-pin slew at SS (own)
     - 68.7 ps
     - within 60 ps
   * - Port-register skew, SS / TT / FF (own)
     - 22.1 / 39.5 / 50.2 ps
     - 31.6 / 32.4 / 35.3 ps
   * - Setup and hold slack, worst (sign-off)
     - +3.0 / +2.4 ps
     - +31.5 / +7.9 ps
   * - Mutants, all / control (sign-off)
     - 96.7% / 90.0%
     - 100% / 100%
   * - Cells after routing, cell area (sign-off)
     - 76,433, 10,545 um2
     - 78,371, 10,782 um2
   * - SLVT share (own)
     - 8.2%
     - 9.6%
   * - Static IR drop, VDD / VSS (sign-off)
     - 2.77% / 2.80%
     - 2.89% / 2.86%
   * - Power on the workload at TT (sign-off)
     - 214.0 mW
     - 217.3 mW
   * - Timed endpoints, exceptions (sign-off)
     - 64,307, 14
     - 78,245, 9

The timed endpoints rise and the exceptions fall because ``scan_en`` and
the paths between the clocks are now timed in shift. The port-register
skew improved at TT and FF but grew at SS, and stays open. The static
drop rose by about 0.1 point with the added repair cells, within the
limit but further from the 2.7% aim.

Not run in this round: the same-edge shift variant under the sign-off
command (only the project's own timer sessions), and the overflow trials'
detailed routing other than the chosen one.
