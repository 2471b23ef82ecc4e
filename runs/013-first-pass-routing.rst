013: first pass with the RTL of commit 33bf016
==============================================

The RTL of commit 33bf016 (``hout_face`` reset, per-slice restarts of the fields buffer's read selects, a skid in
front of ``hout``) went through synthesis, floorplan and placement with ``make flow-final`` on 8 threads, and from
the clock tree on through the flow's stages run one by one with the flow of commit 28c4522 (the stage keys of the
first attempt had been computed with an older ``flow.mk``). The first attempt was stopped twice: in the repair after
global routing, whose hold pass resized about one cell a second over 5,723 endpoints, and in detailed routing, when
the scan shift check found three clock-gate copies that the tree builder had left without a clock.

Synthesis and placement
-----------------------

89,224 cells after synthesis, outline 552.96 x 138.24 um. Placement ended 100 ps short, on a path that commit 33bf016
made::

    u_fields_buffer.g_slice[6].u_select_gate.u_cell/ENA (ICGx1_ASAP7_75t_SL)  841.6  941.6 -100.0 (VIOLATED)

Each of the 12 read-select slices now has its own clock gate on ``load``, which is formed from ``fld_ready`` (360 ps
external delay), so ``fld_ready`` crosses the south edge through four wire buffers of about 80 ps each. Run 012, with
the one shared select gate of commit 6363563, placed at +5.2 ps.

Clock tree
----------

The 77 gates became 2,990 (2,913 copies); three copies were left off the tree by the builder and joined to their
nearest leaf by the hook::

    yee_tile: 3 clock gates off the tree
    yee_tile: u_fields_buffer.g_entry\[1\].u_e_gate.u_cell_copy50 on clknet_leaf_307_clk, 4.8 um from its buffer

Repair with both corners loaded ended at -222.7 ps setup (TNS -14.2 ns, all on the enables from ``fld_ready``) and
-89.3 ps hold (the scan shift paths of the APB chain, whose hold uncertainty is 120 ps), after 11,910 hold buffers.
The own clock check on this database, with the platform's clock-wire estimate, read 304 to 507 ps of insertion at SS
(skew 203 ps) and 222 to 420 ps at FF (skew 198 ps).

Global routing
--------------

With the clock rule left to detailed routing and 10% derating on M2 to M5, global routing converged in 3.7 minutes::

    M6             1414161        451717           31.94%             0 /  0 /  0
    Total          9823012       2363856           24.06%             0 /  0 /  0

Detailed routing
----------------

The first attempt ended its first pass with 79,540 violations in 16 minutes (22 GB) and its second with 30,878 in
24 minutes::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      138    395      0   2217      0   1569      0    364      0   5239      0     31
    Short                0   1525     62    989     18   2371     12     95      1   3386      1     16
    eolKeepOut           0   3445      0   1366      0   3498      0    395      0    107      0     51

The second attempt, with the flow capped at pass 2, repeated the first two passes exactly (79,540 and 30,878) and was
still in pass 2 at the end of a working session. A third attempt, capped at pass 1 on 10 threads, repeated both figures
again, so the router's result here does not depend on the thread count. It took 42 minutes, and fill, the final report
and the GDS another 13. Antenna repair after routing was left out (it calls the router again up to five times), and
the antenna report is empty.

Where the markers lie
---------------------

``flow/scripts/drc_markers.py`` sorts the 30,878 markers of ``5_route_drc.rpt`` by layer and by their distance to the
nearest M9 strap centre, where the grid's via stacks from M9 down to the rails stand. A band of 0.3 um on either side
of the VDD and the VSS strap covers 22% of the width::

    layer  markers  within 0.3 um of a strap  share
    M6       8,760     8,641                   98.6%
    M4       8,106     5,120                   63.2%
    M3       5,322     3,361                   63.2%
    M2       6,546     2,234                   34.1%

