Own measurements
================

The sign-off command judges timing, electrical limits, layout and the
testbench, but several targets of Cusimanse-SCE lie outside it. The scripts
below measure those targets on the layout and netlists that the flow
writes. Each one prints its progress, one or more lines of the form
``FIGURE name value`` and a last line that starts with ``PASS`` or ``FAIL``.
It exits non-zero on a failure, and also when it cannot run: a missing
file, a line it cannot read, an empty report or a crash of a tool all count
as failures.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Script
     - Target
     - Limit
   * - ``scripts/check_floorplan.py``
     - utilization over the L
     - reported, 62% at the start
   * - ``scripts/measure_slvt.py``
     - SLVT share of standard cells
     - at most 28%
   * - ``scripts/measure_loads.py``
     - loads per datapath register
     - at most 24
   * - ``scripts/measure_stage_slack.tcl``
     - worst setup slack of each pipeline stage at SS
     - all stages within a 100 ps band
   * - ``scripts/measure_clocks.tcl``
     - skew, insertion delay and clock slew
     - 30 ps port-register skew, 60 ps clock-pin slew at TT and at the memory clock pins at SS, Liberty limits
   * - ``scripts/check_route_overflow.py``
     - overflowed edges after global routing, from the flow's stage status
     - none
   * - ``scripts/check_scan_en_timed.py``
     - ``scan_en`` timed to the SE pins in shift mode
     - no constant or false path on ``scan_en`` in the shift constraints
   * - ``scripts/scan_shift/``
     - every scan chain shifts a pattern intact
     - no wrong bit, every scan flop on a chain
   * - ``scripts/reset_xcheck/``
     - no control output unknown after a reset
     - no unknown sample

The two Tcl scripts run in the router's shell and the two simulations in
the simulator. Their make rules are in ``tools/sim.mk``, and
``tools/README.rst`` names the tools. The Python scripts need only
``python3`` and the ASAP7 platform in ``$FLOW_HOME``.

Inputs
------

Every script takes its inputs as arguments, so that it runs on the placed
design now and on the routed one later. The router's shell passes no
arguments to a script, so the Tcl scripts read them from the environment
as ``SCE_DEF``, ``SCE_SPEF``, ``SCE_TABLE``, ``SCE_CORNER`` and ``SCE_MODE``.
The make rules set these from the following variables:

=====================  ===========================  =============================================
Variable               Default                      Use
=====================  ===========================  =============================================
``MEASURE_DEF``        ``build/sce/final/sce.def``  layout for the timing scripts
``MEASURE_SPEF``       empty                        parasitics, estimated from placement if empty
``MEASURE_NETLIST``    ``build/sce/final/sce.v``    netlist for both simulations
``MEASURE_CORNERS``    ``SS TT FF``                 corners of ``measure-clocks``
``MEASURE_MODES``      ``func shift``               modes of ``measure-clocks``
``STAGE_SLACK_TABLE``  ``runs/stage_slack.rst``     where the slack table is written
``SIM_THREADS``        4                            threads of each tool
``MEASURE_DIR``        ``build/sce/measure``        logs and run-time files
=====================  ===========================  =============================================

Until the flow writes a routed netlist, ``make placed-netlist`` writes
``build/sce/measure/placed.v`` from ``3_place.odb``. Give it to the
simulations as ``MEASURE_NETLIST``.

Utilization
-----------

The floorplan check already reports utilization over the L: the area of
standard cells, taps and macros divided by the area of the L. It runs on
the placed DEF in CI, so no separate script exists. You run it as::

    python3 scripts/check_floorplan.py build/sce/flow/placed.def

SLVT share
----------

``measure_slvt.py`` counts the standard cells of each threshold flavor by
the suffix of their master (``_L``, ``_R``, ``_SL``) and gives the SLVT share
in percent. Taps, fillers and decaps are left out, because they have no
threshold choice, and so are the macros. It reads either a gate netlist or a
DEF, which it tells apart by the DEF's ``DESIGN`` statement::

    python3 scripts/measure_slvt.py build/sce/final/sce.def

