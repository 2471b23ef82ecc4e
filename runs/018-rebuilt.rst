018: the registered ports and the new grid from synthesis to GDS
================================================================

Run 018 took the RTL of commit db26436 (port inputs registered, output selects copied per 64-bit slice) with the
power grid and track patterns of commit 8325dc9, the own H-tree of commit fdd3e54, the bounded repair after global
routing of commit b12efe7 and the frozen outline, from an empty build folder to GDS with ``make flow-grt`` and
``make flow-final`` on 8 threads (``build/flow``, flow of commit ec8cdaf). Detailed routing ran three passes, as in
runs 013 to 016.

Placement and clock tree
------------------------

The floorplan took the frozen outline::

    yee_tile: cells 13551 um2, macros 25894 um2, core 75545 um2 at 52.2%, die 555.120 x 138.780 um

Placement ended at -5.2 ps (TNS -63 ps) with 15,329 um2 of cells (design area 41,223 um2), and the constraint,
floorplan and scan checks that CI runs passed on it. The port paths that run 017 missed are gone from the worst
list. The tree builder's part and the H-tree gave::

    yee_tile: 67 clock gates as ICGx4_ASAP7_75t_SL, 3227 copies added
    yee_tile: clk leaves: 3294 gate copies, 654 leaf buffers (30 at memories)
    yee_tile: clk H-tree with 480 taps and 2 repeaters

Repair after the tree ended at -12.8 ps setup (TNS -0.15 ns) and -70.9 ps hold at FF, with 12,556 hold buffers (run
016: 11,416). Hold repair stopped with RSZ-0064 on the APB bridge's scan links, whose 120 ps hold uncertainty takes
about ten BUFx2 a link, while the platform's hold-buffer cells (``HB*xp67``) are on the don't-use list::

    u_apb_bridge.held_address[9]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  167.0   95.7  -71.4 (VIOLATED)

Global routing
--------------

Global routing needed all 30 congestion iterations (24 minutes) and ended with no overflow (M2 to M4 at 36 to 38%
usage). Timing with the global router's parasitics fell far below the placement estimate, and the repair hook took 111
minutes (run 015: 12), most of it in the two setup repairs (48 and 27 minutes)::

    yee_tile: before: setup -368.2 ps, tns -166.6 ns at SS, hold -71.3 ps at FF, 3481 slew and capacitance violators
    yee_tile: round1: setup -232.6 ps, tns -43.2 ns at SS, hold -71.3 ps at FF, 411 slew and capacitance violators
    yee_tile: round2: setup -159.7 ps, tns -12.4 ns at SS, hold -71.3 ps at FF, 65 slew and capacitance violators

A separate global route of the same tree database (same settings, 4 threads) was read before the repair. Two causes
stand out:

* Long point-to-point nets. The net into ``g_lane[1].u_lane.stage_base_z[28]`` has two pins 168 um apart (HPWL),
  and its guides run as a staircase of M2 and M3 segments. The XOR that drives it sees 58.5 fF and a 948 ps slew at
  the flop. The lane-0 register ``stage_damp_first_one`` reaches its damping logic through three BUFx12 wire
  buffers with about 100 ps of wire each. Placement is not timing-driven (``GPL_TIMING_DRIVEN = 0``), so such
  registers sit at the centroid of far-flung loads, and the placement estimate's average resistance hides what the
  lower layers cost.
