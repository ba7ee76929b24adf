Closure round on run 21 (scan hop slew, supply pins, chain ends, ECO)
=====================================================================

Run 21 is the flow on the commits of this round, judged by
``signoff run signoff/sce.toml --only placement,macros,grid,routing,parasitics,corners,slack,clocks,electrical``
and the own clock measurement before the whole sign-off of run 22.

Electrical: the scan hop slew
-----------------------------

Run 17's three pins over the slew limit (0.342 ns against 0.32 ns at SS)
lay on one net: an SDFHx1 output driving its functional inverter 33 um
away and the next flop's scan input, 21 fF in all. The flow bars scan
flops from its own choice of cells, so repair could not resize it, and
the ECO round repaired on wire estimates, which read under 0.2 ns there;
read with the flow's own extraction, the same pin was at 0.348 ns.

Fix: before its repair, the ECO round reads each scan flop's output slew
from the extraction and gives a flop over the repair limit (the
Liberty's 320 ps less the 15% margin) the next drive strength of its own
Vt. On the run-17 database that swap (SDFHx1 to SDFHx2) took the pin from
0.348 to 0.192 ns. Run 21's placement left no scan flop over the limit,
and sign-off's electrical check passed every slew and capacitance item
at SS, TT and FF in both modes; the pending row was removed.

Supply pins at the die edge
---------------------------

The grid builder makes a supply pin of every grid shape that reaches the
die edge, whatever layers the grid names for its pins: 114 M1 and 114 M2
rail ends, 58 M6 and 23 M8 strap ends on each net beside the 20 M9
straps. Run 16 took the pins off and left the strap ends on the edge,
which detailed routing counted as 56 shapes past the die edge.

Fix: a hook after the grid (``flow/pdn_edges.tcl``) cuts the M6 and M8
strap ends back 0.1 um from the edge (146 shapes) and makes each supply
pin again from its M9 shapes alone. A first version also cut the M1 and
M2 rails and the vias under them; the final report then found 201 rails
cut off from the grid, since each rail's M1 to M2 via array runs along
its whole length, so the rails keep their length. The hook stops on any
via under a cut-off end. The floorplan check passed all 31 items on run
21's placement and detailed routing ended with no violation.

Port register skew: the chain ends
----------------------------------

Run 17's chain ends were clocked up to 17 ps before the earliest
functional port register at SS. Choosing the ends by clock arrival after
the tree (a first try) picked the same flops: they share the memory
gate's clock net, whose delay buffers are set again at global route. The
ends are therefore checked in the global route hook, after the memory
lead is set: an end flop outside the functional port registers' window
trades places with the nearest flop of its chain, at least two places
away, that lies 2 ps inside it (run 21: 5 end flops moved).

At SS the spread fell from 32.7 to 22.1 ps. At TT (39.5 ps) and FF
(50.2 ps) it did not: there the functional port registers themselves
spread, the free-running branch (``u_rowbuf.input_valid``, ``si_ready``,
``frame_start_in``) running 50 ps ahead of the output registers behind
the engine clock gate at FF. The tree mixes buffers of three threshold
voltages (BUFx4 and BUFx5 in RVT on the free-running branch, BUFx24 in
LVT and SLVT behind the gate), whose delays scale differently from SS to
FF. A trial from commit 5095968 gave the tree builder SLVT buffers only
(``-buf_list``): the tree stage read +14.3 ps, but global routing ended
at -12.9 ps of setup and -31.3 ps of hold, its repair left 1,071 tracks
of overflow, and the route gate stopped the run, so the trial was not
taken further. The item stays open after three attempts (a clock trim in
run 16's ECO round, the chain ends, the SLVT tree).

ECO round
---------

Three faults of the ECO round came out on run 21:

- Its timing had no wire parasitics. The timer reads an extraction only
  through a SPEF file, and the round called extract_parasitics alone, so
  its before and after figures (+7.2 ps) and its slew checks saw no wires;
  the flow's final report, which writes and reads the SPEF, read -10.3 ps,
  and sign-off -24.1 ps. The round now writes and reads a SPEF.
- Its repair had timed on placement estimates all along (repair_design
  takes them when no parasitics are read). Given the extraction, the
  repair changed cells a few at a time, stopped at -21.8 ps on the bank
  write data pins and put in 2,192 hold buffers; on estimates it sizes
  the cells together (16,416 on run 21) and sign-off read those pins as
  met. The estimates are now taken explicitly before the repair.
- Its incremental detailed route did not converge on run 21's
  placements: after the repair had ripped up about 10,000 nets, 20 to 30
  shorts stayed at pair 3's channel mouth after ten minutes, twice. A
  repair held to few-cell steps changed nothing on the estimates, and a
  30 ps setup margin left 1,164 router violations. The round now takes
  every signal wire off after its repair and routes the block again from
  the guides, as the flow's own detailed route does: zero violations in
  about 15 minutes.

The remaining setup miss lay on the memory read paths (bank 0's read data
through the first read-mux level into ``compound_s3``), which the sizing
had slowed: -10.3 ps in the flow, -24.1 ps in sign-off, whose extraction
reads those paths 14 ps worse. After routing, the cells on memory-launched
paths within 35 ps of the limit now take the fastest Vt of their own
footprint, which keeps every wire; a cell whose output has less than 20 ps
of hold slack keeps its Vt. With sign-off's SS libraries on the flow's
extraction of run 21, that swapped 25 cells and took the worst read path
from -10.3 to +17.0 ps.
