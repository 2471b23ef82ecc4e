029: trunk spans with M7 keep-outs and second stacks
====================================================

Run 027 planned the clock trunk's M6 spans, one cleared rail per strap-column crossing, and rebuilt the gcell grid as
0.27 um rows on the rails, which took rule (a)'s strays from 712 to 77 with the grid connected. Its variants were
planned by an earlier state of ``flow/experiments/trunk_spans.tcl``, and it left three causes open: crossings between
the register files without a clear track, the trunk's vertical edges along the register files' stack columns on M7,
and the whole-row check. Run 029 routes the committed script first and then adds one change at a time. Every route
uses run 028's clock-tree database (``4_cts.odb`` of commit 95f9b24, 1,334 clock nets, 596 of them trunk nets by the
flow's rule, 590 above the leaf level by the rule report), keeps only the clock nets and runs detailed routing passes
0 to 3, as run 027 did, on 3 threads (4 for T). The rule report is ``scripts/check_rules.tcl``, and the strays are
sorted by ``trunk_strays.tcl`` and ``trunk_spans_follow.tcl``.

Note that the committed script already applies the whole-row check whenever the rail rows are on: with ``ROWS=1`` a
piece may take a row only when no fixed pad lies within double spacing of any of its three tracks. So the first route
below is the plan that run 027 called R3, with the span splitting fixed, and no separate route was made for it.

The variants, each routed from the same database:

* R: the committed script as in run 027's R (``JOGS=1 KEEP=1 ROWS=1``).
* K: R with M7 keep-outs on the stack columns (``COLUMNS=1``). Inside each M7 guide of a trunk net, every column of
  grid stacks gets an M7 obstruction 0.2 um wide for the length of the route, so that no trunk wire on M7 comes
  within 0.15 um of a column. A double-spaced trunk wire must keep 107 nm from the centre of a column whose M7 pads
  are 54 nm wide, and every free track between the two reserved tracks round a strap pair lies closer than that.
  The router spaces the trunk from those pads by the layer's own rule, so it does not see this unaided.
* S: K with a second stack of each net on every rail segment between two register files (``SECOND=1``,
  ``trunk_spans_second.tcl``). Those segments are 13.2 um long and cross one strap pair, so each holds one stack of
  each net, which the plan may not remove. The second stack is a copy of the first, moved by six periods of the
  register files' 1.024 um strap lattice (VSS towards the east end of the segment, VDD towards the west), under a new
  M9 strap that reaches down to the net's M8 mesh strap at y = 13.9 um (VSS) or 14.8 um (VDD) and joins it with the
  mesh's own via. This adds 284 stacks and 8 straps to the database in the experiment only, not in the grid script.
* T: S with a side step for the M7 guides that the keep-outs close (``SIDESTEP=1``). An M7 guide with less than
  0.25 um of its width left free also gets the neighbouring gcell column, on the side with more room, and M6 guides
  at both ends to reach it (122 guides).

=========================================  ==========  ==========  ==========  ==========  ==========
trunk alone, after pass 3                  R (027)     R           K           S           T
=========================================  ==========  ==========  ==========  ==========  ==========
stacks removed                             675         649         649         673         673
pieces without a clear track               n/a         28          28          5           5
rule (a): segments on M1-M5 off pins       77          72          79          69          60
rule (a): shapes under double spacing      n/a         4           0           0           0
sorted strays                              69          61          65          59          53
sorted: in pieces without a clear track    28          28          28          18          21
sorted: along stack columns                7           7           4           4           5
router violations                          19          18          14          14          14
trunk shorts with the grid on M7           4           4           0           0           0
closest M6 / M7 shape to the trunk (nm)    0 / n/a     66 / 0      66 / 216    66 / 216    66 / 216
grid check                                 connected   connected   connected   connected   connected
mean drop VDD / VSS (mV)                   3.46/3.53   3.44/3.54   3.44/3.54   3.46/3.55   3.46/3.55
route wall time (min)                      n/a         39          52          48          34
route peak memory (GB)                     n/a         12.2        12.2        12.5        12.5
=========================================  ==========  ==========  ==========  ==========  ==========

The sorted figures of run 027 are from its own record, sorted partly by hand. Those of run 029 put each stray into
the first class that fits: inside a piece without a clear track, over a macro, a vertical segment within 0.2 um of a
stack column, within 0.2 um of a pad, or elsewhere. The drop is the platform's analysis (``trunk_spans_drop.tcl``) on
run 028's global-route database with each plan's stacks removed, and for S and T with the second stacks added. The
grid as built gives 2.91 mV at VDD and 3.11 mV at VSS on average, and a worst drop of 11.66% and 14.17%. With every
plan the worst drop is 11.73% and 14.17%. K removes exactly the stacks of R, and T those of S, so they share their
drop. Only differences between these runs mean anything, since sign-off computes the drop with its own values and
sources.

