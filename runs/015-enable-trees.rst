015: enable trees to the gate copies, repair after global routing
=================================================================

Run 014's setup misses after the tree, and the one at TT in its sign-off timing, end at the copies of the fields
buffer's output gate, whose enable comes from ``fld_ready`` with 360 ps of external delay. The copies share one
enable net along the whole south edge, and repair buffered it as one long chain (run 013's sign-off path: ten
buffers, 735 ps from the pin to a copy). ``clock_tree_pre.tcl`` now gives the copies of every gate whose enable
starts at an input port one buffer per group of at most 8 copies within 40 um (``YEE_ENABLE_SINKS``,
``YEE_ENABLE_SPAN``, ``YEE_ENABLE_BUFFER``), so repair only carries the enable to those buffers. Gates enabled from
registers keep a whole cycle and are left alone.

The clock-tree stage ran again from run 014's placement (``build/flow-015``, the earlier stages copied, 8 threads)::

    yee_tile: 66 clock gates as ICGx4_ASAP7_75t_SL, 2706 copies added
    yee_tile: 125 enable buffers at the copies of the gates enabled from ports

After the tree, with the placement estimate:

===============================  ============  ============
figure                           run 014       run 015
===============================  ============  ============
worst setup (ps)                 -28.3         -10.5
setup TNS (ps)                   -257.8        -92.5
worst hold (ps)                  -89.5         -89.5
hold buffers                     11,292        11,292
===============================  ============  ============

The worst setup endpoint at the end of repair is a copy of a current-buffer gate's enable in both runs
(``u_current_buffer.u_queue.g_entry[3].g_gated.u_gate.u_cell_copy2/ENA``: -26.2 ps in run 014, -9.0 ps in run 015).

Repair after global routing
---------------------------

Run 014's sign-off timing missed setup by 448 ps at SS, on cells of size 1 driving up to 39 fF of routed wire, and
counted 3,903 pins over the slew limit, because nothing repairs timing once the wires are known. The flow's own
repair after global routing stays off (its hold pass is far too slow here); ``global_route_post.tcl`` now runs
repair_design and a setup-only repair_timing with the global router's parasitics, each followed by legalization and
incremental global routing. Global routing of run 015 (no overflow, 7.6 minutes) and the hook (12 minutes) gave,
with the global-route estimate and both corners loaded::

    before the hook           worst setup -318.6 ps, TNS -60.0 ns, 2,305 lines of slew and capacitance violators
    repair_design             567 slew and 19 capacitance violations, 933 buffers in 570 nets, 160 resized
    repair_timing -setup      by its own count -63.1 ps, TNS -1.5 ns, 40 endpoints left (136 buffers, 487 resized)
    after legalization and    worst setup -374.8 ps, TNS -19.5 ns, 130 lines of violators
    incremental routing

So slew and total negative slack improved about threefold, but the worst path got worse after legalization: a
buffer that repair placed on the ``fld_ready`` enable was moved far from its driver and now costs 400 ps::

     4   70.2   18.0   43.9 1011.0 v load_slew7840/Y (BUFx16f_ASAP7_75t_SL)
     1    2.7   44.8  399.7 1410.7 v rebuffer20584/Y (BUFx2_ASAP7_75t_L)
     1    0.8   17.1   89.6 1527.5 v u_fields_buffer.u_select_gate.u_cell_enable8/Y (BUFx6f_ASAP7_75t_SL)
                17.1    0.1 1527.6 v u_fields_buffer.u_select_gate.u_cell_copy12/ENA (ICGx4_ASAP7_75t_SL)

The hook needs a second setup pass after legalization, or legalization with a displacement bound, before the next run
routes it. The run stopped after global routing; detailed routing and sign-off on it are the next run's.
