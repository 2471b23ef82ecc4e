012: first pass with the RTL of commit 6363563
==============================================

The RTL of commit 6363563 (sequencer decisions and halo packing from registers) went through ``make flow-final`` on
8 threads with the flow of commit 32277a7. It was stopped in global routing.

Placement now meets the clock in both views: the flow's view no longer times ``scan_en`` for setup, so repair worked on
functional paths only::

    == setup, functional mode (scan_en at 0)
    worst slack max 5.2
    tns max 0.0
    cells 92121, area 15933 um2

The outline from this netlist is 552.96 x 138.24 um (12,947 um2 of cells and 25,894 um2 of macros at 52%).

The clock tree copied the 65 gates into 2,947 (2,882 copies) and put 284 nets above the leaf level. Repair with both
corners loaded ended at::

    worst slack max -62.86
    worst slack min -89.91
    [INFO RSZ-0032] Inserted 11183 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The setup misses are the enables of the fields buffer's output and select gates, from ``fld_ready``. The hold misses
are scan shift paths between leaves at the fast corner.

Global routing did not converge. With 20% derating on M2 to M5 the overflow went 378, 1,088, 561, 153 and 171 at
iterations 5 to 25, and then the router began to drop the double-spacing rule from clock nets in the centre column
and restart its iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_11__leaf_clk
    [INFO GRT-0102] Start extra iteration 1/30

The same clock-tree database, routed globally with 10% on M2 to M5, came down to 178, 206, 9, 4 and 7 at iterations 5
to 25 (still with the rule on the clock nets). The next run derates M2 to M5 by 10% and gives the clock rule at
detailed routing, which honours it in full, instead of at the tree. The run was stopped there, because the next
RTL commit (33bf016) fixes three findings of this pass and the four-state check, and goes through the whole flow in
run 013.

==================================  ===========  ===========
figure                              run 010      run 012
==================================  ===========  ===========
cells after synthesis               84,127       87,953
placed setup, functional (ps)       -58.0        +5.2
setup after the tree (ps)           n/a          -62.9
hold after the tree (ps)            n/a          -89.9
hold buffers                        n/a          11,183
global-route overflow               n/a          153 to 1,088, not converged
==================================  ===========  ===========
