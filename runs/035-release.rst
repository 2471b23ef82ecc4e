035: stack bridges for the trunk spans, box guides for the ECO
==============================================================

Run 035 traces the two new failures of run 033 (static IR drop and the ECO's broken paths) on run 033's own
databases, tries a fix for each on them, and then builds the fixed flow in full: ``make signoff`` in a clean clone,
8 threads, from an empty build folder. The trials ran at 2 to 6 threads beside it.

Static IR drop: stacks removed at the ends of rail segments
-----------------------------------------------------------

Run 033's sign-off put its worst VSS drop (40.0 mV, 5.71%) on the rail at y = 123.66 um, at x = 232.4 um. The
voltages along that rail rise from 8.9 mV at x = 216 um to 39.8 mV at its east end. The rail is a segment 17.8 um
long between two memories, which the grid feeds with two stacks (x = 216.2 and 226.96 um); the trunk plan removed
the second to clear an M6 track, and the segment's east end was then 16.8 um from its one stack. The plan keeps at
least one stack a segment (``YEE_TRUNK_STACKS_KEPT``), and that was not enough.

The grid of the final database was read back (every M2 rail segment and every stack pad left) and set beside the
sign-off's voltages. For each segment, the reach is the farthest any point of it lies from a stack (an end counts
its full distance, a gap half of it):

==========================================  =========  ==========================================
segments (VSS and VDD, 4,123 in all)        count      worst drop in the sign-off's voltages
==========================================  =========  ==========================================
lost a stack, reach now over 12 um          273        40.0 mV (5.71%)
every other segment                         3,850      16.0 mV (2.29%)
==========================================  =========  ==========================================

Each of the 25 worst segments had lost a stack. Twenty-two of them are short segments between memories left with
one stack, whose reach grew from 5.4 to 6.7 um to 12.3 to 17.5 um; the other three are long segments beside the
memory row with a reach of 17.5 um. A bound on the reach would have forbidden nearly every removal: with a 10 um bound only one of
the 430 segments that lost a stack would have kept its removal.

Fix (commit f37dd22): a cleared stack loses only its levels from the M6 pad up (V5 to V8 with the M6 to M8
patches); its V2 to V4 vias and M3 to M5 patches stay, and an M5 wire along the stack's column joins its M5 patch
to the nearest kept stack of the same net in that column, 0.54 or 1.08 um away. The column is an M5 track that the
net's own stack patches already cut every 0.54 um, and no pad of the other net lies between. The trunk's M6 track is
cleared as before.

On run 033's global-route database, the pre-route hook with the bridges cut the same 645 stacks and bridged all of
them (longest bridge 1.08 um), and both grids stayed connected. An own static estimate (OpenROAD's grid analysis
with the timer's default activity and the platform's layer resistances, M8 and M9 set to M7's value) then gave:

============================================  ===================  ===================
own estimate, VSS                             stacks removed       stacks bridged
============================================  ===================  ===================
rail y = 37.80 um, x = 370 to 386 um          43.9 mV              17.4 mV
rail y = 123.66 um, x = 214 to 234 um         35.2 mV              12.2 mV
rail y = 69.66 um, x = 322 to 340 um          25.4 mV              8.4 mV
worst of the whole grid                       43.9 mV (6.27%)      29.3 mV (4.18%)
worst of the whole grid, VDD                  50.5 mV (7.22%)      23.3 mV (3.33%)
============================================  ===================  ===================

The estimate's power model is not the sign-off's: its worst spot with the bridges lies at x = 50 to 75 um, y = 95
to 112 um, where no stack was removed and where the sign-off found at most 8.3 mV. It is read only as a comparison
between the two plans. The sign-off's own figure comes from the full run below.

The ECO's broken paths: detour guides
-------------------------------------

Run 033's worst setup path (``hout_ready`` through ``input961``, 75.4 fF) and its hold miss (a clock arrival of
340.9 ps at ``u_registers.coefficients[24]``) were traced on the databases before and after its ECO:

========================================  ==============  ==============  ===================
net                                       before the ECO  after the ECO   ECO guides
========================================  ==============  ==============  ===================
``net960`` (``input961``, 7 pins,         129.3 um        377.6 um        547.7 um (round 1),
117 um across)                                                            871.4 um (round 2)
``clock_leaf_420_net`` (9 pins, 9.3 um    13.4 um         274.8 um        449.2 um
across)
========================================  ==============  ==============  ===================

