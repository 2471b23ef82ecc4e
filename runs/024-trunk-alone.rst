024: the clock trunk routed alone
=================================

Rule (a) failed on run 021's routed database with 893 trunk segments on M1 to M5 away from the pins, and design
review row 31 traces most of them to the grid's stack pads on M6: a double-spaced trunk wire must keep 96 nm from a
pad's centre, and the two free M6 tracks of each row lie 68 nm from the rail beside them, where the stacks of that
rail's net sit at every strap column. Run 024 tests that cause on the smallest database that shows it: run 023's
clock-tree database (``4_cts.odb``, commit d58e242) with every net except the 1,334 clock nets removed, so that no
signal wire competes for the tracks. The scripts are in ``flow/experiments``: ``trunk_alone.tcl`` routes the clock
nets (global routing with the flow's layer ranges and margins, the rule (a) spacing on the 596 nets that drive no
register clock pin, detailed routing passes 0 to 3, 4 threads), ``trunk_passages.tcl`` removes grid stacks after
global routing, and ``trunk_strays.tcl`` sorts the stray segments by their distance to the nearest M6 pad. The
routed databases were made by the same scripts before their variable was renamed (``PASSAGES`` was ``HOLES``) and
their messages reworded; the rule report and the sorting were run on them as committed.

Four variants, each routed from the same database:

* A: the grid as the flow builds it.
* B: in each M6 guide box of a trunk net, the free track that conflicts with the fewest pads is cleared, and the
  stacks of those pads are removed above M2 (599 stacks of 20,809).
* C: every stack whose pad conflicts with any free track in a trunk net's M6 guide box is removed (1,829 stacks).
* D: as C, but the stacks at either end of an M7 bridge stay (250), and along each rail segment no two
  neighbouring stacks go and at least two stay (769 more kept), so 711 are removed.

The rule report (``scripts/check_rules.tcl``) on each routed database, and the sort of the stray segments:

=========================================  ==========  ==========  ==========  ==========
trunk alone, after pass 3                  A           B           C           D
=========================================  ==========  ==========  ==========  ==========
stacks removed                             0           599         1,829       711
router violations after pass 3             19          21          18          19
rule (a): segments on M1-M5 off the pins   712         409         51          447
sorted: on M4 or M5 within 0.2 um of a     601         311         14          355
pad
sorted: over 1 um from any pad             37          45          29          38
trunk wire on M4 / M5 (um)                 636 / 632   529 / 593   444 / 514   548 / 589
closest M6 shape to a trunk wire (nm)      0 (VDD)     0 (VDD)     66          0 (VDD)
=========================================  ==========  ==========  ==========  ==========

(The sort counts a segment as off the pins when it lies more than 1 um from the bounding box of any cell on the net,
so its totals, 650, 381, 46 and 403, differ a little from the rule report's.) The leftover router violations are M2
shorts of the clock leaf wires with pins of the removed nets.

With the trunk alone, the pads reproduce four fifths of run 021's strays (712 against 893), and taking the pads
out of the trunk's guide bands removes 93% of them. The cause in design review row 31 holds.

Variant B clears one track per guide box, but the detailed router does not keep to the chosen track, so that most
of its strays still lie at pads. In one case read from its database, ``clock_tree_0_0_2_1`` runs on the rail track
itself (y = 37.53 um, from x = 71.3 to 82.2 um, in a guide box two rows tall) and drops to M4 under the VDD pad at
x = 76.688 um, while B had cleared the tracks beside other rails of the box. Variant C works, but is not a fix as it stands. The platform's drop analysis on run
023's global-route database (``trunk_drop.tcl``; only the difference between its runs means anything, since
sign-off computes the drop with its own values) gives 11.7% at VDD and 14.2% at VSS at the worst point for the grid
as built, and with C's stacks removed it stops on 1,249 unconnected shapes: rail segments between the macros, whose
one or two columns lay in a trunk guide band, lose every stack, and M7 bridges lose the stack they lead to.
Variant D keeps the grid connected, leaves the worst drop where it was and raises the mean drop from 2.9 to 3.3 mV
at VDD and from 3.1 to 3.4 mV at VSS (on run 023's global-route database, with the same rule, 710 stacks). But with
half of the conflicting stacks kept, the router again finds no straight path at most crossings, and 447 strays
remain. A fix therefore has to decide the trunk's horizontal spans itself, one track per span, clear only the stacks
on that track's rail, and spread the crossings of neighbouring spans over different rails.
