Cusimanse-SCE design review
===========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the specification and the bench run or
flow run that covers it. Findings R1 to R6 come from the first review of
the plan, R7 to R10 from a second reading of it, and R11 and R12 from
working the row-buffer schedule through while the specification and the
RTL were written. SG1 to SG4 come from the review of the 1.6 GHz grade's
plan, before its constraints and configuration were written, and PR1 to
PR5 from the review of the power recovery's plan, before its RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A restart frame that leaves columns uncovered wrote back a C register that was never loaded, so unknown values reached the banks, ``co_data`` and the next frame's statistics. A core reset in mid-burst left earlier rows the same way.
     - high
     - A restart frame uses C = 0, writes x for covered pixels and 0 for uncovered ones, and S' = floor(D/64). Restart stays in force until a frame has swept all 256 rows.
     - bench runs ``restart`` and ``coverage``, four-state reset simulation
   * - R2
     - The engine clock gate closed between bursts, so a synchronous reset never reached the registers behind it, and ``si_ready`` took beats just after the reset pin fell.
     - high
     - Every clock gate is open while its domain is in reset, the domain is in reset from the synchronized assertion, ``si_ready`` is low in reset, and the minimum reset length covers the synchronizer, the gates and the reset fan-out.
     - bench runs ``reset_core``, ``reset_ring``, ``reset_both``, four-state reset simulation
   * - R3
     - Words for the next sweep were read early, so an input gap before that sweep stretched the output latency past 12 cycles and made it vary.
     - high
     - Every read of a sweep is issued at a fixed distance from the sweep's start, and the sweep is fixed six cycles ahead.
     - bench run ``stalls``, latency bench on RTL and on the routed netlist
   * - R4
     - A commit made while the staged set was held for an exchange was deferred, and a later ring write overtook it, so a frame ran on a configuration that no commit produced.
     - high
     - A commit copies the working registers at once into the staged set that is not held. The newest set goes out at the next frame start.
     - bench run ``ring`` (a commit in every ring cycle of an exchange)
   * - R5
     - A burst cut short and followed by a frame start deadlocked, or split every later burst across two frames.
     - medium
     - The row is checked on every beat, and the errors in section Frames and errors of the specification end the frame, sweep its complete rows and set a sticky flag.
     - bench run ``errors``
   * - R6
     - One stage for each product did not fit 678 ps at SS within the SLVT share, and the bank stages were 200 ps looser than the lane stages.
     - medium
     - Each product is split over two stages and the stages are balanced for about 150 ps of worst slack at SS.
     - per-stage slack table from placement and from the routed database
   * - R7
     - A frame start in mid-burst ended frame N and opened N+1, whose first beats were the rest of N's burst. N+1 saw a row out of order, and every later frame could be lost the same way.
     - high
     - The new frame start waits while the old burst is discarded through its ``si_last``, or up to a beat of row 0 once the old burst had passed row 0.
     - bench run ``errors`` (end kinds ``tail`` and ``cut``)
   * - R8
     - After power-up a frame could run on shadow registers that were never loaded, or on a staged set that no commit wrote, and clear restart with it.
     - high
     - The shadow and staged sets carry a valid bit, reset in each domain and set by a commit. A frame without a valid shadow set is dropped and flagged, and restart stays in force.
     - bench run ``errors`` (flag 6), four-state reset simulation
   * - R9
     - With the planned fixed read schedule, a group whose source words start below the middle of a word reached the port 13 cycles after its first word read, and the bank read-to-write distance was 8, an even number that collides with the alternation.
     - high
     - Reads are issued one cycle later when the row's offset within a word is below 8, which gives 11 or 12 cycles, and one more write-gather register gives a bank distance of 9.
     - latency bench (``output_latency_cycles``, ``bank_latency_cycles``)
   * - R10
     - A short core reset lowered the request while the ring still held the acknowledge, and a frame start just after the reset took the stale acknowledge as the answer and copied an old set.
     - high
     - After a core reset the core waits 24 cycles and then until the synchronized acknowledge is low before it raises a request. The wait covers an exchange that the ring took from the request before the reset cut it, which can raise the acknowledge only after a minimum-length reset has ended (specification, section Configuration transfer).
     - bench run ``reset_core`` (reset started in each cycle of an exchange, and 36 minimum-length resets that cut an exchange 0 to 2 cycles after the request rises, each followed by a frame start in the first cycle after the reset and a clear request committed 0 to 11 ring cycles later)
   * - R11
     - With rows 2j and 2j+1 in SRAM (j mod 2), the last word read of one sweep and the first word read of the next fell in the same cycle on the same SRAM when the first row reached word 15 and the second started inside the row.
     - medium
     - Rows take consecutive slots and slot q lives in SRAM q mod 2, so consecutive sweeps always read different SRAMs. The writer shares the reader's SRAM through its holding register.
     - bench runs ``workload`` and ``stalls`` (offsets of both signs and every word position)
   * - R12
     - With one two-word window, a sweep that starts 32 cycles after the previous one reads its first word into the window slot that the previous sweep's last group still needs.
     - high
     - Each row SRAM has its own two-word window. Consecutive sweeps always read different SRAMs, so they never share a window.
     - bench runs ``workload`` and ``stalls`` (back-to-back sweeps), latency bench
   * - SG1
     - The constraints fixed the clock at 678 ps and bounded the reset pins (both modes) and both crossing directions at 678 ps, so the 1.6 GHz configuration's constraint check failed five items against its 0.625 ns limits, and the chain-end budgets in ``func`` stayed at a fifth of 678 ps.
     - medium
     - One constraints file per mode serves both grades. The core period comes from ``SCE_CORE_PERIOD``, which sign-off sets per mode and the flow from its settings, and every one-period bound and the chain-end budgets (125 ps at 625 ps) derive from it.
     - sign-off ``sdc``, ``constrained`` and ``slack`` of both configurations on one build (runs 34 and 39)
   * - SG2
     - The committed SDC views were one pair at 678 ps, so a 1.6 GHz integrator would have timed the block 53 ps slow, or, moved to 625 ps, the 1.475 GHz hand-off would have changed.
     - medium
     - GDS, LEF, netlist, SPEF and Liberty serve both grades. SDC views are built and committed per grade and mode (``sce_*.sdc`` and ``sce_1600_*.sdc``), each checked as rebuilt by its own configuration.
     - ``rebuilt`` in both configurations, and the own check that reads each grade's SDC views back into the timer (runs 34 and 39)
   * - SG3
     - The design description gave ``clk_core`` 0.678 ns and the latency bench ran at 0.678 ns, so the 1.6 GHz bench, gate simulation and power workload would have run 8.5% slower than the constraints.
     - medium
     - The 1.6 GHz configuration has its own design description with ``clk_core`` at 0.625 ns, and its latency bench runs at 0.625 ns.
     - sign-off ``power`` and ``ir`` of the 1.6 GHz configuration, with the workload's 625 ps period read from its report (runs 29, 32, 34 and 39), and the bench, coverage and mutants of that configuration at a 100 fs precision (runs 38 and 39)
   * - SG4
     - CI timed the routed layout only at 678 ps, where a layout closed at 625 ps always passes, so a 1.6 GHz regression would land unseen, and the re-closed layout moves the 1.475 GHz figures beyond the record's tolerance.
     - medium
     - CI's layout step times both configurations side by side, with open 1.6 GHz items under ``sce_1600`` in the pending list. A whole sign-off runs and records both names from one build, and both grades are released together.
     - CI's layout step for both configurations, and ``record`` and ``--release`` of both (runs 34 to 36 and 39 to 41)
   * - PR1
     - The plan gated the read-select registers and held the read mux. The select drops to zero on write and idle edges, and odd groups and restart groups take the mux's zero as their other half, so a held select ORs stale bank data into C in row 0 of every frame and the first row of each bank.
     - high
     - The read-select registers and the read mux load in every cycle, as before.
     - comparison with release 1.2 (every run), the top-level bench on the RTL and both netlists
   * - PR2
     - The plan gated all bank access registers on the pair being written. They also carry every read address, and the access flags must return to zero each cycle, so reads would use the last write address, and a gate without reset in its enable blocks the synchronous reset.
     - high
     - A pair's write data loads on a write to that pair, its address on any access to it, both with reset in the gate's enable, and the access flags stay ungated.
     - comparison with release 1.2 (runs ``reset_core``, ``reset_both`` and ``restart`` among them), the clock gate bench's bank-pin check, latencies 9 and 12 on the RTL and the routed netlist
   * - PR3
     - The motion unit's early registers load in every cycle with no enable that lines up with them, and gating them on the nearest one gives the first two regions of a sweep after a pause stale statistics.
     - medium
     - They stay ungated. Before a group is gated, the specification lists the cycles in which its value is read (section Clock gating).
     - comparison with release 1.2 (``workload``, ``stalls``)
   * - PR4
     - The RTL comparison and the routed equivalence compare with the changed RTL, so they cannot show that results are kept, and PR1 to PR3 would pass both.
     - medium
     - A comparison of every output port in every cycle of the changed RTL against release 1.2's RTL, over every run of the bench, in CI.
     - the comparison, which fails on a planted change of pair 3's address or write-data enable; sign-off's mutants with the clock gate bench as an extra bench
   * - PR5
     - The latency bench counts engine-clock edges at a row SRAM's clock pin, so with row gates its idle checks pass whatever the engine gate does.
     - low
     - A clock gate bench of its own probes the engine gate's output and every memory gate.
     - the clock gate bench, which fails on a planted engine enable held high