Both nets were changed by the ECO (a buffer resized, a flip-flop moved by legalization), lost their wires and were
routed again on the guides of the incremental global router, which counts every routed net's guides as demand and
took them round the row. The router's own report listed 465 of the 3,356 changed nets as detours (guides over twice
the pins' half perimeter plus 20 um). Read from the routed database, 164 of the 3,429 changed nets ended with more
wire than that, and the changed nets held 78.8 mm of wire. The repair's own estimate before routing said setup was
met (+0.7 ps), so the loss came with the routing alone.

Fix (commit d0e4f53): the ECO gives each changed net one box over its cells and ports, two gcells wider on each
side, on M1 to M7, in place of its old guides; a net with the trunk's non-default rule keeps its guides. The
incremental global router is no longer used. Trial on run 033's routed database (its repair unchanged, 6 threads,
without the padding, which the trial's script left out and the committed one reads):

======================================  ======================  ======================
ECO on run 033's routed database        global-router guides    box guides
======================================  ======================  ======================
changed nets                            3,429                   3,451
their routed wire                       78.8 mm                 48.2 mm
over twice their span plus 20 um        164                     2 (34 and 37 pins)
setup at SS (functional)                -464.0 ps, 686 ep       -158.5 ps, 410 ep
setup at SS (shift)                     not recorded            +26.0 ps
hold at FF                              -125.8 ps, 4 ep         -0.9 ps, 1 ep
pins over the slew limit at SS          593                     458
router markers after pass 1             3,434                   5,868
======================================  ======================  ======================

Timing now ends near where it began before the ECO (-166.8 ps, 530 endpoints), and the markers rise: within its box
a changed net meets more routed nets than along the global router's guides, and two passes do not clear them. The
new markers are shorts and end-of-line spacing on M2, M4 and M6 (M2 shorts 326 to 684, M4 shorts 122 to 617, M6
shorts 695 to 1,250).

The worst setup path after the trial is not one that the ECO changed: ``u_stencil``'s copy of the half-step select
for cell 1 reaches ``lane_upper2[32]`` through six BUFx24 buffers and an inverter (-158.5 ps). The inverter that the
synthesizer shares between the select's east and west loads stands at x = 198 um, while the register, the
multiplexer and the lane register lie at x = 295 um, so the path runs 100 um west and back. It is not yet fixed.

The full run
------------

