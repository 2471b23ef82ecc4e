Integration notes
=================

``yee_tile`` is placed 64 times on the chip, each copy between its particle engine (south) and the halo router
(north). The tiles run in lockstep and swap boundary faces through the router every half step, so every tile must
see the same clock and the same port timing. The ports, beats and registers are specified in the interface
description. This page gives what the chip must do around them.

The clock figures below come from run 038 and its hand-off views, and the risks from run 036, the build of release
1.0. The model-check results in section Timing model are still run 018's; run 038's six views pass the same check,
but their per-port differences were not tabled again. Other figures come from run 018 and its views unless a
section names another run. No run is signed off (see the README). Where a
figure will move with the next database, the text says which view to take it from.

Hand-off views
--------------

``make views`` builds the views into ``build/views`` from the routed database (``6_final.odb`` and ``6_final.gds``
of the flow). ``VIEWS_SOURCE`` names another results folder and ``VIEWS_DIR`` another output folder, for example
``make views VIEWS_SOURCE=build/flow-014/results/asap7/yee_tile/base VIEWS_DIR=build/views014``. The views are never
committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``yee_tile.gds``
     - the merged layout. The register files are empty cells, since the kit ships no layout for them
   * - ``yee_tile.lef``
     - the abstract: pins, and obstructions on every layer that the block uses, except that on M6 and M7 the
       obstruction is cut into strips that leave each reserved track and its spacing free
   * - ``yee_tile_reserved.txt``
     - the reserved tracks, one line for each evenly spaced group (section Reserved tracks)
   * - ``yee_tile_slow.lib``, ``yee_tile_typical.lib``, ``yee_tile_fast.lib``
     - setup views of the functional mode, one session for each corner (SS, TT and FF)
   * - ``yee_tile_slow_hold.lib``, ``yee_tile_typical_hold.lib``, ``yee_tile_fast_hold.lib``
     - hold views of the functional mode (section Timing model)
   * - ``yee_tile.v``
     - the netlist without taps, fillers and decaps
   * - ``yee_tile_slow.spef``, ``yee_tile_typical.spef``, ``yee_tile_fast.spef``
     - the extracted parasitics. ASAP7 has one set of extraction rules, so the three files are equal
   * - ``yee_tile_func.sdc``, ``yee_tile_shift.sdc``
     - the mode constraints, as the block was closed with them
   * - ``yee_tile_rules.txt``
     - the rule report of the routed database: rules (a), (b) and (c) of the specification, each with its findings
       and a verdict

Two checks guard the views. The abstract is handed over only when no obstruction or pin of it comes within the
spacing of a reserved track. A corner's setup and hold views are handed over only when they agree with the block's
own timing at every port (section Timing model). ``make views-check-bad`` shows both checks failing on bad inputs.
The rule report is handed over whatever its verdict, because it is the record of the three rules. ``make checks``
fails on any finding in it. The constraints source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which the chip
must provide or replace by the mean arrivals below.

Outline, pins and supplies
--------------------------

The die is 555.12 x 138.78 um, with the long edges north and south. Signal pins are 0.024 x 0.240 um on M5 on the
north and south edges and 0.240 x 0.024 um on M4 on the west edge, all on the 0.048 um track grid. The east edge
has no pins. Positions are pin centres along the edge, from the abstract of run 014.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``fld_data[511:384]`` (Bx)
     - south
     - M5
     - x 90.7 to 143.8
   * - ``fld_data[255:128]``, ``cur_data[255:128]`` (Ey)
     - south
     - M5
     - x 144.1 to 197.3, field and current bits alternating
   * - ``fld_data[383:256]``, ``cur_data[383:256]`` (Ez)
     - south
     - M5
     - x 197.5 to 250.7
   * - ``cur_valid``, ``cur_ready``, ``fld_valid``, ``fld_ready``
     - south
     - M5
     - x 277.3 to 277.8
   * - ``fld_data[767:640]`` (Bz)
     - south
     - M5
     - x 304.5 to 357.5
   * - ``fld_data[639:512]`` (By)
     - south
     - M5
     - x 357.9 to 410.9
   * - ``fld_data[127:0]``, ``cur_data[127:0]`` (Ex)
     - south
     - M5
     - x 411.3 to 464.5
   * - ``hin_data``, ``hin_face``, ``hin_valid``, ``hin_ready``
     - north
     - M5
     - x 184.7 to 261.0
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``
     - north
     - M5
     - x 261.3 to 276.5
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - north
     - M5
     - x 277.1, 277.4, 277.7 and 278.0
   * - ``prdata``, ``pready``, ``pslverr``
     - north
     - M5
     - x 278.6 to 288.1
   * - ``hout_valid``, ``hout_ready``, ``hout_face``, ``hout_data``
     - north
     - M5
     - x 288.4 to 363.2
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - y 63.2 to 75.5, each chain's in and out side by side