RTL changes of release 1.3
--------------------------

After the two RTL changes were written, a reviewer with no part in them
tried to break them, by reasoning and by simulation against release 1.2's
RTL with stimuli of its own beside the project's runs. No case broke them.
MG is the memory gates (the row-buffer and difference-map SRAMs' own
gates) and PG the pair-gated write data and address.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Change
     - Case tried
     - Result
     - Covered by
   * - MG, PG
     - Every run of the bench at 678 ps, with every access of all 19 memories (write flag, address, write data), their final contents and the registers that take read data compared with release 1.2
     - holds
     - comparison with release 1.2 (ports only); clock gate bench (bank pins, ``restart`` and ``workload`` cases)
   * - MG, PG
     - The same runs at 625 ps
     - holds
     - comparison with release 1.2 at 625 ps (CI)
   * - PG
     - A core reset at each of 64 consecutive beats of a blend frame, and of a restart frame
     - holds
     - in part: bench runs ``restart`` (one random beat) and ``reset_core``
   * - PG
     - A core reset in each of the 128 cycles after a frame's last beat, while the last rows drain
     - holds
     - none in the project
   * - MG, PG
     - ``scan_en`` pulses of 1 to 12 cycles and scan windows of 20 to 200 cycles in mid-frame, then function again
     - holds, both copies drop the same accesses
     - none in the project: every bench holds ``scan_en`` low
   * - MG, PG
     - The engine clock gate forced off for 1 to 30 cycles in mid-sweep (not reachable in the design)
     - holds, both copies alike
     - none in the project
   * - PG
     - Random issue streams at the compound unit, reads and writes on one edge, pair-boundary rows, random reset pulses (9 runs of 3 million cycles)
     - holds
     - none in the project
   * - PG
     - A proof by k-induction that whenever a bank's enable register is 1 its pair's address equals release 1.2's, and on a write its write data too (one data bit, clock toggling every step, macros as stubs)
     - proved
     - none in the project
   * - MG, PG
     - Each gate's enable against the ICG latch's phase: every enable comes from rising-edge registers or ``scan_en``
     - holds at RTL
     - sign-off's ``slack`` times the gates' enable checks
   * - PG
     - Gated registers that need a reset value: none had one in release 1.2, and what they load in reset is never read, because reset clears the bank enables
     - holds
     - comparison with release 1.2 (``reset_*`` runs)

The cases marked "none in the project" ran only in the reviewer's own
simulations and proof, which are not part of the repository. They are a
weakness of the project's tests: no bench of the project drives
``scan_en`` in function, resets the core while the last rows drain, or
runs the compound unit on random issue streams.

