Run 1: first synthesis of the full RTL
======================================

The first synthesis of the complete RTL (eight lanes, all nineteen
memories) gave 37,429 standard cells, 9,932 registers and 6,057 um2 of
cell area, with 8.6% SLVT cells. The plan expected about 78,000 cells.
Eight lanes is the largest lane count that the specification accepts, so
``LANES`` stays at 8 and the block is smaller than planned.

Synthesis estimated the clock of 678 ps missed by 229 ps. The report
named one path::

    Path from g_lane[1].u_lane.magnitude_s4[1] to u_motion.group_sum_s5[17]:
    starts at 9.163, arrives at 869.227, is needed at 640.523, slack -228.704

The eight lanes' absolute residuals were summed in one stage and then
added to the region accumulator in the same stage. The RTL now adds two
half-group sums in s5 and the accumulator in s6. The next synthesis (run 3)
met 678 ps by its estimate, with 19.9% SLVT cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - Cells
     - 37,429
     - 38,801
   * - Cell area (um2)
     - 6,057
     - 6,204
   * - Registers
     - 9,932
     - 9,941
   * - SLVT share
     - 8.6%
     - 19.9%
   * - Estimated slack (ps)
     - −229
     - +1
