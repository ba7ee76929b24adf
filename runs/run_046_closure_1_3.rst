Runs 46 to 50: closure of release 1.3 at 625 ps
===============================================

Run 44's layout met both power goals and both grades' setup and hold,
but not every other target. These runs closed the rest on the gated RTL,
each from the stage that changed. Runs 46 and 47 ran the flow from the pin
stage, runs 48 to 50 the ECO round alone on run 47's routed design.

Run 44's whole sign-off
-----------------------

A whole sign-off of the 1.475 GHz configuration on run 44's build gave
27 passed. Four checks failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
    error rebuilt.built: there is no file build/sce/views/sce.lef
    fail power_mw: 197.91, recorded as 216.52 (within 4.33)
    fail synth_cells: 48264, recorded as 50183 (within 1e+03)

Repair had taken the port buffer off ``rst_core_n`` as idle. The views
had not been built for that run, and the record still held release 1.2's
figures, which the release run records again. The ``faults`` check also
failed, because the build folder was moved to run 46's while it ran (its
logs name files missing from the new folder), so it judged nothing of the
design. The own checks passed every item, the port-register skew included
(20.9, 23.6 and 29.3 ps at SS, TT and FF), except the abstract check: the
pin placer had moved 209 of the 316 pins along their edges, while the pins
are frozen with the outline.

Run 46: pins and reset buffers
------------------------------

The pin stage placed every signal pin at release 1.2's place with
``place_pin``, and every buffer on a reset port's net was kept from
changes. Sign-off's power, slack and electrical checks passed (197.4 and
214.0 mW, setup +57.5 and +4.5 ps, hold +1.2 ps), but the own checks
found the 133 pins whose shapes are an odd number of database units wide
one unit off, the east ones past the die's edge (``FAIL pin sides and
layers: co_data[106], ...``), and the port-register skew at 35.0 ps at FF.
The ECO round had needed a full reroute for bank 6's clock pin (68.5 ps on
its first route).

Run 47: exact pin shapes
------------------------

The pins then took their shapes from release 1.2's abstract directly, and
all 316 matched release 1.2's DEF. The ECO round ended 17.5 ps short at
625 ps on the flow's extraction, on the bank write data pins::

    u_compound.g_bank[0].u_bank.u_macro/wd_in[219] (fakeram7_256x256)  901.01  918.54  -17.53 (VIOLATED)

The memory clock lead, set to 38 ps on global routes, read 90.5 ps at SS
on the routed extraction (run 44: 64.3 ps; release 1.2: 45 ps). With the
gated memories and bank registers the routed register tree comes out
faster against the memory tree than on global routes.

Runs 48 to 50: the ECO round on run 47's routed design
-------------------------------------------------------

Each of these rounds started again from run 47's routed design, with the
ECO script as the only change, and sign-off's ``slack`` check of both
grades judged the ones that the flow's own timing let through.

.. list-table::
   :header-rows: 1
   :widths: 8 40 24 28

   * - Run
     - ECO change
     - Flow's extraction at 625 ps
     - Sign-off
   * - 48
     - The memory lead set again on the routed extraction, with delay buffers before the memory gate (58.5 to 45.5 ps, one buffer)
     - setup +11.8 ps, hold +7.8 ps
     - setup passes at both grades; hold -5.1 ps at FF on three bank 0 address pins
   * - 49
     - Three trials of hold buffers before the memory inputs: under 35 ps of hold before the repair (5 inputs), under 50 ps (595 inputs, 839 buffers), and under 50 ps without the write data pins (38 inputs, 61 buffers)
     - setup -21.2 and -27.7 ps, on pair 0's bank write data (``wd_in[179]``, ``wd_in[201]``)
     - second trial: hold +2.5 ps, setup -8.1 ps at 625 ps (``wd_in[179]``), stage band 130.1 ps; the others not judged
   * - 50
     - No hold buffers; a pass of its own takes every path into a memory input within 30 ps of hold to the next slower Vt where 30 ps of setup remain (12 cells)
     - setup +11.8 ps, hold +7.8 ps
     - setup +66.7 ps at 678 ps and +13.7 ps at 625 ps, hold +1.8 ps at FF, all 36 items at both grades

Run 48's miss came from the wide wires into the memory clock pins, which
the flow's extraction reads up to 30 ps faster at FF than sign-off's
(bank 0's read 41.8 ps in sign-off): a memory input that kept 24.5 ps of
hold in the flow was 5.1 ps short in sign-off. The block-wide hold pass
takes the 400 worst hold paths, all on scan inputs, and never reached the
memory inputs. Hold buffers before the memory pins moved the routes of
pair 0's write data, whose registers lie far from banks 0 and 1, and one
bit of that pair then set the worst setup path each time. Run 50's pass
changes threshold voltages only, so the routes stay as in run 48.

Run 50's layout is the one released as 1.3. Its hold margin at FF, +1.8 ps,
is 3.3 ps below release 1.2's: integrators must time the block's internal
hold again in context, as the integration notes say.
