039: trunk spans on the middle tracks
=====================================

Run 037's routed database fails rule (a) with 837 trunk segments on M1 to M5 away from the pins. On the kit's M6
grid a double-spaced trunk wire needs 96 nm from a reserved track's centre, so only the middle track of each group
of four can carry it, and the router put all trunk M6 and M7 wire there. The span plan in ``detail_route_pre.tcl``
still counted every unreserved track as free: it put 1,717 of its 2,209 pieces beside a reserved track, cut only
106 stacks, and left standing the stepped pads on and beside the middle tracks, under which the trunk dropped to M4.

Fix
---

In commit 1080705 the plan offers a piece only the tracks that keep a wire half width, double spacing and the reserved
obstruction's half width (96 nm) from every reserved centre, on M6 and M7 alike (543 M6 and 2,168 M7 tracks; the
543rd M6 track is the top one, whose next reserved track would lie outside the die). The pads in a piece's reach on
its track are cut or refused as before, and the other pads in its row get their keep-outs as before. Each M7 join
is checked for a legal M7 track clear of the stack columns' keep-outs. With only two legal tracks a gcell row, 12
pieces of the tree's top nets at y = 69 to 70 um found no track within one row, so a piece may now go two rows from
its span's row at the cost of 3 stacks.

Plan on the whole design
------------------------

The hook alone on run 037's ``5_1_grt.odb``, every net kept (``flow/experiments/trunk_hooks_alone.tcl``,
``ALONE=0 ROUTE=0``, 4 threads, 2 min 10 s and 2.5 GB each). The unchanged script repeats run 037's lines exactly::

    yee_tile: trunk spans: 2077 spans, 132 jogs, 106 stacks to remove, 0 pieces without a clear track

and the new one gives::

    yee_tile: trunk spans: 2077 spans, 132 jogs (0 without a clear M7 track), 567 stacks to remove, 0 pieces without a clear track
    yee_tile: trunk spans: 567 cut stacks bridged on M5 (longest 1.02 um), 0 without a kept stack of their net within 2.2 um
    yee_tile: trunk spans: VDD and VSS grids connected

``flow/experiments/trunk_plan_check.tcl`` passes on the new plan (2,209 pieces, all on middle tracks, no pad in
reach) and fails on run 037's plan with its routed database (1,717 pieces beside a reserved track) and on the new
plan against the database before the hook (567 pads in reach). The platform's drop analysis
(``trunk_spans_drop.tcl`` on each hook's database, ``STACKS=none``) gives a mean drop of 3.28 mV at VDD and 3.47 mV
at VSS against 3.20 and 3.39 mV, and the same worst drop (8.12% and 8.02%); only the difference means something.

Trunk alone
-----------

As in run 029: run 037's ``4_cts.odb`` with only the clock nets, global routing with the flow's layer ranges and
margins, the flow's two hooks, detailed routing passes 0 to 3 on 4 threads pinned to 4 cores, then the rule report
(``scripts/check_rules.tcl``) on the written database.

==============================================  ==================  ==================
trunk alone, after pass 3                       unchanged script    middle tracks
==============================================  ==================  ==================
pieces on middle tracks                         507 of 2,216        2,216 of 2,216
stacks removed                                  123                 603
pieces without a clear track                    0                   0
M6 / M7 keep-outs                               1,856 / 498         1,392 / 522
router violations after pass 0                  4,193               4,128
router violations after pass 3                  18                  22
rule (a): segments on M1-M5 off pins            712                 289
rule (a): shapes under double spacing           0                   0
dips under a stack pad (segments)               143 (430)           42 (125)
other dips (segments)                           202 (282)           134 (164)
trunk wire on M4 / M5 (um)                      617 / 536           472 / 503
trunk wire on M6 / M7 (um)                      5,760 / 5,465       5,950 / 5,528
rule (c)                                        met                 met
grid check after routing                        connected           connected
detailed routing wall time (min)                20.9                29.1
peak memory (GB)                                14.5                15.5
==============================================  ==================  ==================

All router markers after pass 3 are on M2, on leaf nets, in both routes. The wall times are not comparable to each
other, since the machine's other jobs differed. The dips were sorted by the scripts of the rule (a) analysis.

Of the 42 pad dips left, 41 lie on a middle track 256 or 512 nm from the planned one: the router takes the row's
other middle track and dips under the keep-outs of its pads, for example ``clock_tree_net`` on y = 69.776 um at
x = 162.29 to 162.60 um under the VSS pad at (162.448, 69.712), where the plan's track was 70.032 um.

A third route, ``STEER=1``, added for the route only an M6 obstruction of wire width on each legal track of a
piece's row that no piece takes, over the piece's length (2,219 obstructions, removed again before the database was
written). Rule (a) fell to 116 segments off the pins (9 pad dips, 26 segments; 57 other dips, 90 segments), with
22 router markers after pass 3 (5,478 after pass 0), all on M2, rule (c) met, both grids connected, 22.5 min of
detailed routing and 15.0 GB peak. It is not in the flow, since the obstructions would hold for the signal nets too.

What was not run or checked
---------------------------

No whole-design detailed route has run the new plan, so its effect on the signal nets is unmeasured. Sign-off's own
IR drop was not computed. The M7 join check found no blocked join on this design, so it has not been seen to count
one. The 134 other dips (mostly vertical M5 jogs between middle tracks) were not traced.
