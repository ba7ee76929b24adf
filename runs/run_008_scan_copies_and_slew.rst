Runs 5 to 11: routed design, scan copies, scan_en slew and the overflow gate
============================================================================

With the restructured RTL (fdb0d79) the flow closed setup and hold from
run 5 on, and the questions moved to the scan chains, electrical rules
and global overflow.

Run 5 spaced the back-to-back bank pairs by 1.08 um. The router's 12
spacing markers on M1 to M4, all on the lines where two pairs' banks had
abutted, went to 0. Global routing still left one M2 edge one track over,
above the south banks beside the pin gap, and a taller halo above the
macros (tried in a separate work folder) changed nothing. The gate before
detailed routing now lets up to five single tracks through, because
detailed routing finishes them with no violation in every run since. This
is a departure from starting detailed routing with no overflow, and it is
listed as open.

The floorplan check on the run-5 routed design found six of eight core
chains broken::

    FAIL chain scan_core_in[5] to scan_core_out[5]: net _006545_ feeds 2 SI pins
    FAIL every scan flop on a chain: 6761 left out

The cloning stage had put the chain successor's scan input into a copy's
load group and tied each copy's scan input to its data net. Run 8 threads
each copy into the chain after its register. All nine chains then pass,
but the core chains range from 1,079 to 1,246 flops, because the copies
join the chains of their registers unevenly.

Sign-off of the run-5 design (run 7) passed setup and hold at every
corner in both modes, clocks, sdc, power and lvs, and found::

    FAIL  electrical   slew/func/SS: 204 pins over; worst u_compound.read_select_s2[118]_clone3/SE 0.4006 ns (at most 0.32)
                       port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n
    FAIL  structure    drivers: scan_core_out[0]

The functional constraints hold ``scan_en`` at 0, so no repair saw its
slew once the copies had joined its net. Run 9 lifted the hold for the
repair after the tree, but its ECO round read the constraints again and
sign-off of it (run 10) found 360 pins over. From run 11 on every ECO
round repairs ``scan_en`` slew with the hold lifted. The buffer that the
tree step puts on ``rst_ring_n`` is kept from later repair, and the
constant net that still bore the name ``scan_core_out[0]`` is renamed.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO setup (ps)
     - ECO hold (ps)
     - Router markers
     - Core chains
   * - 5
     - +15.2
     - +10.5
     - 0
     - 6 of 8 broken
   * - 8
     - +6.9
     - +10.6
     - 0
     - 1,079 to 1,246
   * - 11
     - +8.2
     - +10.2
     - 0
     - 1,077 to 1,079 before cloning, copies added after