R reproduces run 027's R on the new tree (72 strays against 77) and keeps the trunk on its plan: 5,830 um of its M6
lies on the planned tracks, 67 um on the other tracks of the cleared rail and 330 um elsewhere. Of its 28 pieces
without a clear track, 23 lie on the rail segments between the register files and hold 10 strays. The other 5 lie
over or between the memories at about y = 69 um, where the plan found no clear row, and hold 18, 10 of them from
``clock_tree_net`` and ``clock_tree_1_net`` between x = 375 and 403 um. The four shorts with the grid are all on M7
along register-file stack columns, three of them on ``clock_tree_1_1_0_net`` over ``u_rf_plane_a2``::

    violation type: Short
        srcs: net:VSS net:clock_tree_1_1_0_net
        bbox = (432.2560, 28.5250) - (432.2880, 28.5790) on Layer M7

K removes those four shorts and every trunk shape closer than double spacing, and the rule report now gives the
closest M7 shape to the trunk as a via of another clock net, 216 nm away::

    M7: closest other shape 0.216 um (clknet_0_pclk beside via of signal wire of clock_tree_1_0_1_1_1_tap0_net),
    double spacing 0.064 um, reserved track 0.096 um

But ``clock_tree_1_1_0_net`` then leaves M7 over ``u_rf_plane_a2`` and runs on M5 at x = 432.05 um from y = 20.6 to
49.9 um, 13 new stray segments in one place, so the strays rise from 72 to 79. Its M7 guide is the gcell column from
x = 432.06 to 432.63 um, and the keep-outs of the lattice's column pair at 432.272 and 432.528 um cover 432.17 to
432.63 um of it. That leaves one M7 track inside the guide (x = 432.08 um), 64 nm from a reserved track.

S gives every one of the 23 pieces between the register files a clear track, and the 10 strays in them go, so the
rule report falls to 69 with the grid connected and no shape under double spacing. The mean drop rises by 0.02 mV at
VDD and 0.01 mV at VSS over R, since S removes 24 more stacks than R and adds 284. Of its 59 sorted strays, 18 lie
in the 5 pieces over and between the memories, 5 more over macros, 4 along stack columns and 32 elsewhere. Thirteen
of the 59 belong to the M5 run of ``clock_tree_1_1_0_net`` that K started.

T gives ``clock_tree_1_1_0_net`` a second gcell column beside the register file's column pair, and its M5 run over
``u_rf_plane_a2`` goes with all 13 segments. The rule report falls to 60 strays, again with the grid connected and no
shape under double spacing, and the trunk's wire moves from M5 to M7 (M5 734 to 623 um, M7 5,782 to 5,901 um). Of the
10 new strays, 6 lie at x = 173 to 176 um in the piece without a clear track between ``u_ram_ey0`` and
``u_ram_ey1``, where S had 3, so 21 of T's 53 sorted strays now lie in the 5 pieces over and between the
memories.

What failed or went unchecked: every route peaked at 12.2 to 12.5 GB, over the 8 GB that the machine's other runs
leave for an experiment, and neither 3 threads in place of 4 nor fewer allocation arenas changed that. A first start
of R on 4 threads and one of K on 4 threads were stopped for that reason, and their results are not used. The rail
rows were not tried on a whole-design detailed route. The 5 pieces over and between the memories have no clear row in
the plan and were not treated. The 25 strays of T that fall in no class were not traced.

The plan itself was also run as the hook would run it, on run 028's global-route database (``5_1_grt.odb``) with
every net and the flow's own guides (``ALONE=0 ROUTE=0``, with the second stacks and the keep-outs but without side
steps): 2,101 spans, 642 stacks removed, 2 pieces without a clear track and both supplies connected, in 3 min 48 s
and 2.7 GB. It was not routed.

Next: build the second stacks in the grid script, so that every stage and sign-off's drop see them, and put the plan,
the rail rows, the M7 keep-outs with their side steps and the grid check (stopping the stage on an unconnected shape)
into the hook before detailed routing, with the keep-outs removed again after it. Then route the whole design once,
on a machine with room for it, to see what the rail rows do to the signal nets. The pieces over the memories need a
row search wider than the four bands the plan tries now.
