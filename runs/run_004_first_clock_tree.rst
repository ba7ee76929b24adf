Run 4: first clock tree and global route
========================================

The first clock tree on the run-3 netlist reached global routing with
WNS −229 ps, TNS −128,109 ps and an overflow of 43, and the clock tree step
itself read WNS −238 ps. The 500 worst endpoints after the tree fell into
a few groups (slack in ps, placement parasitics)::

    -237.6   128 u_compound.bank_address_s10 -> u_compound.g_bank.u_bank.u_macro/addr_in
    -163.1   122 u_motion.weight_s4 -> g_lane.u_lane.product_low_s5
    -160.4   242 u_compound.read_select_s2 -> u_compound.compound_word_s3
    -155.4     6 u_motion.position_s1 -> u_motion.product_high_s2
    -150.3   159 u_aligner.sram_s0 -> u_aligner.difference_s1
    -145.9     8 g_lane.u_lane.residual_s4 -> g_lane.u_lane.product_high_s5

Two causes were read from the paths. The tree was 500 to 1,150 ps deep,
because synthesis had inferred 1,617 clock gates, most of them for five or
six register bits, and each gate added a level. The bank address path saw
525 ps of setup skew against its macro's clock::

    Clock clk_core
     931.23 source latency u_compound.bank_address_s10[6]_clone1/CLK ^
    -417.06 target latency u_compound.g_bank[4].u_bank.u_macro/clk ^

The other groups are logic that the synthesis estimate had met by 1 ps
only, so they fail once wires and a real tree are added.

The fixes that followed: synthesis gates only groups of 16 bits or more
(548 gates in place of 1,617, with the estimate still met), and the RTL is
restructured within its stages, since both latencies are at their limits
and no stage can be added.
