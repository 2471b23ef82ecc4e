016: stack pads off the M6 and M4 tracks
========================================

Run 014's marker sort put 95% of the M6 markers and half of the M4 markers within 0.3 um of the grid's strap
columns. The M6 markers sat at two offsets in each 0.27 um row: spacing faults between the track 0.169 um above a
rail and the stack pad below the next rail, and shorts on the tracks 0.034 um from a rail. The pad was pdngen's
M5-to-M6 via with 11 nm of M6 on all four sides (46 x 54 nm) plus a 54 nm patch. At that width the kit asks
72 nm to the next M6 wire, so each pad reached three of the four row tracks. On M4 the pads sat on the rail and cut
the tracks on both sides.

Fixes, all in the grid scripts (commit 8325dc9):

* After pdngen, each M5-to-M6 pad becomes the kit's VIA56 (32 nm across the wire) and each patch a 32 nm wire
  (``power_grid_post.tcl``).
* The M6 row tracks are on the rail and 0.068, 0.135 and 0.202 um above it, so three tracks pass every pad clear.
  The reserved track is the middle one (0.135 um), in the tracks, the reserved-track obstructions, the rule check and
  the integration notes.
* The core stacks put their M4 pad on the nearest M4 track (``add_pdn_connect -ongrid M4``), one track per stack.
* Placement density 0.55 instead of 0.60, since the logic had left both ends of the core empty.

The run started from synthesis on the RTL of run 014 (``build/flow-016`` in a work tree of its own, 8 threads) and
went through global routing (no overflow) and three detailed-routing passes, the same cap as run 014. The register
file stacks of commit 8325dc9 came later and are not in it.

==============================  ==============  ==============
detailed routing                run 014         run 016
==============================  ==============  ==============
markers after pass 0            79,381          71,350
markers after pass 1            29,733          18,745
markers after pass 2            28,578          16,885
M6 markers                      4,936           468
M4 markers                      7,622           4,487
M3 markers                      4,847           3,765
M2 markers                      7,469           6,192
time of the three passes        83 min          69 min
peak memory                     24.4 GB         24.2 GB
==============================  ==============  ==============

From ``flow/scripts/drc_markers.py`` on run 016's report::

    M2   Lef58EolKeepOut                 3415
    M4   Lef58EolKeepOut                 2478
    M2   Short                           1315
    M3   Lef58EolKeepOut                 1295
    M4   Short                           1260
    M2   cell rows  at a stack column     1428
    M2   cell rows  elsewhere             4764
    M4   cell rows  at a stack column     1571
    M4   cell rows  elsewhere             2916

The M6 problem is gone. M2 to M4 now hold nearly all markers, and three quarters of the M2 markers lie away from the
stacks, among the cells (end-of-line keep-outs and shorts). Pass 2 still removed only 10% of what pass 1 left, so the
cap of three passes (set when the grid blocked the router) is the next thing to lift.

Timing in this run was not judged: its RTL still had ``fld_ready`` on the clock-gate enables (global route -363.8 ps
after the repair hook, hold -157.1 ps), and it was not taken to a GDS or signed off.
