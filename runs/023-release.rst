023: release run from an empty build folder
===========================================

Run 023 is ``make signoff`` in a clean clone of commit d58e242, with an empty build folder and 8 threads throughout.
It is the first full route of three changes made since run 021: the clock tree balanced level by level (run 022),
the repair hook's incremental routes with the resistance-aware layer choice (commit 4c98a0f), and the grid's stacks
under the M8 mesh (commits b5f1174, b096d22 and d58e242).

A first start at commit b096d22 was stopped at global routing, when the CI flow of that commit failed its grid check:
1,866 VDD and 138 VSS shapes unconnected on the placed database. An M8 strap (0.48 um) is taller than a row and lies
over every stack of one or two rails along the whole core. Commit b096d22 cut those stacks at M7 to remove their
short to the other net, and so left the rails with no path to M9. Commit d58e242 joins each stack that ends on M7 to
the nearest stack of its net in the same column that still reaches M9, by an M7 wire along the column (1,066
bridges, the longest 0.54 um). The CI flow of commit d58e242 passes its grid check. Run 023 then started again from
an empty folder.

Placement and clock tree
------------------------

The stages up to the clock tree repeat run 022's figures at the tree stage, as the netlist, floorplan and tree
scripts are the same::

    yee_tile: clk H-tree with 472 taps and 0 repeaters
    yee_tile: last nodes balanced at 245 ps, spread 22.5 ps
    yee_tile: taps balanced at 268 ps, spread 32.7 ps
    yee_tile: leaves balanced at 286 ps, spread 48.1 ps

After the tree stage's repair the placement estimate gave worst setup -21.9 ps (TNS -133 ps) at SS and hold
-68.5 ps at FF.

Global routing
--------------

30 congestion iterations, no overflow (M6 37.1%, M7 7.2%, all layers 27.7%), 29.1 minutes; the whole stage with
its repair hook took 56.8 minutes. The hook's lines::

    yee_tile: before: setup -48.5 ps, tns -5.1 ns at SS, hold -68.0 ps at FF, 2525 slew and capacitance violators
    yee_tile: before: 0 of 587 trunk nets with a guide over 3 um on M2 to M5
    yee_tile: round1: setup -1.1 ps, tns -0.0 ns at SS, hold -68.0 ps at FF, 90 slew and capacitance violators
    yee_tile: round2: setup 0.0 ps, tns 0.0 ns at SS, hold -68.0 ps at FF, 0 slew and capacitance violators
    yee_tile: round2: 0 of 587 trunk nets with a guide over 3 um on M2 to M5

===============================  ==============  ==============
global routing, SS               run 021         run 023
===============================  ==============  ==============
setup before repair (ps)         -37.1           -48.5
TNS before repair (ns)           -3.0            -5.1
slew and capacitance violators   2,839           2,525
setup after round 1 (ps)         -75.1           -1.1
setup after round 2 (ps)         -30.3           0.0
violators after round 2          19              0
trunk nets with M2-M5 guides     not counted     0 of 587
overflow                         0               0
===============================  ==============  ==============

With the resistance-aware layer choice in the hook's incremental routes, the first round no longer made setup worse
(run 021: -37.1 to -75.1 ps), and the second ended with setup met by the global router's estimate.

Detailed routing
----------------

Detailed routing (passes 0 to 2) took 62 minutes at 8 threads (peak 23.7 GB) and left fewer markers than run 021
after each pass: 62,705, 13,335 and 10,501 (run 021: 74,744, 20,643 and 18,096). The router's own sort after
pass 2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    229      0    223      0     65      0     57      0
    EOL                  0    523      0    111      0    321      0     60      0     74      0      9
    Metal Spacing       93    175      0    346      0    165      0    138      0    776      0     11
    Recheck             11    221      0    148      0     16      0      0      0      0      0      0
    Short                0    560     30    196      3    270      4     60      5    767      5     18
    eolKeepOut           0   2241      0    427      0   1425      0    300      0    388      0     30

The ECO stage (50 minutes) read the extracted database first::

    5_route func       setup   -111.1 ps at SS, TNS  -7915.8 ps,   349 endpoints
    5_route func       hold     -68.3 ps at FF, TNS  -2033.8 ps,    57 endpoints
    5_route func       1111 pins over the slew limit, 3 over the capacitance limit
    5_route shift      setup    152.9 ps at SS, TNS      0.0 ps,     0 endpoints
    5_route shift      hold     -68.3 ps at FF, TNS  -2039.6 ps,    59 endpoints

The worst setup path before the ECO is run 021's: the stencil's ``half_y`` register of cell 0 to a lane operand
(``u_stencil.lane_upper2[130]``), through six BUFx24 wire and slew buffers. The repair added 695 cells and resized
85; legalization placed or moved 780 cells, 11 of them more than 10 x 5 um; 1,480 nets were routed again. Routing
pass 0 of the ECO came to 30,996 markers and pass 1 to 11,053 (run 021: 18,835). Extracted again::

    5_4_eco func       setup   -438.2 ps at SS, TNS -26465.5 ps,   351 endpoints
    5_4_eco func       hold      -1.6 ps at FF, TNS     -1.6 ps,     1 endpoints
    5_4_eco func       670 pins over the slew limit, 4 over the capacitance limit

Hold is met within 1.6 ps and the slew pins fell from 1,111 to 670, but setup got worse by 327 ps. The worst path
now runs from the core reset synchronizer to the enable of the halo output's y-queue select gate. Its last net,
``net21915``, is new: the repair's wire buffer ``wire21916`` at x = 390.7 um drives that gate's two copies, one
10 um away and one at x = 205.1 um, 185 um away in the north band. The ECO's routing gave it 480 um of wire (M7
182 um, M4 113 um, M5 77 um, M6 52 um, M2 32 um, M3 24 um), so the enable arrives with 1,214 ps of slew and the
last stage takes 404 ps. The repair judged the net by its placement estimate. Before the ECO no path was worse
than -111.1 ps, so this one lost at least 327 ps in the ECO (the reset's path is design review row 28's case).

The ECO's timing sessions also warn that the SPEF names pins that do not exist (STA-1652, over 1,000 lines, for
example ``clock_tree_1_0_1_1_1_tap0:53``): the tree's buffers and their output nets share names, so the reader
takes a net's internal node for a pin of the instance. The final stage renames such nets before the netlist and the
views are written, but the ECO reads the parasitics of those clock nets without the nodes it drops. How much that
moves the ECO's figures has not been measured.
