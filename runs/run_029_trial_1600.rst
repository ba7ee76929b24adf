Run 29: the released layout timed at 1.6 GHz
============================================

Before any change for the 1.6 GHz grade, run 27's routed design (release
1.1, the build of a clean checkout of 69f9f29) was judged in the new
configuration at 625 ps, with the constraints that now take the core
period from a variable (commit 67301fb)::

    signoff run signoff/sce_1600.toml -j 8 --only slack,electrical --out build/signoff/trial1600
    signoff run signoff/sce_1600.toml -j 4 --only power,ir --out build/signoff/trial1600_ir

The results::

    PASS  electrical   13 of 13 items passed, 491 s
    FAIL  slack        35 of 36 items passed, 493 s
            fail setup/func/SS: -0.021496 ns (at least 0), u_compound.g_bank[10].u_bank.u_macro/rd_out[114]
            to u_compound.compound_s3[114]$_DFFE_PP_/D; 137 of 32013 endpoints miss, by 0.6439 ns in all
    PASS  power        4 of 4 items passed, 660 s
    FAIL  ir           0 of 2 items passed, 1010 s
            fail drop/VDD: 3.1076 % (at most 3), 21.8 mV at clkbuf_leaf_2__017838_ (214.218, 103.95)
            fail drop/VSS: 3.0714 % (at most 3), 21.5 mV at hold19344 (206.037, 103.68)
    figures: power_mw=235.37

Hold (+7.9 ps) is unchanged, since no hold check depends on the period.
The power workload ran at 625 ps: the bench's log reads ``clk_core 0.625
ns`` and the power run's clock list ``CLOCK clk_core 6.25e-10``. Power
rose from 217.3 to 235.4 mW.

Stages
------

The stage table was written again at 625 ps from sign-off's own SS
extraction of this run (``make measure-stage-slack`` with that SPEF).
The flow's extraction, which the own check reads, gives other figures on
the memory paths, so both are listed.

========================================  ===================  ============  ===========================================
Stage                                     Sign-off extraction  Flow's SPEF   What sets it (sign-off extraction)
========================================  ===================  ============  ===========================================
sample s0 (motion coefficient sum)        −13.5                −19.8         adder cells, mostly cell delay
sample s1 (aligner difference)            −10.4                −17.0         subtractor cells
sample s2 (lane interpolation sum)        −10.8                −18.4         multiplier and adder cells
sample s3                                 −3.0                 −6.4          cell delay
sample s4 (lane magnitude)                −13.1                −15.2         cell delay
sample s5 (lane blend sum)                −10.6                −16.6         multiplier and adder cells
sample s6                                 −2.4                 −7.4          cell delay
sample s7 (motion offset)                 −9.3                 −12.2         cell delay
sample s8                                 +18.0                +14.3
sample s9                                 +63.6                +19.2
compound s2 read select                   +50.8                +38.3         early-clocked, surplus
compound s3 bank read into C              −21.6                −3.4          macro clock-to-output and long wires
compound s8/s9 write gather               +57.0                +27.7         early-clocked, surplus
compound s10 bank access registers        −2.6                 −4.9          gather to access registers
compound s10 bank write and address       +10.1                −10.3         wire from the access registers
========================================  ===================  ============  ===========================================

The band is 85.2 ps on sign-off's extraction (58.1 ps on the flow's) at
both periods, since every stage end moves by the same 53 ps.

The bank loop
-------------

The worst path runs from bank 10's read data through the read mux into
the C register (sign-off extraction, SS)::

     31.5  409.3 ^ u_compound.g_bank[10].u_bank.u_macro/clk (fakeram7_256x256)
    239.8  649.1 v u_compound.g_bank[10].u_bank.u_macro/rd_out[114] (fakeram7_256x256)
    114.3  763.5 v _075135_/Y (AO332x1_ASAP7_75t_L)
     85.5  849.0 ^ rebuffer17325/Y (INVx1_ASAP7_75t_SL)
    100.2  949.2 v rebuffer17326/Y (INVx2_ASAP7_75t_L)
     90.5 1039.6 v _075140_/Y (OR5x1_ASAP7_75t_L)
          -21.5   slack (VIOLATED)

Four small cells drive the wire from the bank's pins to the C register at
85 to 114 ps each. At 678 ps the repair left this path alone with 32 ps
to spare. On the other side of the loop, the worst bank write path (from
``bank_write_data_s10[594]`` to bank 5's ``wd_in[82]``) has +9.9 ps.

The memories' clock pins arrive 12 ps later in sign-off's extraction
than in the flow's (a mean of 416.3 ps against 404.4 ps over the 19
macros at SS). That moves the loop's split: the flow sees the read at
0.0 ps and the write at +0.3 ps, while sign-off sees −21.5 and +9.9 ps.
The loop as a whole is 11.6 ps short on sign-off's figures.

Ports
-----

=======================  ===========  ====================================================
Path                     Slack (ps)   Worst path
=======================  ===========  ====================================================
sample inputs            −8.1         ``si_valid`` to a clock gate's enable
``frame_start``          +49.5        into the frame sequencer's input register
``si_ready``             +108.9       from its register
compound outputs         +38.0        from ``output_valid_s9``
``scan_core_in``         +36.4        with this grade's 125 ps chain-end budget
``scan_core_out``        +72.5
reset pins               +465.9       bounded to 625 ps
=======================  ===========  ====================================================

Drop
----

The drop peaks in the rows just above the lower bank row, between x = 190
and 232 um and y = 84 and 105 um (the bank access registers and the read
mux), and in the channel between banks 5 and 6 at the south edge (2.2%).
Over the memories' own grids it stays under 0.7%. Worst drop on M1 by
region at 625 ps, in % of VDD:

=============================================  =====  =====
Region                                         VDD    VSS
=============================================  =====  =====
rows above the lower banks, x 190 to 232 um    3.11   3.07
logic band, x 84 to 190 um, y 84 to 126 um     2.43   2.40
south channel, x 232 to 274 um, y 0 to 21 um   2.22   2.93
upper logic band, y 147 to 211 um              2.08   2.00
over the memories                              0.66   0.66
=============================================  =====  =====

Plan
----

By cause:

* Lane and motion stages (−9 to −14 ps): cell delay. Synthesis and the
  flow's repair at 625 ps, with more SLVT (9.6% used of 28%), and the
  ECO round's threshold-voltage step widened from the memory paths to
  every path within its margin.
* Bank read (−21.5 ps): small cells on long wires from the banks to the
  C register. Repair at 625 ps, and the memory clock lead set for
  sign-off's extraction rather than the flow's.
* Bank write (+9.9 ps) trades with the bank read through the memory
  clock lead, so the lead alone cannot close the loop (11.6 ps short).
* Sample input to the clock gate (−8.1 ps): the gate's early clock takes
  from the budget. Repair at 625 ps.
* Drop: denser M5 straps over the logic, where the rails carry the drop.
