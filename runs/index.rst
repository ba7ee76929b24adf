Runs
====

Each row is one run of the flow or of sign-off. Slacks are at the slow
corner in ps, from the flow's own report at the stage reached unless the
row says sign-off. Area is the standard-cell area in um2 (the macros add
47,753 um2). A record in this folder explains each run that decided
something.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 9 11 9 9 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 1
     - 60174dd
     - synthesis
     - −229 (estimate)
     -
     -
     -
     -
     - 6,057 (37,429 cells)
   * - 2
     - 60174dd
     - placement
     - −258
     - −53,293
     -
     - 0.10 (placer)
     -
     - 8,400
   * - 3
     - 0389eee
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 6,204 (38,801 cells)
   * - 4
     - 0389eee
     - global route
     - −229
     - −128,109
     - +1.8
     - 43
     -
     - 8,827
   * - 5
     - 074fc61
     - routed, ECO
     - +15.2
     - 0
     - +10.5
     - 1
     - 0
     - 9,359
   * - 6
     - b03ce8c
     - sign-off (run-4 design)
     - −25
     - −2,195
     - +7.1
     -
     - 0
     - 8,553
   * - 7
     - 074fc61
     - sign-off (run-5 design), stopped before DRC
     - met
     -
     - met
     -
     -
     - 9,359
   * - 8
     - 9ac51c5
     - routed, ECO
     - +6.9
     - 0
     - +10.6
     - 1
     - 0
     - 9,619
   * - 9
     - f9e1599
     - routed, ECO
     - +0.8
     - 0
     - +10.1
     - 3
     - 0
     - 9,722
   * - 10
     - f9e1599
     - sign-off (run-9 design), stopped after electrical
     -
     -
     -
     -
     -
     - 9,722
   * - 11
     - bfe8584
     - routed, ECO
     - +8.2
     - 0
     - +10.2
     - 3
     - 0
     - 9,709
   * - 12
     - bfe8584
     - sign-off (run-11 design)
     - +22.9
     - 0
     - +9.9
     - 3
     - 0
     - 9,592
   * - 13
     - 922cf14
     - routed, ECO
     - +7.0
     - 0
     - +9.0
     - 2
     - 0
     - 10,417
   * - 14
     - 922cf14
     - sign-off --only grid, slack, electrical, clocks, ir, routing (run-13 design)
     - +12.2
     - 0
     - +5.0
     - 2
     - 0
     - 10,417
   * - 15
     - 928c67f
     - global route, stopped in detailed route
     - −19.6
     - −95
     - −98.6
     - 2
     -
     - 10,734
   * - 16
     - b9b8747
     - detailed route, stopped at the final report
     -
     -
     -
     - 1
     - 58
     - 10,513
   * - 17
     - d88a3a3
     - routed, ECO (a6e8c00 for the ECO round)
     - +6.0
     - 0
     - +8.6
     - 2
     - 0
     - 10,421
   * - 18
     - 8fd3ab2
     - make signoff from a clean checkout: flow, views, sign-off with --record, own checks
     - +10.2
     - 0
     - +7.0
     - 2
     - 0
     - 10,304
   * - 19
     - aeb855b
     - sign-off --release on the run-18 build
     - +10.2
     - 0
     - +7.0
     - 2
     - 0
     - 10,304
   * - 20
     - 4d7fbfb
     - sign-off --only mutants, with the new tests
     -
     -
     -
     -
     -
     -
   * - 21
     - 1b6bc09 (flow), 0b786ea (ECO round)
     - routed, ECO; sign-off --only layout and timing groups on an earlier ECO round
     - +9.8
     - 0
     - +8.0
     - 1
     - 0
     - 10,662
   * - 21, trial
     - 5095968, tree of SLVT buffers only
     - global route, stopped by the route gate (no overflow figure; 1,071 tracks after repair)
     - −12.9
     - −50
     - −31.3
     -
     -
     - 10,976
   * - 22
     - 1af9cf4
     - make signoff from a clean checkout: flow, views, sign-off with --record, own checks
     - +3.0
     - 0
     - +2.4
     - 1
     - 0
     - 10,662
   * - 23
     - 1af9cf4
     - sign-off --release on the run-22 build
     - +3.0
     - 0
     - +2.4
     - 1
     - 0
     - 10,662
   * - 24
     - fb24b39
     - own checks again on the run-22 build, with the overflow, scan_en and memory clock-pin items
     -
     -
     -
     - 1
     -
     -
   * - 25a
     - trial
     - ECO round; the gather clock gates moved up the tree after it was built (lead 157 ps)
     - +0.8
     - 0
     - +3.0
     - not read
     - 0
     - 10,757
   * - 25b
     - trial
     - detailed routing; as 25a, with the read select on a tree of its own under delay buffers
     - −60.0 (global route)
     - −3,790
     - −23.0
     - 0
     - 1,068
     - 11,363
   * - 25b, M2 reserve
     - trial
     - global route; 25b with the 5% M2 reserve put back, to tell the two changes apart
     - −6.6 (global route)
     - −20
     - −17.6
     - 2
     -
     - 11,243
   * - 25d
     - trial
     - ECO round; 25a with no M2 reserve and the repair to 15 ps
     - +14.9
     - 0
     - −10.7
     - 0
     - 0
     - 10,759
   * - 25c
     - trial
     - ECO round; early registers as negative pin latencies built by the tree builder, repair to 15 ps (6 threads)
     - +19.6
     - 0
     - +6.6
     - 0
     - 0
     - 10,520
   * - 26
     - 60a9454
     - ECO round from an empty build (select lead 40 ps, repair to 15 ps)
     - +18.1
     - 0
     - +4.7
     - 0
     - 0
     - 10,408
   * - 26, second
     - trial
     - ECO round with a 70 ps select lead and the repair to 15 ps
     - −52.2
     - −177
     - +7.8
     - 0
     - 0
     - 10,791
   * - 26, third
     - trial
     - ECO round with a 55 ps select lead and the repair to 15 ps
     - −28.2
     - −118
     - +10.1
     - 0
     - 0
     - 11,060
   * - 26, fourth
     - trial
     - ECO round with the 40 ps select lead and the repair to 25 ps; band 105.8 ps, bank 11's clock pin 75.9 ps at SS
     - +24.8
     - 0
     - +6.5
     - 0
     - 0
     - 10,408
   * - 26, final
     - fba5647
     - ECO round with the 70 ps select lead and the repair to 25 ps (only the round run again)
     - +33.2
     - 0
     - +10.4
     - 0
     - 0
     - 10,898
   * - 27
     - 69f9f29
     - make signoff from a clean checkout: flow, views, sign-off with --record, own checks
     - +31.5 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 10,782 (sign-off)
   * - 28
     - 69f9f29
     - sign-off --release on the run-27 build, with run 27's record
     - +31.5 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 10,782 (sign-off)
   * - 29
     - 67301fb
     - sign-off slack, electrical, power and ir of release 1.1's layout at 625 ps (1.6 GHz configuration)
     - −21.5 (sign-off)
     - −644
     - +7.9 (sign-off)
     - 0
     - 0
     - 10,782
   * - 30
     - bee1546 with M5 at 5.4 um and the early-register fix (not committed)
     - synthesis and flow at 625 ps, denser M5 straps; stopped after detailed routing
     - +2.1 (global route)
     - 0
     - +10.0
     - 0
     - 21
     - 11,189
   * - 31
     - b1fa706
     - M5 at 7.2 um, vias priced, memory clock lead 45 ps, ECO round as before
     - +14.7 (sign-off, 625 ps)
     - 0
     - −0.55 (sign-off)
     - 0
     - 0
     - 10,734
   * - 32
     - 0368419
     - ECO round rerouting its changed nets only, Vt and hold passes
     - +21.6 (sign-off, 625 ps)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0
     - 10,734
   * - 33
     - 6931ff5
     - ECO round with the memory clock aim at 57 ps (only the round run again)
     - +22.7 (sign-off, 625 ps); +75.7 (678 ps)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 10,864
   * - 34
     - f61241d
     - make signoff from a clean checkout (rebuilt run 33 byte for byte); the 1.475 GHz sign-off failed ``clocks``; stopped during the 1.6 GHz run
     - +75.7 (sign-off, 678 ps)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 10,864
   * - 35
     - 829e589
     - ECO round moves the late port register's clock ahead of its buffer (only the round run again)
     - +19.3 (sign-off, 625 ps); +72.3 (678 ps)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 10,864
   * - 36
     - 829e589
     - make signoff of both grades from a clean checkout, --record; 1.475 GHz SIGNOFF PASS, 1.6 GHz fails coverage and mutants (latency bench at 0.625 ns)
     - +72.3 (678 ps), +19.3 (625 ps), sign-off
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 10,747 (sign-off)
   * - 37
     - 11272f6 with the latency bench at 100 fs
     - sign-off --only coverage of the 1.6 GHz configuration
     - 
     - 
     - 
     - 
     - 
     - 
   * - 38
     - 2df6003 with the 1.6 GHz design description at 100 fs
     - sign-off --only design,bench,coverage,mutants of the 1.6 GHz configuration: all pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - 39
     - 8776276
     - make signoff of both grades from a clean checkout, --record; SIGNOFF PASS at 1.475 GHz and at 1.6 GHz
     - +72.3 (678 ps), +19.3 (625 ps), sign-off
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 10,747 (sign-off)
   * - 40
     - 8776276
     - sign-off --release of the 1.475 GHz configuration on run 39's build: SIGNOFF PASS
     - +72.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 10,747 (sign-off)
   * - 41
     - 8776276
     - sign-off --release of the 1.6 GHz configuration on run 39's build: SIGNOFF PASS
     - +19.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 10,747 (sign-off)
   * - 42
     - 8776276
     - sign-off --only constrained,exceptions of the 1.475 GHz configuration on run 39's build, alone with 6 jobs: pass in 1,723 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - 43
     - 8776276
     - sign-off --only power of both grades on run 39's build: 216.5 mW at 1.475 GHz, 234.6 mW at 1.6 GHz, broken down by scripts/power_breakdown.py
     - 
     - 
     - 
     - 
     - 
     - 
   * - 44
     - 426f322
     - memory gates and pair-gated bank registers, flow through the ECO, sign-off --only power,slack of both grades: 197.9 mW at 1.475 GHz, 214.6 mW at 1.6 GHz
     - +73.7 / +20.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 
     - 0
     - 
   * - 45
     - 426f322
     - clock tree trials on release 1.2's placement, and a flow with the early registers on branches of their own: 1,553 register tree buffers at the tree step, SLVT share 28.51% after routing, not taken
     - +6.1 (flow)
     - 0
     - +1.6 (flow)
     - 
     - 0
     - 
   * - 46
     - 79aa891
     - pins placed at release 1.2's places, reset port buffers kept; sign-off --only slack,power,electrical: 197.4 / 214.0 mW; own checks: 133 pins one unit off, port skew 35.0 ps at FF
     - +57.5 / +4.5 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 0
     - 0
     - 
   * - 47
     - 92b2241
     - pin shapes from release 1.2's abstract, all 316 as in release 1.2; ECO round 17.5 ps short at 625 ps, memory lead 90.5 ps on the routed extraction
     - -17.5 (flow)
     - -52
     - +7.6 (flow)
     - 0
     - 0
     - 
   * - 48
     - 978669f
     - ECO round sets the memory lead on the routed extraction (45.5 ps); sign-off --only slack,power,electrical,clocks: hold -5.1 ps at FF on bank 0's address pins
     - pass (sign-off)
     - 0
     - -5.1 (sign-off)
     - 0
     - 0
     - 
   * - 49
     - 
     - three ECO trials with hold buffers before the memory inputs; the judged one missed 625 ps by 8.1 ps on pair 0's bank write data (sign-off), stage band 130.1 ps
     - -8.1 (sign-off)
     - -9
     - +2.5 (sign-off)
     - 0
     - 0
     - 
   * - 50
     - 1071631
     - ECO round with a Vt pass on the paths into the memories (12 cells); sign-off --only slack of both grades passes; own checks pass but the port-register skew (31.5 ps at SS)
     - +66.7 / +13.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0
     - 
   * - 51
     - 1071631
     - release 1.3: make signoff --record of both grades from a fresh clone, DEF and netlist as run 50's: SIGNOFF PASS sce (30 passed), SIGNOFF PASS sce_1600 (29 passed); 195.3 and 211.7 mW
     - +66.7 / +13.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0
     - 10,576 (sign-off)
   * - 52
     - 1071631
     - sign-off --release of the 1.475 GHz configuration on run 51's build: SIGNOFF PASS (31 passed)
     - +66.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0
     - 10,576 (sign-off)
   * - 53
     - 1071631
     - sign-off --release of the 1.6 GHz configuration on run 51's build: PASS sce_1600: 30 passed; not applicable: frozen, antenna, levels, faults
     - +13.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0
     - 10,576 (sign-off)
   * - 54
     - 56b8ded
     - release 1.3 rebuilt from an empty folder on this machine as a reference: ECO round +11.8 / +7.8 ps at 625 ps (flow), clocks as run 50's
     - +11.8
     - 0
     - +7.8
     - 0
     - 0
     - 
   * - 55
     - 6e214f8
     - the wait after a core reset and the notch at y 140.40 um, from synthesis (48,509 cells); sign-off slack passes (+54.4 / +1.4 ps, hold +3.8 ps); stage band 102.4 ps; tree 190 ps later than release 1.3's
     - -17.3
     - -39
     - +6.9
     - 0
     - 0
     - 
   * - 56
     - 
     - ECO trial: drivers into the memories upsized before the repair (582 cells); the repair resized 16,174 cells, SLVT share 27.93%; not taken
     - +7.6
     - 0
     - +8.0
     - 0
     - 0
     - 
   * - 57
     - 
     - ECO round: drivers into the memories upsized on the routed extraction (6 cells, 18 nets); sign-off +70.3 / +17.3 ps, hold +3.8 ps; stage band 50.5 ps; 195.8 mW
     - +7.0
     - 0
     - +7.5
     - 0
     - 0
     - 
   * - 58
     - bec96de
     - ECO round: clock root chains to SLVT (3 buffers); mean insertion 576.0 ps at SS; sign-off slack and electrical pass (+79.9 / +26.9 ps, hold +3.8 ps); own checks pass but the port-register skew (33.1 ps at SS)
     - +79.9 / +26.9 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 
   * - 59
     - 7548d17
     - make signoff --record from a fresh clone, DEF, netlist and views as run 58's: ERROR mutants (the reset wait bench reads inner nets, which the mutant netlist lacks); 1.6 GHz run stopped
     - +79.9 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 10,749 (sign-off)
   * - 60
     - 39938ea
     - make signoff --record on run 59's clone, DEF and netlist as run 58's: SIGNOFF PASS sce (30 passed), SIGNOFF PASS sce_1600 (29 passed); 195.8 and 212.3 mW
     - +79.9 / +26.9 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 10,749 (sign-off)
   * - 61
     - a53f9c8
     - ECO round: the free-running branch balanced against the engine-gated one (trunk to SLVT and LVT, four BUFx2 SLVT, 106 shift hold buffers); port-register skew 26.2 / 23.4 / 28.4 ps at SS / TT / FF; sign-off slack and electrical pass (+78.6 / +25.6 ps, hold +5.9 ps); stage band 42.4 ps
     - +28.1
     - 0
     - +8.0
     - 0
     - 0
     - 10,852
   * - 62
     - 4c3c0db
     - make signoff from a fresh clone, DEF and netlist as run 61's: own checks pass; sign-off ERROR (--release and --record together refused), then sign-off --record of each grade on that build: SIGNOFF PASS sce (30 passed), SIGNOFF PASS sce_1600 (29 passed); 195.8 and 212.3 mW
     - +78.6 / +25.6 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 10,735 (sign-off)

