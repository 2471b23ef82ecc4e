041: the global router's estimate at the extraction's wire capacitance
======================================================================

Before any ECO, the routed databases of run 037 (which run 038 keeps) and run 040 time 109 to 114 ps worse at SS
than the global router's estimate of the same netlist did at the end of the global-route stage (run 037: -113.7 ps
on the extraction of ``5_route.odb``, where the stage's own estimate had ended at -0.1 ps). The ECO then repairs
against the extraction and ends 42 to 57 ps short. This run looks for the cause of that loss and repairs at global routing on an
estimate that carries it.

Cause: the estimate's wire capacitance
--------------------------------------

``flow/experiments/grt_estimate_scale.tcl`` on run 038's ``5_1_grt.odb`` (1 thread, functional mode as sign-off
reads it) times the same database twice on the global router's estimate, first with the platform's layer
capacitances and then with each routing layer at 1.3 times its capacitance, the factor that the ECO measured between
the placement estimate and the extraction on run 037 (run 038 record)::

    estimate at 1.00 times the capacitance: setup -4.3 ps at SS, hold 10.0 ps at FF, 0 pins over the slew limit
    estimate at 1.30 times the capacitance: setup -114.9 ps at SS, hold 8.1 ps at FF, 2353 pins over the slew limit

The extraction of the routed database of the same netlist read -113.7 ps at SS and 897 pins over the slew limit
(run 038's ECO report, ``5_route func``). So the whole loss from global to detailed routing is the estimate's wire
capacitance: the repair at global routing sized and buffered for wires about a quarter lighter than the ones that
were routed. The scaled estimate is pessimistic on slew (2,353 pins against 897), so the factor is not a model of
every net.

Fix (commit f20ca25): ``global_route_post.tcl`` sets each routing layer of the platform's ``setRC.tcl`` to 1.3 times
its capacitance before its repair rounds.

The build
---------

A clean clone of commit f20ca25 with a copy of run 038's build folder up to the clock tree (run 037's stages) ran
``make flow-grt``, 8 threads; every stage up to the clock tree kept its content key. The hook's lines::

    yee_tile: estimate: 7 routing layers at 1.3 times the platform's capacitance
    yee_tile: before: setup -157.1 ps, tns -45.8 ns at SS, hold -67.4 ps at FF, 5144 slew and capacitance violators
    yee_tile: round1: setup -1.6 ps, tns -0.0 ns at SS, hold -67.4 ps at FF, 14 slew and capacitance violators
    yee_tile: round1: 3 of 567 trunk nets with a guide over 3 um on M2 to M5
    yee_tile: round2: setup 0.0 ps, tns 0.0 ns at SS, hold -67.4 ps at FF, 0 slew and capacitance violators
    yee_tile: hold: 380 endpoints under the 10 ps margin before repair
    yee_tile: hold: 596 cells from repair, 0 buffers in front of 0 endpoints that it left
    [ERROR GRT-0183] Net _000935_: heap underflow during 3D maze routing.

Round 1's ``repair_design`` inserted 2,233 buffers in 1,302 nets and resized 502 cells (+1.0% area, 35 minutes;
run 038's stage: 1,033 buffers, +0.4%), and its ``repair_timing`` closed setup on the scaled estimate. The
incremental global route after the hold round then stopped on GRT-0183, 85 minutes into the stage, and the stage
wrote no database. The installed OpenROAD treats that heap underflow as fatal; three trunk nets had also gained a
guide below M6 in round 1 (none in run 038's stage).

Commit 0905986 caught that stop and routed the whole design again in the same session. The same clone at that
commit ran the stage again: it stopped on GRT-0183 at the same net, and the whole-design route after it ended in
its 19th congestion iteration with GRT-0172 (invalid index for position (513, 237)), so the router's state after the
stop is not usable. Commit bfb69c8 takes the flow back to the platform's layer capacitances at global routing, so
that the head of the tree builds run 040's global route again; the scale factor stays in the experiment script.

What failed or went unchecked
-----------------------------

* No database with the scaled estimate reached detailed routing, so whether it closes the setup loss after routing
  is not known. Ways on: route the hold round's changes in a session of its own, or repair hold before the second
  setup round; either needs a new run of the stage (about 90 minutes).
* The factor of 1.3 rests on run 037's placement estimate and run 038's global-route database; on slew it is
  pessimistic (2,353 pins against 897 on the extraction).