Use the routed DEF for the figure that counts. Repair after synthesis
adds fast cells, so the share grows between the synthesized netlist and the
layout. The figure is ``slvt_share_pct``.

Loads per datapath register
---------------------------

``measure_loads.py`` follows the output of every datapath register through
buffers and inverters to the pins that take the signal, and counts those
pins. A gate with two inputs on the net counts twice, the next flop's scan
input counts, and an output port counts as one load. Datapath registers are
those whose name ends in a stage suffix ``_s<N>``, apart from the
synchronizer stages ``sync_s1`` and ``sync_s2``. The broadcast registers
(row fraction ``u_aligner.fraction_s1``, region kw ``u_motion.weight_s4``,
bank write data and address ``u_compound.bank_write_data_s10`` and
``u_compound.bank_address_s10``) carry a stage suffix as well, and are listed
by name too so that a renaming cannot drop them. The per-pair copies of the
bank write registers and the per-byte read select are held in the RTL and
counted like any register::

    python3 scripts/measure_loads.py build/sce/final/sce.def

The script prints a histogram and every register over the limit with its
count. The figures are ``datapath_max_loads`` and
``datapath_load_offenders``.

Per-stage slack
---------------

``measure_stage_slack.tcl`` times the layout in functional mode at SS with
the constraints of ``constraints/sce_func.sdc``. Clocks are propagated once a
tree exists, which the script sees from the fanout of the ``clk_core`` port
(set ``SCE_CLOCK_TREE`` to 0 or 1 to force it). Parasitics come from the
SPEF when one is given, else from placement.

Each endpoint register is put in the stage of its ``_s<N>`` suffix and in
one of two paths:

================ =====================================================================
Path             Registers
================ =====================================================================
Sample           aligner (``u_aligner``), lanes (``g_lane[*].u_lane``), motion
                 statistics (``u_motion``) and the output registers
Compound         read select (s2), bank read into the C register (s3), write
                 gather (s8, s9), bank access registers (s10), and the bank write
                 and address stage at the input pins of the 16 banks
================ =====================================================================

Every named stage of the compound path must have an endpoint, else the
script fails, so that a renamed register cannot drop a stage from the band.

The valid, group, row and restart registers that sequence the pipeline are
left out. They carry a few bits with short paths, so their large slack would
set the band. The kw of a region joins the sample path at s4, as the stage
table of the specification shows.

The script writes the table as reStructuredText and checks that the worst
slack of every stage lies within the band (largest minus smallest at most
100 ps). It names the design it measured from ``STAGE_SLACK_SOURCE`` (by
default the routed design of the current commit) and the source of the
parasitics. You run it as::

    make measure-stage-slack MEASURE_DEF=build/sce/final/sce.def MEASURE_SPEF=build/sce/final/sce.spef

The rule times the block twice, at 678 ps and at the layout's 625 ps
(``SCE_CORE_PERIOD``), checks the band at each, and writes the table at
625 ps with the 678 ps band below it. The figures are
``core_period_ps``, ``stage_slack_worst_ps``, ``stage_slack_best_ps`` and
``stage_slack_band_ps``. The memories have a typical view only, so the slack
of the bank read (s3) and of the bank pins (s10) is an estimate at SS.

Clock skew, insertion delay and slew
------------------------------------

``measure_clocks.tcl`` loads one corner (SS, TT or FF) and one mode (``func``
or ``shift``) in a session of its own, so that no corner's latency mixes
with another's. It walks each clock tree from its port through buffers,
inverters and clock gates to the register and memory clock pins, and reads
the late rising arrival at every sink. The make rule runs all six sessions
and fails if one fails::

    make measure-clocks MEASURE_DEF=build/sce/final/sce.def MEASURE_SPEF=build/sce/final/sce.spef

