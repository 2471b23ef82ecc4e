Integration notes
=================

``yee_tile`` is placed 64 times on the chip, each copy between its particle engine (south) and the halo router
(north). This page lists what the chip must do around a tile. The ports, beats and registers are in the interface
description.

Clocks and resets
-----------------

``clk`` (1.1 GHz) and ``pclk`` (250 MHz) are asynchronous to each other and may come from unrelated sources. Both must
run while their reset is asserted, because each reset passes a two-flop synchronizer on its own clock and then acts
synchronously. Hold ``rst_n`` low for at least four ``clk`` cycles and ``presetn`` for at least four ``pclk`` cycles.
The tile's clock tree is built to the chip's skew (80 ps) and insertion (350 ps) targets, so neighbouring tiles that
share the router see the same port timing.

Neighbours and the router
-------------------------

The router must:

* swap the side of every face as it forwards a beat (a sender's -x becomes the receiver's +x), because ``hin_face``
  names the receiving tile's side;
* keep the order of the beats within each face;
* offer a beat of face ``f`` to a tile only while ``hin_ready[f]`` is high, or accept that the tile ignores it, and
  never depend on ``hin_ready`` falling only at a face's end;
* accept the tile's outgoing beats without waiting for any incoming one, since the tiles run in lockstep on the 12-cycle
  read-to-link bound.

A side of the domain without a neighbour in x is closed in ``PML_CFG`` on the tile that owns it. The y and z faces are
periodic or a moving window in the chip's mapping, so every tile always has y and z neighbours.

Particle engine
---------------

The deposition engine sends one current beat per word of every E half step, in ascending word order. It may send the
beats of the next E half step while the tile is in its B half step. The pusher takes one fields beat per word once a
step. A long stall of ``fld_ready`` or a late ``cur_valid`` stops the tile's read front, and through the halo link its
neighbours as well.

Software sequence
-----------------

1. Release both resets. The memories hold no defined data yet.
2. Write ``PML_CFG`` and ``PML_COEF0`` to ``PML_COEF3`` on every tile.
3. Write CLEAR to every tile and wait until every tile shows the flush state.
4. Make sure that the router is empty, then write RELEASE to every tile.
5. Write ``STEP_COUNT`` and then START to every tile. The first START runs the halo-only pass before the first step.
6. Poll ``STATUS`` until every tile is idle again. ``STEPS_DONE`` counts the steps.

To recover from a fault, write ABORT to every tile, wait for flush on every tile and an empty router, and go on from
step 4 (or from step 3 to start again from zero fields).

Physical views
--------------

``make views`` builds the hand-off views into ``build/views`` from the routed database:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``yee_tile.gds``
     - the merged layout. The memories are empty cells, since the kit ships no layout for them.
   * - ``yee_tile.lef``
     - the abstract: pins, and obstructions on every layer the block uses, except that on M6 and M7 the obstruction
       is cut into strips that leave each reserved track and its spacing free
   * - ``yee_tile_reserved.txt``
     - the reserved tracks: M6 horizontal from 0.101 um at a pitch of 0.270 um, M7 vertical from 0.016 um at a
       pitch of 0.256 um, both 0.032 um wide
   * - ``yee_tile_slow.lib``, ``yee_tile_typical.lib``, ``yee_tile_fast.lib``
     - timing models of the functional mode, one session per corner, with parasitics extracted at that corner
   * - ``yee_tile.v``, ``yee_tile_<corner>.spef``
     - the netlist without physical-only cells, and the parasitics
   * - ``yee_tile_func.sdc``, ``yee_tile_shift.sdc``
     - the mode constraints

The reserved tracks are usable only if the chip's own track grid passes through them. The kit's default M6 grid does
not, so the chip must use the block's row-based M6 grid, and place the block with its origin on the 0.064 um M7 pitch.
The timing models leave out the 5% derates and the memories' 10% (the writer ignores derates), so the chip applies its
own. The block's supply pins are its M8 and M9 straps. Static drop inside the block is held to its share of the chip's
3% budget.