The pins follow the macro pairs, so their positions move with the floorplan. The abstract of the database that the
chip takes is the reference, and this table only shows the arrangement.

Since the release build, the pin script places the ``hout_data`` pins apart from ``hout_face``: each 64-bit
slice is centred over the logic that drives it, ``hout_data[191:128]`` at x 324.9 to 343.1, ``hout_data[255:192]``
at x 355.9 to 374.1, ``hout_data[63:0]`` at x 410.9 to 429.1 and ``hout_data[127:64]`` at x 476.9 to 495.1 um, in
bit order west to east (run 034's placement). ``hout_valid``, ``hout_ready`` and ``hout_face`` stay at x 288.3 to
289.5 um. The release build has the arrangement of the table.

The supply pins are the block's M9 straps, 52 for ``VDD`` and 52 for ``VSS``, each 0.12 um wide and running the
full height of the core. Straps of one net repeat every 10.752 um, with ``VSS`` 0.256 um west of ``VDD``. Each of
the six register files carries four more pairs of the same straps, 1.024 um apart and only as tall as the file's
supply pins (about 15.5 um), which are supply pins as well and must be joined like the others. The
abstract blocks M8 and M9 whole apart from these pins, so the chip's grid joins the tile on its M9 straps, by
continuing them or by bumps on them. The block's own static drop must fit within its share of the 3% budget. In
run 018 it reads 2.5% on ``VSS`` and 1.9% on ``VDD`` (run 014: 9.95% and 8.30% before the register files got their
extra straps and stacks), so the chip's grid has about half a percent left for its own drop to the tile.

Reserved tracks
---------------

One track in four on M6 and M7 stays free of block wiring over the whole outline, for the chip's own routes (rule
(c) of the specification). The reserved tracks are every fourth track of the kit's own M6 and M7 grids, counted from
the first. The block marks each with a routing obstruction one wire wide across the die, and ``views_abstract.tcl``
lists them from those obstructions in ``yee_tile_reserved.txt``. The floorplan stage of run 037 reserved these:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - first centre (um)
     - pitch (um)
     - tracks
     - width (um)
     - spacing (um)
   * - M6
     - horizontal
     - 0.016
     - 0.256
     - 542 of 2,168
     - 0.032
     - 0.032
   * - M7
     - vertical
     - 0.016
     - 0.256
     - 2,169 of 8,674
     - 0.032
     - 0.032

Positions count from the block's origin. A chip route on the kit's grids can use every reserved track when the block
is placed with its origin on the 0.064 um pitch of both layers. The rail rows are 0.27 um tall, so the supply via
stacks step on M5 from their rail or memory pin to the nearest M6 track that is not reserved (at most 0.096 um away),
and each stack pad then blocks only that track. The rule report (``scripts/check_rules.tcl``) and the floorplan check
take the reserved tracks from the kit's own track definitions rather than from the database. The abstract's check
reads the list, not this page. The abstract gives the obstruction strips between reserved tracks a design-rule width
of one wire, so that a chip route on a reserved track needs only the normal 0.032 um spacing to them.

Clocks
------

``clk`` (1.1 GHz) and ``pclk`` (250 MHz) are asynchronous to each other and may come from unrelated sources. They may
run at any ratio, each at most its rated frequency, and ``pclk`` may stop while no APB access is in flight and ``rst_n``
is high. Every port delay of the tile (360 ps to the particle engine, 450 ps to the router, 2.0 ns on APB) counts from
the tile's own mean register arrival of that clock, not from its pin.

