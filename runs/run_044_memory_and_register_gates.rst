Run 44: memory gates and pair-gated bank registers
==================================================

Run 44 is the flow of commit 426f322 (the gated RTL, with the layout
scripts of release 1.2) from synthesis through the ECO round, followed by
sign-off's ``power`` and ``slack`` checks of both grades on its build
(``--only power,slack``, each with its own output folder). It measures the
two RTL changes of the power recovery together, because both are in one
netlist. The per-instance tables split their effects.

Changes
-------

The two row-buffer SRAMs and the difference-map SRAM got their own clock
gates, as the banks have (enable ORed with reset, ``scan_en`` as test
enable). Run 43 gave them 3.84, 3.86 and 3.75 mW of Liberty power, almost
all clock pin, with their clocks running in 90.9% of the workload's cycles
against accesses in 45.0% and 19.8%. Each bank pair's write data and
address registers load only on an access to their pair, through 16 gates
instantiated in the RTL. In run 43 the 2,048 write-data registers took
4.38 mW, loading in every cycle through a hold multiplexer. Synthesis now
gives 48,264 cells (50,183 before) and 598 clock gates (579), with 12.3%
SLVT at synthesis.

Results
-------

Sign-off's figures (the power check at TT over the workload, four frames
back to back)::

    1.475 GHz: figures: power_mw=197.91 period_ns=0.678 setup_slack_ns=0.073684 hold_slack_ns=0.005416
    1.6 GHz:   figures: power_mw=214.56 period_ns=0.625 setup_slack_ns=0.020684 hold_slack_ns=0.005416

Both goals are met by this run alone: 197.9 mW against 205.0 mW at
1.475 GHz and 214.6 mW against 222.3 mW at 1.6 GHz. Setup (+73.7 and
+20.7 ps) and hold (+5.4 ps at FF) are within 1.5 ps of release 1.2's.
The ECO round ended at +13.8 ps on the flow's own extraction at 625 ps.

.. list-table:: Power by part, mW (run 43 against run 44)
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Part
     - 1.475 GHz before
     - after
     - 1.6 GHz before
     - after
   * - Memory figures of the limits
     - 140.00
     - 140.00
     - 152.40
     - 152.40
   * - Memories, Liberty pins
     - 17.42
     - 10.88
     - 18.58
     - 11.53
   * - Flip-flops
     - 19.77
     - 15.95
     - 21.29
     - 17.17
   * - Clock-tree buffers
     - 12.61
     - 13.70
     - 13.57
     - 14.74
   * - Clock gates
     - 0.71
     - 0.73
     - 0.76
     - 0.79
   * - Combinational
     - 26.01
     - 16.66
     - 28.00
     - 17.94
   * - power_mw
     - 216.52
     - 197.91
     - 234.60
     - 214.56

At 1.475 GHz each row SRAM fell from 3.84 to 1.99 mW and the difference
map from 3.75 to 0.92 mW, their clocks now running in 45.05% and 19.78%
of cycles, 6.5 mW in all, as run 43 predicted. The write-data registers
fell from 4.38 to 0.69 mW, and the combinational power by 9.3 mW: the
hold multiplexers are gone, and the write-data bits with their repair
and hold buffers toward the bank pins now change only on a write to their
pair. Run 43 predicted 10.7 mW for this lever, and flip-flops and
combinational cells together gave 13.2 mW.

The clock tree grew from 2,384 to 3,112 buffers (12.6 to 13.7 mW), since
the 16 pair gates each drive a group of 256 or 8 registers beside its
banks and the tree builder gives each group its own branch, padded to
the register tree's insertion delay with the early registers' leads as
skew. The clock-tree census of this layout (``scripts/measure_tree.tcl``,
flow extraction at SS) gives a ``clk_core`` insertion delay of 495.3 ps on
average and 522.9 ps at most, depth 10 to 17 cells. Run 45 rebuilds the
tree.

Not run
-------

Only ``power`` and ``slack`` ran. The own checks, the views and the other
sign-off checks were left for the closure runs. The tables come from
``scripts/power_breakdown.py --tables-only`` on this run's output folders.
