027: planned M6 spans for the clock trunk
=========================================

Run 024 showed that the grid's M6 stack pads drive rule (a)'s strays, and that removing every pad in the trunk's M6
guides (its variant C, 51 strays) disconnects the grid. Run 027 tests the fix that run 024 pointed to, on the same
database (run 023's clock-tree database with only the clock nets, 4 threads, detailed routing passes 0 to 3).
``flow/experiments/trunk_spans.tcl`` splits each trunk net's M6 run into pieces, one per strap column that it
crosses, and alternates neighbouring pieces between two rows joined by an M7 guide. For each piece it picks one free
track, never a reserved one, and removes only the stacks of that track's rail inside the piece. A choice is refused
when it would leave a rail segment with no stack, remove two neighbouring stacks of one rail, touch a bridged stack,
or bring two trunk pieces within double spacing. It then writes the trunk's guides again, checks both supplies with
``check_power_grid`` and routes. The rule report and the sort of the strays are run 024's.

Two variants were routed. In E the guides keep the 0.57 um global-routing rows and temporary M6 obstructions mark
the tracks to avoid. In R the gcell grid is rebuilt as 0.27 um rows centred on the rails, so that a guide names its
rail.

=====================================  ==========  ==========  ==========  ==========
trunk alone, after pass 3              A (024)     C (024)     E           R
=====================================  ==========  ==========  ==========  ==========
stacks removed                         0           1,829       672         675
rule (a): segments on M1-M5 off pins   712         51          268         77
sorted: within 0.2 um of a pad         601         14          173         35
router violations                      19          18          17          19
closest M6 shape to the trunk (nm)     0           66          66          0 (short)
grid check                             connected   1,249 open  connected   connected
mean drop VDD / VSS (mV)               2.91/3.11   n/a         3.45/3.53   3.46/3.53
=====================================  ==========  ==========  ==========  ==========

The worst drop of the platform's analysis stays at 11.66% (VDD) and 14.17% (VSS) in every connected variant; only
differences between these runs mean anything, since sign-off computes the drop with its own values and sources.

E did not steer the router. Its track assignment keeps wires off fixed shapes by the layer's own spacing, not by the
net's double spacing, so the tracks 68 nm from a pad look free, and the later passes keep the track it chose: only
201 of the 678 pieces that cross a cleared column stayed on their rail, and one net ran on the other rail's track
beside its obstruction and dropped to M4 under that rail's pad. With one rail per gcell row (R) the router followed
the plan: 5,695 um of the trunk's M6 on the planned tracks, 510 um elsewhere. R's 69 sorted strays are 28 at pieces
that got no clear track (rail segments between the register files with one stack a net), 15 over macros, where a
macro pin stack sat on another track of the chosen row, 7 along the register files' stack columns on M7, which also
gave four of its five shorts with the grid, and 21 not traced.

What failed or went unchecked: E and R were planned by an earlier state of the script, which split some spans wrongly
(2,610 pieces instead of 2,183); the committed script has that fixed and was not routed again. A third plan (R3,
which checks all three tracks of a row) was stopped in its pass 0 without a result. The rail rows apply to every net
in a full detailed route, which was not tried (in the trunk-alone route, R had 7,738 violations after pass 0 against
E's 4,536). The scripts repeat the library loading and trunk classification of ``trunk_alone.tcl``.

Next: plan the spans in the hook before detailed routing on ``5_1_grt.odb``, with the rail rows, the whole-row check
and the grid check stopping the stage on an unconnected shape; give each rail segment between two register files a
second stack of each net, so that those crossings get a clear track; and keep the tree's vertical edges about
0.15 um off the strap and register-file stack columns.
