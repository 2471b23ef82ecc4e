015: enable trees to the gate copies (clock tree only)
======================================================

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

The run stopped after the tree; routing and sign-off on it are the next run's.
