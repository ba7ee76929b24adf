Run 2: first placement of the full design
=========================================

The netlist of that RTL (37,760 cells, resynthesized after a small RTL change) was placed on the L outline (421.2 x 280.8 um box with
a 168.48 x 140.26 um notch). Macros, pins and the grid came out as
planned, and utilization over the L was 59.4%. Timing after detailed
placement read WNS −258 ps and TNS −53,293 ps at the slow corner.

The worst path in the report was not a design path::

    Startpoint: u_ring.u_reset_sync.sync_s1
    Endpoint: clockgate$_1544 (rising edge-triggered flip-flop clocked by clk_core)
    ...  scan_ring_out_buffer/Y  ...  clockgate$_1544/SE
    -211.99   slack (VIOLATED)

Synthesis had tied the test enables of its 1,600 inferred clock gates to
the same constant net that drove the tied scan outputs. The stitch reused
that net for the ring chain's output buffer, so the chain's last flop
drove every inferred gate's test enable. The chain also ended on a
synchronizer's first stage, and a second stage that fell into another
strip than its first stage sat on two chains. The floorplan check showed
it::

    FAIL chain scan_ring_in to scan_ring_out: chain leaves synchronizer first stage
    FAIL chain scan_core_in[2] to scan_core_out[2]: net _02116_ feeds 2 SI pins
    27 passed, 4 failed

The swap now moves every clock gate's test enable to ``scan_en``, each
scan output gets a net of its own, and a second stage always follows its
first stage in one chain. The check then gave 31 passed, 0 failed. The
rest of the negative slack was the region-sum path of run 1, fixed in the
RTL.
