Cusimanse-SCE interface specification
=====================================

The block ``sce`` takes steered frames from the receive beamformer on a
valid/ready port, gives the compound image to the display pipeline on a
valid-only port, and is configured over a byte-wide daisy-chained register
ring on its own clock. The arithmetic, the pipeline and the resets are
described in the Cusimanse-SCE specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - engine clock, 678 ps
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 8 cycles of ``clk_core``
   * - ``si_valid``
     - in
     - 1
     - ``clk_core``
     - a beat is offered
   * - ``si_ready``
     - out
     - 1
     - ``clk_core``
     - the block takes the beat at this edge when both are 1
   * - ``si_data``
     - in
     - 128
     - ``clk_core``
     - samples 8b to 8b+7 of the source row, sample 8b+n in bits 16n+15:16n, unsigned
   * - ``si_row``
     - in
     - 8
     - ``clk_core``
     - source row of the beat
   * - ``si_last``
     - in
     - 1
     - ``clk_core``
     - last beat of the burst
   * - ``si_angle``
     - in
     - 4
     - ``clk_core``
     - angle index of the frame, read on its first beat
   * - ``frame_start``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse from the acquisition sequencer
   * - ``co_valid``
     - out
     - 1
     - ``clk_core``
     - a group of eight blended pixels is on ``co_data``
   * - ``co_data``
     - out
     - 128
     - ``clk_core``
     - pixels 8g to 8g+7 of the current row, pixel 8g+n in bits 16n+15:16n
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 4 ns, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low, at least 8 cycles of ``clk_ring``
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - a ring byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - a ring byte is passed on
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - ring byte passed on, with read data in place
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_core_in``
     - in
     - 8
     - ``clk_core``
     - scan chain inputs of the core domain
   * - ``scan_core_out``
     - out
     - 8
     - ``clk_core``
     - scan chain outputs of the core domain
   * - ``scan_ring_in``
     - in
     - 1
     - ``clk_ring``
     - scan chain input of the ring domain
   * - ``scan_ring_out``
     - out
     - 1
     - ``clk_ring``
     - scan chain output of the ring domain

Every output is driven from a register. The scan outputs are tied low in
the RTL and driven by the chains once they are stitched.

Samples in
----------

A beat is transferred at a rising edge of ``clk_core`` where ``si_valid``
and ``si_ready`` are both 1. The source must hold a beat and its sideband
until it is transferred. ``si_ready`` is low during a core reset and in the
first cycle after it, and otherwise falls only while the row buffer is full,
while a beat of the next frame waits for its frame to open, or for one cycle
after a frame start that ends an open frame (flag 0). A frame's
burst is 8,192 beats, row 0 first, 32 beats a row, with ``si_last`` on the
last one. Gaps between beats are allowed anywhere.

A frame opens only after the frames before it have drained. Take E as the
rising edge of ``clk_core`` that puts their last group on ``co_data``. The
frame opens at edge E + 4 at the earliest, and later if the previous burst
or the configuration exchange has not ended by then. Beats of the new frame
offered while it waits to open are taken, up to the two that the input stage
holds, and become the frame's first beats in order. ``si_ready`` then stays
low until the frame opens. A beat of the new frame that waits for the
opening sees ``si_ready`` rise one edge after it, so never before edge E + 5.

Compound out
------------

``co_valid`` is 1 for one cycle with each group. A complete frame gives
8,192 groups in raster order, 32 a row. There is no back-pressure: the
display pipeline must take every group. A frame that ends early gives the
rows that it swept. A dropped frame gives nothing.

Register ring
-------------

Each ring byte with ``ring_in_valid`` is passed on to ``ring_out_data``
one ``clk_ring`` cycle later, with ``ring_out_valid``. Bytes form packets of
four, counted from the first byte after the ring reset:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - target identifier. This block answers to 0x53
   * - 1
     - command: 0x01 write, 0x02 read. Other values are passed on and ignored
   * - 2
     - register address
   * - 3
     - data. A read of this block replaces it with the register's value on the way out

A packet for another target, or with another command, passes unchanged.
A write to a read-only or unused address is ignored, and a read of a
write-only or unused address returns 0. Gaps between the bytes of a packet
are allowed.

Registers
~~~~~~~~~

Angle a (0 to 8) occupies addresses 8a to 8a+7. Multi-byte fields are
little-endian. Unused bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Address
     - Access
     - Field
   * - 8a + 0
     - rw
     - weight w of angle a, bits 7:0 (u0.10)
   * - 8a + 1
     - rw
     - weight, bits 9:8 in bits 1:0
   * - 8a + 2, 8a + 3
     - rw
     - offset of angle a, signed, 1/256 sample
   * - 8a + 4, 8a + 5
     - rw
     - slope of angle a, signed, 1/256 sample per row
   * - 8a + 6
     - rw
     - coverage low limit lo
   * - 8a + 7
     - rw
     - coverage high limit hi
   * - 0x48
     - rw
     - angle count, bits 3:0. An angle index is accepted when it is below both the count and 9
   * - 0x49
     - rw
     - region filter shift, bits 2:0
   * - 0x4A, 0x4B
     - rw
     - grid origin, signed, 1/256 sample
   * - 0x4C
     - rw
     - events: bit 0 restart request, bit 1 clear error flags. Taken by the next commit, which clears them. A ring reset clears them too
   * - 0x50 + 2e
     - rw
     - k table entry K[e] (e from 0 to 15), bits 7:0 (u0.12)
   * - 0x51 + 2e
     - rw
     - K[e], bits 11:8 in bits 3:0
   * - 0x70
     - ro
     - error flags, bits 6:0 (section Errors of the specification)
   * - 0x71
     - ro
     - status: bit 0 newest staged set valid, bit 1 exchange in progress (1 from the ring seeing the core's request until it lowers the acknowledge), bit 2 events pending
   * - 0x7F
     - wo
     - commit: a write of any value

Reads of rw addresses return the working registers. The error flags are
synchronized into ``clk_ring``, so a read sees a flag at most three
``clk_ring`` cycles after the core sets it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Commit while a set is held for an exchange
     - The working registers go at once into the other staged set, which becomes the newest. The held set is unchanged and completes its exchange
   * - Several commits before a frame start
     - The newest is transferred. Their events are merged
   * - Ring write after a commit, during an exchange
     - Changes only the working registers, which reach the core with the next commit and the frame start after it
   * - Commit in the same ``clk_ring`` cycle as the acknowledge rises
     - The held set is the newest before that commit. The commit goes to the other set and is transferred at the next frame start. Its events join the pending events after the move, so they also wait for the next exchange
   * - Frame start during a burst, during a drain, or while a burst is discarded
     - Section Frames and errors of the specification gives each outcome. A frame never starts before the previous one has drained
   * - Frame start and a beat at the same edge
     - While a frame is open, the frame start acts first. A beat of a frame that has received beats is then discarded after the frame ends with flag 0 (a frame start at the edge of the 8,192nd beat costs row 255). The first beat of a frame that has opened with no beat merges the two starts. Otherwise the beat acts first. With no frame open or pending it is a stray (flag 3), and while a burst is discarded it is discarded too
   * - Bank read and write-back of one word
     - Reads use one phase of the engine clock and writes the other, so they never meet. The write-back of a word always follows its read by 9 cycles
   * - Row-buffer writer and a sweep's read on one SRAM
     - The read goes first, and the writer writes one cycle later from its holding register. No beat is refused for it
   * - Difference-map read and write-back
     - Reads and writes use opposite phases. A band's words are written after their last read in the band's last row, and before any later read of that band