Records:

- ``run_001_first_synthesis.rst``: cell count, sizing decision, long paths
- ``run_002_first_placement.rst``: scan stitch fault, pin and macro check
- ``run_004_first_clock_tree.rst``: clock tree depth and the long path groups
- ``run_006_signoff_trial.rst``: the first whole sign-off and its fixes
- ``run_008_scan_copies_and_slew.rst``: register copies on the scan chain, scan_en slew, overflow gate
- ``run_012_final_signoff.rst``: sign-off of the last routed design
- ``run_013_pair_copies.rst``: per-pair bank write registers and the read select (rtl check, loads)
- ``run_013_ir_memory_grid.rst``: the memory power grid (static IR drop)
- ``run_013_routed_equivalence.rst``: the routed netlist proven equal through the copy fold
- ``run_013_scan.rst``: scan-enable tree, chain balance and trace, scan_en in shift
- ``run_013_clocks.rst``: memory clock slew, lead and port-register skew
- ``run_013_stage_band.rst``: the stage slack band
- ``run_013_overflow.rst``: global-route overflow and the channel mouths
- ``run_018_clean_signoff.rst``: make signoff from a clean checkout, and the release run
- ``run_021_closure.rst``: scan hop slew, supply pins, chain ends and the ECO round
- ``run_022_clean_signoff.rst``: make signoff from a clean checkout, and the release run
- ``run_025_closure.rst``: scheduled skew for the stage band, overflow, scan_en in shift, memory clock slew, mutants
- ``run_027_clean_signoff.rst``: make signoff from a clean checkout, the release run and the test command
- ``run_029_trial_1600.rst``: release 1.1's layout timed at 625 ps, and the plan of fixes by cause
- ``run_030_grid_1600.rst``: the grid at 625 ps (drop map, grid choice, drop by region)
- ``run_031_closure_1600.rst``: timing closure at 625 ps, the ECO round that reroutes its changed nets only, and the port register moved for sign-off's clock check
- ``run_036_clean_signoff.rst``: make signoff of both grades from a clean checkout
- ``run_039_release_1_2.rst``: release 1.2, make signoff of both grades from a clean checkout, the release runs, and the time of the constraint checks in CI
- ``run_043_power_breakdown.rst``: power breakdown of release 1.2 at both grades (memories, register groups, clock branches, units), access and gate shares, and the saving predicted for each lever of the power recovery
- ``run_044_memory_and_register_gates.rst``: the memory gates and the pair-gated bank registers, power by part before and after at both grades
- ``run_045_clock_tree.rst``: clock tree trials (leaf gates, cluster and slew settings, early registers on branches of their own), none taken
- ``run_046_closure_1_3.rst``: closure of release 1.3 at 625 ps: pins kept, reset buffers, the memory lead and memory-input hold set in the ECO round
- ``run_051_release_1_3.rst``: release 1.3, make signoff of both grades from a clean checkout, the release runs, power by part before and after, and the tree before and after
- ``run_054_reset_wait_and_notch.rst``: the wait after a core reset and the notch at half the height, the drivers into the memories and the clock root chains in the ECO round
- ``run_061_branch_balance.rst``: the free-running clock branch balanced against the engine-gated one in the ECO round, the port-register skew before and after, and sign-off of both grades
- ``clone_record.rst``: every register split by the cloning stage
- ``stage_slack.rst``: the per-stage slack table of the last routed design

The test command (``bash .ci/run``, with ``CI=true``, an empty HOME and
PATH alone besides) ran from a fresh clone of commit b66ccc5,
alone on the machine, and passed in 2,906 s (48 minutes). The flow rebuilt
run 35's final DEF byte for byte, the floorplan check passed all its
items, both netlists proved equal to the RTL, and sign-off's layout and
timing checks of both grades passed. Synthesis, the flow and the ECO
round take about 19 minutes. Sign-off's layout step then takes 30, of
which its ``slack`` check ends at about 9 minutes and ``routing`` at 18,
while ``constrained`` and ``exceptions`` on the routed design end only at
29 to 30 minutes (on the placed design they take 4). The 30-minute aim
is missed by the time of those two checks, which run 42 measured alone
(``run_039_release_1_2.rst``).