The views of run 038 give these figures, nominal and extracted, counted from the pins; all six of its views pass
the model check. The earliest and latest
register arrivals are the setup view's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising edge),
which the chip's tree builder reads. The mean register arrival is the reference of every port delay, from the port
timing that ``make views`` writes beside the model check (``work/yee_tile_<corner>_ports.txt``).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` earliest (ps)
     - ``clk`` latest (ps)
     - ``clk`` mean (ps)
     - ``pclk`` mean (ps)
   * - SS
     - 223.8
     - 304.4
     - 262.3
     - 44.6
   * - TT
     - 180.8
     - 248.7
     - 213.1
     - 35.6
   * - FF
     - 158.6
     - 220.5
     - 187.9
     - 31.0

The specification allows 80 ps of skew and 350 ps of insertion, so that one chip tree serves 64 equal tiles. The own
clock check (``make check-clocks``), which counts from a BUFx2 driving the pin as the constraints assume, reads 70.8
ps of skew and 316.4 ps of insertion at SS on run 038, 60.2 and 256.9 ps at TT, and 55.4 and 226.7 ps at FF, so both
are met (run 018: 136.4 ps and 531.0 ps at SS). Sign-off reads the port registers within 33.0 ps of their mean at SS
(limit 45.5 ps). Take the chip's balancing from
run 038's views. Every tile has the same insertion and
each halo link joins two tiles, so the chip's tree must reach the 64 ``clk`` pins at one time within its own skew
budget. It must clock the particle engine's and the router's port registers the mean arrival above after the tile's
pin (262.3 ps at SS, 187.9 ps at FF, from run 038's views), and the APB master's registers likewise for ``pclk``.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB bridge. Both are asynchronous and active low at the pins. Each
passes a two-flop synchronizer on its own clock, so its clock must run while it is asserted. ``presetn`` must stay low
for at least four ``pclk`` cycles. ``rst_n`` must stay low for at least four ``clk`` cycles plus three ``pclk`` cycles
(16 ns at the rated clocks), because the APB bridge takes the core reset through a synchronizer of its own and must
see it before it ends. The chip times both as asynchronous inputs. Inside the tile, the wire from each
pin to its first synchronizer stage is held to 909 ps.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``rst_n`` low
     - every core register returns to its reset value, a run stops at once, and every ready and valid output of
       the core side is low until the reset ends. The memories keep what was last written to them, and copy 0
       counts as the latest. An APB access that begins during the reset, after its first few ``pclk`` cycles, or
       in the first few ``pclk`` cycles after it, ends with ``pslverr`` and no effect
   * - ``presetn`` low
     - only the APB bridge is reset. A run continues undisturbed. An access in flight is abandoned without a
       response, and the core performs a request it has already seen exactly once
   * - both low
     - both ends of the APB handshake return to zero

Software must clear the fields after a core reset before it starts a run (section Registers and software).

Timing model
------------

Each corner has two views of the functional mode, both written by OpenSTA's ``write_timing_model`` from the routed
database in a session of that corner alone. The setup view carries the latest clock-to-output arrival of each
output and the hold view the earliest. The chip times setup with the setup views and hold with the hold views, in
separate sessions. Loading a hold view with ``read_liberty -min``, or in a scene with ``-liberty_min``, crashed the
installed OpenSTA, so the two are not meant to be read together.

Input arcs are setup and hold checks against ``clk`` or ``pclk``, scalar and taken at an ideal transition at the
pin. Output arcs are clock-to-output tables over the load. The views hold nominal delays without clock uncertainty,
drivers or derates, and the chip applies its own. The clocks must be propagated at the chip. With ideal clocks
OpenSTA takes the clock-tree arcs off the clock at the model's pins, and every port slack moves by the insertion.

The clock-to-output tables take the load as a lumped capacitance at the driver, so they leave out the resistance of
the wire between the driver and the pin. Written without a load, the setup view read the outputs up to 16 ps early
at FF. It is therefore written with the constraints' 5 fF on every output, which the chip then adds again, and the
hold view without it. Both err on the safe side. The setup view alone would read hold at the outputs up to 43 ps
optimistic at SS, because ``write_timing_model`` takes each output's latest arrival only.

``flow/scripts/views_model_check.tcl`` holds each view to the block. It times the block at the corner on the same
constraints and parasitics (nominal, without uncertainty), and the view inside an empty top with the same port
times, with propagated clocks, and compares the setup and hold slack at every port. A view may be at most 5 ps
optimistic and at most 20 ps pessimistic at any port, and a port that one side times and the other does not fails.
The setup view is not judged on output hold, nor the hold view on output setup. Results on run 018 (model minus
block, in ps, so that a negative figure is pessimistic). The hold view at FF comes within 0.02 ps of the 20 ps
bound at ``hout_data[78]``:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup (setup view)
     - output hold (hold view)
   * - SS
     - 0.0
     - 0.0
     - -16.3 to -2.9
     - -18.9 to -0.2
   * - TT
     - 0.0
     - 0.0
     - -10.3 to -2.1
     - -19.4 to -0.2
   * - FF
     - 0.0
     - 0.0
     - -7.2 to -1.6
     - -20.0 to -0.2

Some arcs must not be used as they stand:

* ``rst_n`` and ``presetn`` carry a setup arc that stands for the 909 ps bound but counts the clock latency, and is
  319 ps (``rst_n``) and 3.1 ns (``presetn``, against ``pclk``) looser than the block's own bound at SS. The check
  shows them and leaves them out.
* ``scan_en`` and ``penable`` have no arc. ``scan_en`` is held at 0 in the functional mode, and ``penable`` is not
  read by the bridge.
* There is no view of the shift mode. Scan shift at the chip is timed flat, from the netlist, the SPEF and
  ``yee_tile_shift.sdc``.

Halo faces and the router
-------------------------

Face codes name a side of a tile. ``hout_face`` gives the side of the sending tile, while ``hin_face`` and the bit
index of ``hin_ready`` give the side of the receiving tile.

.. list-table::
   :header-rows: 1

   * - code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - side
     - -x
     - +x
     - -y
     - +y
     - -z
     - +z

The router must:

* swap the side of every face as it forwards a beat (a sender's -x becomes the receiver's +x). For example, the -x
  face that a tile sends in its E half step is offered to its -x neighbour with ``hin_face`` = 1.
* keep the order of the beats within each face. It may interleave faces.
* offer a beat of face ``f`` only while ``hin_ready[f]`` is high, or accept that the tile ignores it, and never
  depend on ``hin_ready`` falling only at a face's end.
* accept the tile's outgoing beats without waiting for any incoming one, since the tiles run in lockstep on the
  12-cycle read-to-link bound.

A side of the domain without a neighbour in x is closed in ``PML_CFG`` on the tile that owns it. It then neither
sends nor receives its x face. The y and z faces are periodic or a moving window in the chip's mapping, so every
tile always has y and z neighbours.

Particle engine
---------------

The deposition engine sends one current beat for each word of every E half step, in ascending word order, and may
send the beats of the next E half step while the tile is in its B half step. The pusher takes one fields beat for
each word once a step. A long stall of ``fld_ready`` or a late ``cur_valid`` stops the tile's read front, and through
the halo link its neighbours as well.

Registers and software
----------------------

The registers sit in the core domain and are reached over APB. Their fields, and what each command does in each
state, are in the interface description.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
   * - 0x000
     - ``ID`` (0x5945_4501)
     - RO
   * - 0x004
     - ``CTRL``: START, STOP, ABORT, CLEAR, RELEASE
     - WO
   * - 0x008
     - ``STATUS``: state, half step, halo-only pass, copy roles
     - RO
   * - 0x00C
     - ``ERROR``
     - RW1C
   * - 0x010
     - ``STEP_COUNT``
     - RW
   * - 0x014
     - ``STEPS_DONE``
     - RO
   * - 0x018
     - ``PML_CFG``: slab depths, closed x sides
     - RW
   * - 0x01C
     - ``LANES`` (2 in this build)
     - RO
   * - 0x020 to 0x02C
     - ``PML_COEF0`` to ``PML_COEF3``
     - RW

Every tile is brought up the same way:

1. Release both resets. The memories hold no defined data yet.
2. Write ``PML_CFG`` and ``PML_COEF0`` to ``PML_COEF3`` on every tile.
3. Write CLEAR to every tile and wait until every tile shows the flush state.
4. Make sure that the router is empty, then write RELEASE to every tile.
5. Write ``STEP_COUNT`` and then START to every tile. The first START runs the halo-only pass before the first step.
6. Poll ``STATUS`` until every tile is idle again. ``STEPS_DONE`` counts the steps.

A run of the chip is ended by ``STEP_COUNT``. STOP stops one tile at its own step boundary, and the STOP writes reach
the tiles at different moments, so a tile can start a step that its neighbours never run and then wait for their
faces without end.

To recover from a fault, write ABORT to every tile, wait for flush on every tile and an empty router, and go on from
step 3. Go on from step 4, keeping the fields, only when every tile was idle at the abort. An abort in an E half step
keeps the new B with the old E, and the ABORT writes reach the tiles at different moments, which leaves them at
different half steps.

Scan
----

The tile has 16 scan chains, stitched by location in the layout. Chains 0 to 14 hold the ``clk`` flops and chain 15
the ``pclk`` flops, and no chain mixes the two clocks. In the shift mode ``scan_en`` is high and both clocks run at
100 MHz. ``scan_en`` is also the test enable of every clock gate, and it must be low in the functional mode. Scan
inputs and outputs are timed at 40% of their chain's clock period against the mean register arrival
(``yee_tile_shift.sdc``).

ASAP7's scan flop has only an inverted output, so some chains invert from ``scan_in`` to ``scan_out``. In run 014
chains 0 to 14 hold 1,610 to 1,612 flops and chain 15 holds 71. Chains 4, 9, 13 and 15 invert. The own scan check
(``make check-scan``) prints both for any database, and the chip's patterns must follow it.

Known risks
-----------

The specification names three risks. Each is shown here with its figure from run 036, the build of release 1.0,
with earlier runs' where they show the trend.

**Streams across the memory row.** The 768-bit and 384-bit streams must reach lanes fed by memories spread along the
narrow outline, across the row where M6 and M7 lose a quarter of their tracks and carry the clock trunk. The floorplan
keeps the streams themselves off the row: each component's field and current bits enter on the south edge under
that component's pair (section Outline, pins and supplies). What crosses the row is the halo data between the north
band and the lanes, the curl differences between pairs up to three apart (east and west on M6), and the clock
trunk. In run 014 global routing used 33.6% of M6 after 514 of its 2,056 tracks were reserved, and the clock above
the leaf level had 4,863 um of M6 and 3,926 um of M7. Detailed routing still left 4,936 markers on M6, 95% of them
within 0.3 um of an M9 strap, where the supply via stacks cut the tracks, and rule (a) fails with 157 trunk shapes
closer than double spacing. So on M6 the via stacks and the trunk's spacing bind, not the count of free tracks. In
run 018, with the stack pads clear of the tracks, M6 had 493 markers and rule (a) 115 trunk shapes too close. In run
025 global routing used 37.5% of M6, the clock above the leaf level had 5,559 um of M6 and 5,305 um of M7 but still
4,502 um on M2 to M5, and rule (a) fails with 736 trunk segments on M1 to M5 away from the pins and 123 trunk shapes
closer than double spacing, most of them at the grid's stack pads on M6 (run 024). In run 036, with the trunk's
planned M6 spans, global routing used 35.2% of M6, the clock above the leaf level has 5,488 um of M6, 5,097 um of
M7 and 4,170 um on M2 to M5, and rule (a) fails with 476 trunk segments on M1 to M5 away from the pins (most of them
short M4 and M5 jogs) and 7 trunk shapes closer than double spacing. M6 also holds 1,317 of the 1,679 router markers
left after the ECO's clean-up, most of them on long stencil-to-lane nets (``runs/036-release.rst``).

**Padding in the lanes.** Every cell with five or more signal pins gets one free site on each side (rule (b)), and
these are mostly the lanes' scan flops and wide AOI and OAI cells. The rule report of run 036 counts 34,198 such
cells, among them 24,530 scan flops of types SDFHx1 and SDFHx2, and rule (b) is met (run 025: 34,198 as well).
Run 014 counted 33,991, 38% of the 89,615 cells after synthesis. Every one has its free site on each side. Two sites of 0.054 x 0.27 um a cell come to about 990 um2, 6% of
the 16,148 um2 of placed cells, and most of it falls in the lanes' band. So the lanes pack denser than the 51.7%
starting utilization suggests.

**Read-to-halo bound.** A face value must reach the link within 12 core cycles of the read of its last operand, which
caps the depth of the curl adders and the PML shift-add chain. The pipeline puts a value on the link 7 cycles after
its read (two stages of lane arithmetic, R + 3 and R + 4), and the third beat of a corner word leaves 2 cycles
later, so 3 cycles remain. The bench's assertion of the bound holds in all 12 runs (RTL of commit 8cc90f1). The
routed timing is where the bound bites. Run 036 misses setup by 33.0 ps at SS on 87 endpoints, the worst of them on
the ``hout_ready`` input path to the sequencer rather than in the lanes' arithmetic; run 025 missed by 291 ps at SS
from the stencil's
``lane_lower1`` operand register to a lane's ``stage_half`` register (most of it lost in the ECO's routing), run 018
missed by 233 ps at SS on a lane's damping register, and
run 014 by 448 ps at SS on the path from the stencil's operand
register through the curl differences to a lane's half-step register. Each stage added to the lanes to close that
takes one of the 3 spare cycles.