* The core reset. The synchronizer's output reaches the fields buffer's select-gate enables through a chain of 12
  wire buffers (1.08 ns of data path, -368 ps), and its clock arrives 134 ps after that of the gate copies. The
  repair hook mended this path, and the lanes were left as the worst endpoints::

      g_lane[0].u_lane.new_aux_y[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1294.3 1454.0 -159.7 (VIOLATED)

Candidates for the next run, each to be judged at global routing: timing-driven placement or net weights on the
lane and stencil nets, ``global_route -resistance_aware`` so that long nets take M4 to M7, and a copy of the
lane-control registers near each group of their loads.

Detailed routing and sign-off
-----------------------------

Three passes took about 90 minutes (passes 0 to 2: 77,534, 22,606 and 19,657 markers; run 016: 71,350, 18,745 and
16,885). This netlist has about 790 more flip-flops and two rounds of repair buffers, and M2 to M4 carry more markers
than in run 016, while M6 stays low. From ``flow/scripts/drc_markers.py --strap-pitch 10.752``::

    M2   Lef58EolKeepOut                 3741
    M4   Lef58EolKeepOut                 3147
    M2   Short                           1667
    M3   Lef58EolKeepOut                 1587
    M4   Short                           1392
    M2   cell rows  at a stack column     1326
    M2   cell rows  elsewhere             5662
    M4   cell rows  at a stack column     1618
    M4   cell rows  elsewhere             3836
    M6   cell rows  at a stack column      204
    M6   cell rows  elsewhere              289

``signoff run signoff/yee_tile.toml`` on the GDS (38 minutes) ended in SIGNOFF FAIL: 21 passed; failed: ir,
record; open: routing, drc, lvs, slack, clocks, electrical. The drop check passed its limit for the first time with
the register-file straps and stacks of commit 8325dc9, so its open item had to go, and the record still held run
014's figures::

    drop/VSS   2.515 % (at most 3), 17.6 mV at wire21448 (136.35, 36.72)
    drop/VDD   1.8501 % (at most 3), 13 mV at clock_leaf_626 (136.35, 36.45)
    setup/func/SS: -0.23308 ns, g_lane[0].u_lane.stage_damp_first_one$_DFF_P_/QN to g_lane[0].u_lane.new_aux_y[30]$_DFF_P_/D
    hold/func/FF: -0.071447 ns, u_apb_bridge.held_write_data[11]$_SDFFE_PP0P_/QN to u_apb_bridge.held_address[9]$_SDFFE_PP0P_/SI
    port_skew/func/SS/clk: 0.070841 ns (at most 0.04545), 1162 of 5133 port registers over
    slew/func/SS: 1458 pins over; worst u_stencil.capture_e[0][62]$_DFF_P_/D 0.6923 ns (at most 0.32)
    shorts: 984 shorts

The own checks on the final database (``make checks``, with the checks after the clock check run by name): scan
shift through 16 chains and the four-state reset check pass, SLVT is 12.8%, the starting utilization 52.21% in the
frozen outline, and the clock and rule checks fail::

    FAIL slow clk skew 136.4 ps, limit 80 ps
    FAIL slow clk insertion 531.0 ps, limit 350 ps
    FAIL fast clk skew 114.1 ps, limit 80 ps
    FAIL 885 segments in all lie on M1 to M5 away from the pins
    FAIL 115 shapes in all lie closer than double spacing

``make views`` built every hand-off view from this database, and the model check held the setup and hold views of
each corner to the block within its tolerance. The rule report (``yee_tile_rules.txt``) shows rule (a) failing, with
the root net of the H-tree running 70 um on M2 and M3 and trunk nets on M6 against the grid's straps::

    Rule (a): every clock net above the leaf level routes on M6 and M7 at double spacing
      4523 clock nets, 567 above the leaf level
      FAIL clock_tree_net has M2 wire at (258.696, 0.531) to (260.262, 0.549), 70.939 um from its pins
      wire above the leaf level, um: M2 678.8, M3 1943.8, M4 1313.5, M5 1056.7, M6 5434.7, M7 5793.3
      FAIL clock_tree_0_net on M6 at (178.816, 29.954) is 0.000 um from segment of special wire of VDD
    rule (a): FAIL, 22 findings
    rule (b): met
    rule (c): met

==============================  ==============  ==============
figure                          run 014         run 018
==============================  ==============  ==============
router markers after pass 2     28,578          19,657
sign-off shorts (LVS)           860             984
setup at SS, sign-off           -448 ps         -233 ps
hold at FF, sign-off            -116 ps         -71 ps
slew pins over at SS            3,903           1,458
port-register skew at SS        100 ps          70.8 ps
clock skew at SS (own check)    203.2 ps        136.4 ps
insertion at SS (own check)     534.1 ps        531.0 ps
static drop, VSS and VDD        9.95%, 8.30%    2.5%, 1.9%
==============================  ==============  ==============

The ECO stage, merged after this run, was started on a copy of this run's routed database. Extracted, that database
read -228.4 ps setup at SS (458 endpoints), -71.4 ps hold at FF (57 endpoints) and 1,535 slew pins. The repair added
716 cells and resized 143, and legalization moved 13 cells beyond 10 x 5 um. Its detailed routing was then killed
(exit 137) at 17 GB of its own, with this run's sign-off and a CI check running beside it, so the stage has no
figures after routing yet.
Antenna repair after routing stayed off, and the layout picture is ``018-routed.png``.
