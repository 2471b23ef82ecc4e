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

M6 holds 250,000 um of wire, most of it east and west over the macro row, where it is the only horizontal layer and
a quarter of its tracks is reserved; the power grid's via stacks down to the memories' M4 pins also land on it. That
attempt was stopped for the floating gate clocks. The second attempt, with the flow capped at pass 2, repeated the
first two passes exactly (79,540 and 30,878, as runs at a fixed thread count do) and was still in pass 2 at the end
of the working session, so this run has no GDS yet.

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
