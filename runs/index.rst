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

Records:

- ``run_001_first_synthesis.rst``: cell count, sizing decision, long paths
- ``run_002_first_placement.rst``: scan stitch fault, pin and macro check
- ``run_004_first_clock_tree.rst``: clock tree depth and the long path groups