===================================== ===================================================
Figure                                Meaning
===================================== ===================================================
``<clock>_insertion_mean_ps_<c>_<m>`` mean arrival at the registers of the clock
``<clock>_insertion_max_ps_<c>_<m>``  latest arrival at a register
``<clock>_skew_ps_<c>_<m>``           latest minus earliest register arrival
``clk_core_memory_*_ps_<c>_<m>``      mean arrival and skew at the 19 memory clock pins
``clk_core_memory_lead_ps_<c>_<m>``   register mean minus memory mean over every register clock pin
``<clock>_port_skew_ps_<c>_<m>``      spread of the registers that take or drive ports
``<clock>_port_offset_ps_<c>_<m>``    largest distance of a port register from the mean
``clock_tree_slew_ps_<c>_<m>``        worst slew at any pin of either tree
``clock_pin_slew_ps_<c>_<m>``         worst slew at a register or memory clock pin
===================================== ===================================================

The script fails when the port-register skew of a clock is over 30 ps, when
a register or memory clock pin has more than 60 ps of slew at TT, when a
memory clock pin has more than 60 ps at SS, or when any pin of a tree is
over the maximum transition that the timer applies to it (its Liberty
view's, or a tighter one from the constraints), as the timer's own violator
report gives it. Port registers are found through the timing graph from
every data port. The resets, which feed synchronizers, and ``scan_en``,
which is held in ``func`` and reaches every scan flop in ``shift``, make no
port registers. The memory lead is reported but not judged, and it rests on
the memories' typical view. A layout without a clock tree fails, because
there is nothing to measure.

Scan shift
----------

The scan shift simulation runs the stitched netlist in four states with the
kit's cell models, with ``scan_en`` at 1 and both clocks at 100 MHz. It
shifts a separate pseudo-random pattern into each of the nine chains (eight
``scan_core_in[i]`` to ``scan_core_out[i]`` on ``clk_core``, one
``scan_ring_in`` to ``scan_ring_out`` on ``clk_ring``). Every flop starts
unknown, so the cycle at which an output first turns known is the length of
its chain. From then on the output must repeat the pattern bit for bit, in
order, and with one polarity, which may be inverted because the SDFH flops
drive their scan output from QN. The runner then checks that the chain
lengths add up to the number of scan flops in the netlist::

    make scan-shift MEASURE_NETLIST=build/sce/final/sce.v

The figures are ``scan_chain_length_core0`` to ``scan_chain_length_core7``,
``scan_chain_length_ring`` and ``scan_chain_flops``. The run stops once
every chain has given 512 known bits, and at the latest after as many
cycles as the netlist has scan flops, plus 512.

The kit's models are built into ``build/sce/measure`` by
``scripts/scan_shift/cell_models.py``, which copies each RVT model under the
LVT and SLVT names. The copies leave out the timing views and tie the
``delayed_*`` inputs of each cell to its pins. Every flop output is given a
delay of 1 ns, because the clock tree has no delay in this simulation and
a flop behind a longer branch would otherwise take the data of the flop
before it on the same edge.

Reset check
-----------

The reset check simulates the RTL and a netlist in four states from an
unknown start, with the memories' models unknown as well. It applies each
reset at its minimum length of eight cycles of its own clock, in this order:

1. the core reset alone, while the ring is still unknown,
2. the ring reset alone, while the core runs,
3. the core reset after 100 idle cycles, so that it enters while the
   engine clock is gated between bursts,
4. both resets together.

``si_ready`` and ``co_valid`` must be low from four cycles after the core
reset is asserted, and ``ring_out_valid`` likewise in a ring reset. All
three must be known from six cycles after each release, which covers the
two-stage synchronizer. The check also fails if the outputs are known
before the first reset, since the run would then not be four-state, and if
the output of the engine clock gate still rises in the last 25 idle cycles
before the third reset. The runner writes a small probe module that names
that output, because its path differs between the RTL and a flat netlist. The
design's own assertions are held off until the first core reset, because
they read unknown state before it::

    make reset-xcheck MEASURE_NETLIST=build/sce/final/sce.v

``reset-xcheck-rtl`` and ``reset-xcheck-netlist`` run one half alone. The
figure is ``reset_unknown_samples``. Both clocks run slower than in
function (10 ns and 46 ns) so that the unit flop delay of the netlist
models fits in a cycle. The functional workload and resets in mid-traffic
are covered by the testbench, not here.
