026: the ECO's incremental routes
=================================

Run 023's ECO met hold at FF within 1.6 ps but took setup at SS from -111.1 ps to -438.2 ps (TNS -7.9 ns to
-26.5 ns) by its own extraction. Its repair had met setup by its estimate, in which a net that it changed is a
straight wire between its pins. Reading run 023's databases before and after the ECO, the nets that the ECO routed
again came out far longer than that: summed over their guides, a 21 um net got 471 um and a 17 um net 259 um, and
the worst paths ran through them (a repair buffer's output to a select gate of the halo output, slew 1,218 ps; the
sequencer's ``promise`` and ``*_outstanding`` registers, through a net with 958 ps of slew after the ECO).

The incremental global router took those detours. The ECO set the capacity of global routing again from the flow's
own settings, with 10% of M2 to M5 held back for pin access, and on a database where every other net is already
routed those guides fill the rest, so that the router found room only far away and finished with congestion. Run 026
repeats the ECO on run 023's routed database (``5_route.odb`` and its extracted SPEF, 4 threads) up to the end of
its incremental global routing, and compares the margin with none. The comparison was made with a copy of the ECO
script cut after global routing, timed with the global router's estimate for every net, so its slacks compare only
with each other.

==================================  ====================  ====================
changed nets, after their routing   M2-M5 margin 10%      no margin
==================================  ====================  ====================
cells added, resized                657, 76               657, 76
nets routed again                   1,390                 1,390
guides of those nets                132.6 mm              74.7 mm
nets with over 200 um of guides     259                   37
congestion at the end               yes (GRT-0115)        none
setup at SS, router's estimate      -344.9 ps             -82.6 ps
==================================  ====================  ====================

With no margin the ``promise`` paths were gone. The worst path was then an APB address bit into the registers
(max-delay group) through the hold buffers of the shift path, where one hold buffer's net had 44.6 fF and the next
buffer took 334 ps. So some nets still detour.

Commit 9812dd5 gives the ECO's incremental router the whole capacity of M2 to M5 and adds a second round. After the
first round's routing, the changed nets take the global router's estimate and every other net keeps its extracted
parasitics (``spef_drop_nets.py`` removes the changed nets from the SPEF). Then setup is repaired by sizing and hold
by buffers, and the nets changed are routed again. The committed script was run in its study mode
(``YEE_ECO_STUDY=1``, which stops before detailed routing) on the same database, from a work folder that holds
links to run 023's ``5_route.odb``, ``5_4_eco_before.spef`` and ``5_route_drc.rpt``::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk YEE_DESIGN=$PWD/design.json WORK_HOME=WORK NUM_CORES=4 \
        run RUN_SCRIPT=$PWD/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_study YEE_ECO_STUDY=1

Its summary lines::

    guides             1390 changed nets, 74700 um of guides, 255 detours
    round1 guides      setup      0.4 ps at SS, TNS      0.0 ps,     0 endpoints
    round1 guides      hold     -27.0 ps at FF, TNS   -122.0 ps,    14 endpoints
    round1 guides      412 pins over the slew limit, 0 over the capacitance limit
    round2             17 cells added, 0 resized
    round2 guides      setup      0.4 ps at SS, TNS      0.0 ps,     0 endpoints
    round2 guides      hold     -27.0 ps at FF, TNS   -110.7 ps,    11 endpoints

The second round's ``repair_design`` stopped on its first try (RSZ-0074: the guides of a net loaded from the routed
database reach one of its two pins), so the round only sizes and adds hold buffers, and a repair that stops no
longer ends the stage. The round changes little here (17 hold buffers). A detour still counts where the guides
exceed twice the pins' half perimeter plus 20 um: 265 of the 1,410 changed nets, the longest a 2 um net with 352 um
of guides (``5_4_eco_detours_round2.rpt``). None of them is on a failing path by the estimate.

Not run here: the detailed routing and extraction after the repair. Setup by estimate is not setup after detailed
routing, since run 023's routes were on average longer than their guides' estimate (global routing met setup, the
extraction after detailed routing read -111.1 ps). Run 025 is the first full ECO with this script.
