Cusimanse-SCE integration notes
===============================

You place ``sce`` as one hardened block. Its outline is an L, and the
northeast notch is left for the colour Doppler processor. This note gives
what the top level needs to know. The ports and the register ring are
specified in the Cusimanse-SCE interface specification, and the function
in the Cusimanse-SCE specification.

Views
-----

``make views`` writes the hand-off views into ``build/sce/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - LEF abstract
     - the bounding box with the L described by an OVERLAP shape, so that the neighbour can sit in the notch; pins on M4 to M7; supply pins on the M9 straps
   * - Liberty
     - one timing model for each of SS, TT and FF, each written in a session of its own from an SDC without driving cells
   * - GDS
     - the merged layout, with the kit's cells and the macros as instances
   * - Gate netlist, SPEF, SDC
     - the final netlist with scan, the extracted parasitics, and the functional and shift constraints

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - West, between the macro rows
     - samples in (``si_*``), ``frame_start``, ``clk_core``, ``rst_core_n``
   * - East of the lower leg, below the notch
     - compound out (``co_*``)
   * - South, in the gap between the third and fourth bank pairs
     - register ring (``ring_*``), ``clk_ring``, ``rst_ring_n``, scan
   * - Notch edges
     - none

The beamformer is meant to abut the west edge, because the sample inputs
have 270 ps of the 678 ps period outside the block. The display pipeline
sits beyond the notch and gets 340 ps of the period.

Clocks and resets
-----------------

``clk_core`` (678 ps) and ``clk_ring`` (4 ns) are asynchronous. Port
budgets count from the mean clock arrival at the block's registers, so the
top must balance its clock to that arrival, which the Liberty models
carry. Both resets are asynchronous at the pins and are synchronized
inside. Hold ``rst_core_n`` low for at least 8 ``clk_core`` cycles and
``rst_ring_n`` for at least 8 ``clk_ring`` cycles, with the clock running.
Either can be reset alone.

Scan
----

Eight chains on ``clk_core`` run from ``scan_core_in[i]`` to
``scan_core_out[i]``, and one chain on ``clk_ring`` from ``scan_ring_in``
to ``scan_ring_out``. ``scan_en`` is 1 in shift, where both clocks run at
100 MHz, and must be 0 in functional mode. The scan flip-flops have only an
inverting output, so a chain can invert the pattern. Memory enables are
held off while ``scan_en`` is 1.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its
M9 straps, and the top feeds them from its own grid. The static IR-drop
limit of 3% per rail is shared with the top, because the drops of the two
levels add. The block's own drop is reported by sign-off at the power of
the workload.