The flow's routing picture (``final_ir_drop`` in the reports) shows the same markers as vertical stripes at the strap
pitch along both cell bands. Most of the M6 markers (7,695 of 8,760) are in the cell rows, not over the macro row as
we had assumed. Each stack lands a 0.120 x 0.054 um pad on M6 at the rail's height (``via6_7_120_54_1_2``), and the
row-based M6 tracks next to each rail lie 0.034 um from it, so every stack cuts the first and the fourth track of the
rows on either side. With straps every 5.376 um, those two tracks of four never run further than 5.4 um, while the
global router counts them as free in most gcells (M6 usage 31.8%). The M4 pads cut the tracks next to each rail
likewise. The drop that the flow's final report estimates (vectorless, 244 mW at SS) is 0.8 mV on average and 58 mV
at its worst, in one gcell beside a memory near x = 330 um (read off the flow's drop picture); sign-off's drop check
is the figure that counts.

Sign-off on the global-routed database
--------------------------------------

The checks that need no detailed routing ran on ``5_1_grt.odb`` with the final stage's renaming applied
(``-D final=5_1_grt_named``)::

    size, structure, crossings, equiv, placement, macros, grid: failed only on their own pending rows,
      which are now removed
    equiv: note: compared only with scan_en = 0
    crossings: 1,995 crossings before the entries were written, none after
    rtl: 12425 of 23790 registers' next states differ from the RTL
    rtl: 539 registers of the RTL have no partner: u_stencil.capture_aux[1][126], ...
    rtl: 484 registers of the final netlist have no partner: u_current_buffer.u_queue.count[0], ...

The comparison with the RTL fails while the netlist equals the synthesized one, so the difference lies between the
RTL and synthesis. It is not diagnosed yet: merged or renamed registers would leave partners missing, and the
front end has misread an indexed part-select once before in this project.

The own checks on the same database: the scan shift passes all 16 chains (24,241 flops), no control output is
unknown after reset in the four-state gate simulation, SLVT is on 13.2% of 109,806 cells, the starting utilization
is 51.63%, and the clock check with the platform's wire estimate reads::

    FAIL slow clk skew 202.7 ps, limit 80 ps
    FAIL slow clk insertion 507.0 ps, limit 350 ps
    FAIL fast clk skew 197.7 ps, limit 80 ps

That estimate puts the platform's average clock resistance on every clock wire, so it is pessimistic for the trunk
on M6 and M7; the routed figure is the one that counts and is not measured yet.

Sign-off on the GDS
-------------------

``signoff run`` ran on the GDS of this run in five groups side by side (function's gate simulation, logic, layout,
decks, timing; each with its own ``--out``), from a checkout of commit 8e281b8, the flow and RTL of this run. Both
modes and all three corners are timed in the timing group. What passed: size, structure, equiv, crossings,
placement, macros, grid, sdc, constrained, exceptions, corners, parasitics, antenna (the kit has no antenna rules),
power (212.6 mW on the workload at SS, 149.8 mW of it in the memories' estimates) and gatesim (the bench passes on
the synthesized and the final netlist from three random starts and from all ones); these failed only on their stale
pending rows. What failed::

    rtl      12,425 registers and 1,536 macro inputs differ (synthesis renaming, see below)
    routing  30,212 router markers, 5,980 shorts
    lvs      698 shorts between nets in the traced GDS
    drc      22 of 25 rules break in the 157 of 784 windows that the deck ran on, most of them
             "M6 may not bend" (3,185), "M4 may not bend" (1,556) and M4 spacing (1,356 and 647)
    ir       10.0% on VSS (70.3 mV) and 8.4% on VDD at u_rf_plane_a1.u_macro, limit 3%
    slack    setup/func/SS -357 ps, fld_ready to u_fields_buffer.u_output_gate.u_cell_copy30/ENA (683 endpoints)
             hold/func/FF -88.8 ps, u_apb_bridge.held_write_data[13] to held_write_data[7]/SI (2,235 endpoints)
             output_hold/FF -18.7 ps at pslverr; the shift mode meets setup (+130 ps at SS) and misses hold alike
    clocks   port skew 68.9 ps at SS (limit 45.5 ps) at u_fields_buffer.fld_data[293]; clock slew 109.5 ps at TT
             (limit 60) at u_stencil.lane_upper1[9]
    electrical  3,373 pins over the 320 ps slew limit at SS, 19 over the capacitance limit

The extracted clock reached the registers at 340 ps on average at SS, with a skew of 171 ps. The worst setup path
spends 735 ps between the ``fld_ready`` pin and the gate copy's enable, in a chain of ten buffers that the repair
built::

    0.7247   input external delay (360 ps after the mean clock arrival)
    0.7526 v input700/Y (BUFx12f_ASAP7_75t_SL)
    0.8198 ^ _081570_/Y (NOR2x2_ASAP7_75t_SL)
    ...      eight buffers (rebuffer*, wire*)
    1.4593 v u_fields_buffer.u_output_gate.u_cell_copy30/ENA (ICGx4_ASAP7_75t_SL)
    1.1023   data required time
    -0.3570  slack (VIOLATED)

Each register file draws 6.3 mW on the workload (5.9 mW of it the internal power of its Liberty view), twice a
256 x 128 memory's 3.1 mW, and hangs on stacks of one or two cuts a level: 5 or 6 stacks per net for its 11 M4
stripes per net, where the plan asks for four cuts a level. About 10 mA through six stacks of some 57 ohm each
accounts for the 70 mV.

The comparison with the RTL failed because synthesis widened register arrays whose words are all written together
and named the flip-flops after the wide word (``u_stencil.capture_e[1][5]`` became ``capture_e[0][133]``), and its
state-machine pass recoded the 12 write-data selects of the field memories to one-hot. Nothing was misread: the gate
simulation passes. Commit 414f101 maps the arrays before synthesis and turns the state-machine pass off, after
which the comparison passes on the synthesized netlist (+405 cells, +70 um2).

The own checks on ``6_final.odb`` (``make checks``): scan shift through all 16 chains, reset four-state check, SLVT
13.2%, utilization 51.63% pass. The clock check with extracted parasitics::

    FAIL slow clk skew 175.5 ps, limit 80 ps
    FAIL slow clk insertion 468.6 ps, limit 350 ps
    FAIL typical clk skew 156.6 ps, limit 80 ps
    FAIL typical clk insertion 391.8 ps, limit 350 ps
    FAIL fast clk skew 148.6 ps, limit 80 ps
    FAIL fast clk insertion 353.8 ps, limit 350 ps

and the rule report meets (b) and (c) and fails (a) with 22 findings: 1,543 segments of trunk nets lie on M2 to M5
away from any pin (the detailed router left the M6 to M7 range, as in ``clknet_0_clk`` on M2 and M3 46 um from its
pins), and 187 trunk shapes lie closer than double spacing, some of them shorted to VSS.

The routed layout (M2 to M7 only), ``runs/013-routed.png``:

.. image:: 013-routed.png
   :width: 600

Next
----

* Give M6 room over the macro row: keep the cross-component buses off the pairs' shared edges, move via stacks off
  the busiest M6 rows, or let M4 cross the pairs' channels.
* Go back to the shared read-select gate of commit 6363563 (-100 ps at placement otherwise) and build the enable
  tree from ``fld_ready`` by hand.
* Repair hold on the APB scan chain with delay cells, and look at the leaf wires that make the 200 ps skew.

=================================  =============  ==========================
figure                             run 012        run 013
=================================  =============  ==========================
cells after synthesis              87,953         89,224
placed setup, functional (ps)      +5.2           -100.0
setup after the tree (ps)          -62.9          -222.7
hold after the tree (ps)           -89.9          -89.3
hold buffers                       11,183         11,910
global-route overflow              not converged  0
detailed-route violations          n/a            30,878 after pass 1
=================================  =============  ==========================
