011: clock gates at the leaves of the H-tree
============================================

The first clock trees were built on the placed database of run 010 (commit 6cd551d RTL), each from the same
``3_place.odb`` on 4 threads, and measured with propagated clocks, the functional constraints, the placement
estimate with the clock wire on M6, and the register latencies as sign-off's ``at_mean_arrival`` counts them. The
stock builder puts the 65 clock gates on a tree of their own (``Clock net "clk" for macros has 95 sinks``), builds a
subtree of four or five levels under each gate, and balances the two with chains of delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 74 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4268 sinks.
      17.8  226.4 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_SL)     <- after 7 delaybuf_* stages from 65.1 ps

The balancing delays every ungated register by the deepest gated subtree (the stencil's row gate, 1,088 registers),
so insertion lands well above the 350 ps limit. Switching the balancing off leaves the gated registers late instead.
A root buffer placed at the pin made the builder's balancing diverge (chains of 40 delay buffers).

The fix is structural. The flow copies every gate so that each copy drives at most 16 registers within 20 um and
stands where a leaf buffer would, and builds trees only from ``clk`` and ``pclk``, so that gated and ungated registers
see the same number of stages (``clock_tree_pre.tcl``, ``YEE_GATE_SINKS``, ``YEE_GATE_SPAN``).

==========================================  ===============  ===============  ==============
tree (clk registers and memories)           SS latency (ps)  FF latency (ps)  clock buffers
==========================================  ===============  ===============  ==============
stock, balanced, ICGx1                      359 to 492       222 to 330       2,263
stock, balanced, ICGx4                      338 to 460       215 to 309       2,261
stock, not balanced, ICGx4                  237 to 513       150 to 357       2,182
gates copied to 16 registers, not balanced  246 to 402       155 to 272       501
and copies within 20 um, after repair       254 to 331       162 to 227       501
==========================================  ===============  ===============  ==============

The last row is the clock-tree stage of the flow as committed (2,777 gate copies). Its spread of 77 ps at SS and 65 ps
at FF rests on the placement estimate with M6 resistance on every clock net, so it is an estimate until routing. The
same database read with the platform's average clock wire gives 290 to 452 ps, so the leaf wires matter.

After the tree, with both corners loaded, repair left setup at -206 ps and hold at -90 ps and added 11,495 hold
buffers. Every failing setup endpoint is an enable of the fields buffer's output-gate copies: ``fld_ready`` arrives
360 ps into the cycle and now fans out to 50 copies along the south edge (about 450 ps of wire and buffers). The
hold misses are scan shift paths between registers of different leaves at the fast corner.

Global routing of this database overflowed in the centre column (x 240 to 280 um) of both bands, under the north pins
and around the south handshakes::

    iteration 5:  10,085 congested gcells, overflow 42,466 (M6 and M7 derated 25% on top of the reserved tracks)
    iteration 5:     605 congested gcells, overflow 765   (M6 and M7 not derated)
    iteration 15:    overflow 1,036, not converging

For the next run the north pins are spread at six tracks a pin instead of four, and the flow's view no longer times
``scan_en`` for setup at the functional clock, which had sent placement repair after the gates' test pins.