Run 035 proper is ``make signoff`` in a clean clone of commit f37dd22 with an empty build folder, 8 threads; the
clone took commit d0e4f53 (the ECO's box guides, which only the ECO stage reads) before its ECO began, so its build
is that of commit d0e4f53. It is the first routed build with the ``hout_data`` pins of run 034.

Synthesis to the clock tree took 33 minutes (last nodes 246 ps, spread 22.2 ps; leaves 284 ps, spread 49.4 ps).
Global routing took 63 minutes; its hook ended with::

    yee_tile: hold: 879 cells from repair, 0 buffers in front of 0 endpoints that it left
    yee_tile: hold: setup -14.7 ps, tns -0.0 ns at SS, hold 2.9 ps at FF, 0 slew and capacitance violators

(run 033: -54.9 ps, hold +8.4 ps, 30 violators). ``make flow-detours`` finds 720 detoured guides at global routing
(run 033: 919). The pre-route hook planned 2,063 trunk spans with no piece left without a clear track, cut 614
stacks down to M5 and bridged every one on M5 (longest 1.08 um), and found both grids connected::

    yee_tile: trunk spans: 614 stacks cut down to M5, 4093 special shapes, plan in 30 s
    yee_tile: trunk spans: 614 cut stacks bridged on M5 (longest 1.08 um), 0 without a kept stack of their net within 2.2 um

Detailed routing took 94 minutes at 24.0 GB peak; its passes 0 to 5 left 60,880, 12,797, 10,125, 1,721, 1,006 and
780 markers (run 033: 1,821 after pass 5). Of the 780, 520 are on M6 (222 spacing, 192 shorts, 106 end-of-line
keep-outs), as in run 033, whose M6 markers lie in the strap columns between x = 237 and 313 um. The routed wires
hold 224 detours (run 033: 297).

The ECO read the extraction::

    5_route flow       setup    -74.8 ps at SS, TNS  -3948.8 ps,   223 endpoints
    5_route flow       hold      -9.6 ps at FF, TNS  -3176.1 ps,   958 endpoints
    5_route flow       1021 pins over the slew limit, 1 over the capacitance limit

(run 033: -166.8 ps on 530 endpoints, hold -8.3 ps on 742, 1,185 slew pins). It added 1,691 cells and resized 54 in
its first round and added 91 in its second, and routed the 3,616 changed nets within box guides.
Its routing to pass 1 left 24,352 then 3,635 markers (run 033: 3,434; M6 shorts 857, M2 409, M4 388). After it::

    5_4_eco flow       setup    -34.1 ps at SS, TNS  -1011.8 ps,    90 endpoints
    5_4_eco flow       hold       3.5 ps at FF, TNS      0.0 ps,     0 endpoints
    5_4_eco flow       369 pins over the slew limit, 0 over the capacitance limit
    5_4_eco shift      setup     64.4 ps at SS, TNS      0.0 ps,     0 endpoints
    5_4_eco shift      hold       3.5 ps at FF, TNS      0.0 ps,     0 endpoints

=================================  ===================  ===================
after the ECO, own timing          run 033              run 035
=================================  ===================  ===================
setup at SS (functional)           -464.0 ps, 686 ep    -34.1 ps, 90 ep
hold at FF                         -125.8 ps, 4 ep      +3.5 ps, 0 ep
pins over the slew limit at SS     593                  369
router markers                     3,434                3,635
=================================  ===================  ===================

The worst setup path now starts at ``hout_ready``, whose budget leaves 459 ps inside the block, and reaches
``u_sequencer.z_outstanding[2]`` through a NOR3x1 that drives 23.3 fF (93.5 ps, slew 247 ps)::

               450.0  743.2   input external delay
  32.0   32.2   20.4  773.4 ^ input961/Y (BUFx12f_ASAP7_75t_SL)
  23.3  246.5   93.5  938.2 ^ _143539_/Y (NOR3x1_ASAP7_75t_SL)
   4.4  105.2   86.8 1025.1 v _143541_/Y (NOR2x1_ASAP7_75t_SL)
                     1133.5   data arrival time
                     1098.9   data required time
                      -34.6   slack (VIOLATED)

The flow's own final report puts the worst static drop (its own activity and sources, VDD) at 9.90%, against 14.09%
on run 033's final database.

Views and sign-off
------------------

``make views`` on the final database: the model check passes in all six views (slow, typical and fast, setup and
hold), where the release build of run 028 failed the typical and fast hold views on ``hout_data[73]``; the
``hout_data`` pins over their drivers (run 034) are the change between them. The rule report (excerpt in
``runs/035-rules.txt``) fails rule (a) with 472 trunk segments on M1 to M5 away from the pins, most of them short M4
and M5 jogs, and 15 trunk shapes closer than double spacing (run 028: 736 and 123); rules (b) and (c) are met.

``signoff run`` (closing lines in ``runs/035-signoff.txt``) ends in SIGNOFF FAIL. IR now passes (VSS 2.07%, VDD
1.76%; run 033: 5.71% and 3.76%) and so does the clock check (run 033: two pins over the slew limit); both are listed
as failed only because the open items still held rows for them, which the sign-off requires to be removed, and
they are removed with this record. Open: routing (3,661 violations in the sign-off's list), drc (13 of 16 judged
rules break), lvs (343 shorts; run 028: 1,019), slack (setup -33.0 ps at SS on 85 endpoints in the functional mode,
output setup -13.6 ps on five ``fld_data`` outputs; hold met at every corner, shift mode met), electrical (332 slew
pins at SS, none over the capacitance limit) and record (run 035 beats the recorded setup of run 021 but its
figures were not recorded). Its figures line::

    setup_slack_ns=-0.032972 hold_slack_ns=0.00345 wire_length_um=1.5397e+06 power_mw=213.93 cell_area_um2=19347

Run 035 is the best routed build so far on every class but routing markers. The README's table of targets and
results still gives run 028's figures; moving the release to run 035's build, with a recorded run and the release
sign-off, is left to the next landing.

The own checks of ``make checks`` then passed on scan shift (16 chains, 25,022 flops), the four-state reset check,
the clock check (clk skew 77.1 ps and insertion at most 320.7 ps at SS, estimates since the memories' views are
typical only; 63.7 ps at TT, 58.9 ps at FF), the SLVT share (12.0%) and the starting utilization (52.21%), and failed
on rule (a) as above; ``make checks-bad`` saw each check fail on its bad input. ``make signoff`` ended with
``signoff: failed: signoff-run checks``.

Next causes
-----------

* Detours at global routing: 720 nets have guides over twice their span plus 20 um; the longest leave the 14 um
  north band through the channels between the memory pairs and come back, and 224 routed wires keep such detours.
* The ECO's markers: box guides on all 3,616 changed nets raised the markers; box guides only for the nets whose
  global-router guides detour, and the global router's guides for the rest, is the next trial.
* M6 markers before the ECO sit in the strap columns between x = 237 and 313 um.

The routed layout of run 035's final database (``make flow-routed-picture``):

.. image:: 035-routed.png
