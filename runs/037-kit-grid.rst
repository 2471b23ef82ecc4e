037: rule (c) on the kit's M6 grid, with the run-end and reset fixes
====================================================================

Run 037 is the first build with the reserved tracks of rule (c) on the kit's own M6 grid and with the two RTL changes
since release 1.0 (the sequencer's hold at the end of a run, commit 774dd94, and the register file's response in
core reset, commit b166794). A trial checked the new grid from the floorplan to detailed routing first, and then
``make flow-final`` started from an empty build folder in a clean clone of commit 5196195, 8 threads. It reached
detailed routing in its first session, and the ECO, the clean-up, the final stage, the views, the sign-off run and
the own checks in the next one, with the stages before them kept under their content keys.

Cause: the reserved M6 tracks lay off the kit's grid
----------------------------------------------------

Up to run 036 the flow replaced the kit's M6 grid (0.064 um pitch from 0.016 um) by four tracks in every 0.27 um
row, one on the rail for the supply stacks' pads and three clear of them, and reserved the middle one at 0.135 um.
Since 135 + 270k = 16 + 64j (nm) has no solution, none of those 514 reserved tracks lies on a kit track, and the
rule report counted against the same block-made grid, so it read "met". A chip router on the kit's grid could use
none of them.

Fix
---

The flow keeps the kit's grid on every layer and reserves every fourth track from the first on M6 as on M7 (542 of
2,168 M6 tracks, 2,169 of 8,674 M7 tracks). A pad at its rail's height falls between two kit tracks and blocks both,
and a pad near a reserved track would break rule (c), so each stack now steps on M5 from its rail or memory pin to
the nearest free M6 track and carries its M6 to M8 levels there; M6 is reserved only after pdngen, which would
otherwise drop the stacks of every rail near a reserved track. The rule report and the floorplan check take the
reserved tracks from the kit's ``make_tracks.tcl``.

Trial
-----

On the current RTL of the time, 4 threads (6 for detailed routing), in a build folder of its own:

* Floorplan: 22,443 of 22,991 stacks stepped (longest 64 nm); every pad on a free kit track and none closer than a
  pitch to another in its column; ``check_power_grid`` lists the same unconnected shapes as the row grid's floorplan
  (the memories' internal pins), none new. After the first try a stack whose V4 and V5 shared their M5 enclosure
  lost its connection to the rail (seven VSS rails at the west edge), and such stacks now get an M5 patch of their
  own.
* Rule report on the floorplan database: rule (c) met (542 M6 and 2,169 M7 tracks under their obstructions, no
  supply shape on them). On the row grid's floorplan database the same report fails rule (c): no reserved kit M6
  track has its obstruction, and 11,940 supply shapes lie on 119 of them.
* ``make check-floorplan``, ``check-floorplan-bad`` and ``flow-checks`` pass on the placed database, after the
  floorplan check's limit for supply straps on M3 to M7 was raised from 1.0 to 1.2 um: stacks cut under the M8 mesh
  are now bridged on M7 over up to 1.02 um (0.54 um on the row grid).
* Global routing: no overflow, M6 at 32.9% of its resources (the row grid had 2,055 M6 tracks and 514 reserved, the
  kit grid 2,168 and 542).
* Detailed routing: the trunk-span plan placed every piece (2,103 spans, 0 without a clear track) and cut only 109
  stacks (run 035: 614). The trial was stopped during pass 3, when run 037 reached its own detailed routing.

=================  ===============  ===============
router markers     run 035          run 037 trial
=================  ===============  ===============
after pass 0       60,880           60,418
after pass 1       12,797           12,022
after pass 2       10,125           9,682
=================  ===============  ===============

The run
-------

Run 037 proper is ``make flow-final`` in a clean clone of commit 5196195, from an empty build folder, 8 threads. The
floorplan stage stepped the same 22,443 of 22,991 stacks. Synthesis to the clock tree took 30 minutes (last nodes
245 ps, spread 23.4 ps; leaves 284 ps, spread 52.3 ps), and global routing 48 minutes, without overflow (M6 at 33.0%).
Its hook ended with::

    yee_tile: hold: setup -0.1 ps, tns -0.0 ns at SS, hold 10.0 ps at FF, 0 slew and capacitance violators

(run 035: -14.7 ps and 2.9 ps). The trunk-span plan placed all 2,103 spans and cut 106 stacks, and both grids were
connected after it. Detailed routing took 81 minutes at 23.9 GB peak:

=================  ===============  ===============
router markers     run 035          run 037
=================  ===============  ===============
after pass 0       60,880           59,940
after pass 1       12,797           12,308
after pass 2       10,125           10,080
after pass 3       1,721            1,566
after pass 4       1,006            713
after pass 5       780              519
on M6, pass 5      520              156
=================  ===============  ===============

Of the 519 markers after pass 5, 147 are on M2 (67 shorts) and 156 on M6::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     13      0     14      0     11      0      5      0
    EOL                 13      0      9      0      9      0      0      0      6      0      0
    Metal Spacing       12      0     16      0     14      0     16      0     43      0      1
    Short               67      2     14      0     16      0      5      1     52      0      0
    eolKeepOut          48      0     30      0     42      0      5      0     55      0      0

The ECO then timed the extraction of the routed database::

    5_route func       setup   -113.7 ps at SS, TNS  -5634.1 ps,   254 endpoints
    5_route func       hold      -6.1 ps at FF, TNS   -579.3 ps,   346 endpoints
    5_route func       897 pins over the slew limit, 5 over the capacitance limit

Setup is 38.9 ps worse than run 035's at the same point (-74.8 ps on 223 endpoints), with fewer slew pins (1,021 in
run 035). The worst path is the stencil's half-step select to a lane register (``u_stencil.part_half_e[0]`` to
``u_stencil.lane_lower1[40]``), through two AO21x1 cells that drive 22.6 and 29.4 fF at slews of 287 and 382 ps, with
the lane register clocked 67 ps earlier than the select. It is the family of run 035's trial worst path; only this one
path was read. The rule report (``scripts/check_rules.tcl``) on a copy of the routed database, before the ECO, meets
rule (c) on the kit's grid (542 M6 and 2,169 M7 tracks under their obstructions, no block shape on any of them) and
rule (b), and fails rule (a) with 837 trunk segments on M1 to M5 away from the pins and 14 trunk shapes closer than
double spacing (run 036's final database: 476 and 7, after its ECO and clean-up). The ECO's first round added 1,489
cells and resized 120, and its placement estimate before routing read::

    round1 placed      setup      0.8 ps at SS, TNS      0.0 ps,     0 endpoints
    round1 placed      hold     -29.4 ps at FF, TNS   -465.6 ps,    49 endpoints
    round1 placed      251 pins over the slew limit, 0 over the capacitance limit

Its second round added 71 cells. The first session ended during the ECO's routing.

The ECO again
-------------

In the next session the same build folder was back, and ``make flow-final`` in a clean clone of commit 9f04b64, whose
keyed files are those of commit 5196195, kept every stage through detailed routing and ran the ECO stage again from
its start, since it had not finished. Its rounds repeated the figures above line for line (1,489 cells added and 120
resized, then 71; placement estimate setup +0.8 ps at SS and hold -29.4 ps at FF after each round, on 49 and then
37 endpoints). The repair of the second round added only four hold buffers: its own estimate read the memory
inputs behind the worst hold endpoints (``u_ram_auxz1.u_macro/wd_in[95]`` and its neighbours) as met after a few
iterations, while the estimate that the stage reports kept them at -29.4 ps.

The ECO's routing stopped in its pass 1 with DRT-1231 on a pin that it had not touched (``SE`` of
``u_halo_in.beat_count[3][3]``), took that net's wires off and routed again from pass 0, and ended after pass 1 with
16,192 router markers (run 035: 3,635 without a stop). The stage took 80 minutes. Its timing on the extraction,
from ``5_4_eco.rpt``::

    5_4_eco func       setup    -72.4 ps at SS, TNS  -2785.8 ps,   156 endpoints
    5_4_eco func       hold      -0.6 ps at FF, TNS     -0.6 ps,     1 endpoints
    5_4_eco func       267 pins over the slew limit, 0 over the capacitance limit
    5_4_eco shift      setup      5.9 ps at SS, TNS      0.0 ps,     0 endpoints
    5_4_eco shift      hold      -0.6 ps at FF, TNS     -0.6 ps,     1 endpoints

Setup is 73 ps worse than the placement estimate of the same netlist. The parasitics of the worst path's nets are
the same in the extractions before and after the ECO to within 1% (``u_stencil.lane_slab[1]`` to
``g_lane[0].u_lane.stage_aux_half_y[19]``, -72.4 ps), and none of its cells is among those that the ECO added or
moved, so the routed wires do not explain the difference; where it comes from was not traced. That path runs from the
slab register at x = 285 um through two wire buffers west to an inverter at x = 74 um and back east through two more
to the lane at x = 329 um, about 560 um of wire, with the lane clocked 57 ps before the slab register. The failing
setup endpoints on that extraction, grouped by register family (the worst path to each of the 156;
``flow/experiments/setup_families.tcl`` on the ECO's database, which printed 32 groups, summed here by family):

===========================================================================  =========  ==========
start family to end family                                                   endpoints  worst (ps)
===========================================================================  =========  ==========
``u_stencil.lane_slab`` to the lanes' ``stage_aux_half_y``                   8          -72.4
``u_halo_out`` order queue ``read_select`` to ``g_slot[*].stored_data``      18         -69.5
``u_stencil.part_half_e`` to ``lane_lower*``, ``lane_upper*``, ``lane_own``  61         -69.0
``u_fields_buffer`` ``slice_front`` to ``fld_data``                          7          -34.1
``u_stencil.lane_curl_e`` to the lanes' ``stage_half`` and ``stage_base_y``  17         -27.2
``u_fields_buffer.flushing`` to the entries' clock-gate enables              31         -16.0
``u_core_reset_sync`` to the fields buffer's read selects and gate           9          -7.4
four other families                                                          5          -18.6
===========================================================================  =========  ==========

Each family starts at a few select registers that fan out across the die to hundreds of data registers.

Clean-up
--------

The clean-up stage (``eco_clean.tcl`` of commit 9f04b64) counted 2,871 markers after each of its passes 0 and 1 (14 and
12 minutes), on the routing that the ECO had reported with 16,192 after its own pass 1; why the two counts differ
was not traced. Two minutes into its pass 2 the router stopped with::

    [ERROR DRT-1231] Pin u_stencil.lane_current\[152\]$_DFF_P_/SI does not have access point

and the stage failed, as it was written to. The ECO's own routing already took the wires off the nets of such pins
and routed again; the clean-up now does the same, at most three attempts (commit 115a664). That changes the stage's
key, so the stage ran again from its start, with the ECO and every stage before it kept.

The second run of the stage (commit 115a664, the ECO kept) stopped at the same pin in the same pass, took that
net's wires off (``5_5_eco_clean      DRT-1231 on 1 nets, routed again without their wires (1)``) and routed again
from pass 0. Its second attempt counted 5,745 markers after pass 0, twice the first attempt's count on the same
wires less one net; the cause was not traced. From pass 3 on it repaired:

=====================  =======  =======
after pass             run 036  run 037
=====================  =======  =======
2                      3,635    5,746
3                      2,342    4,287
4                      2,089    4,063
5                      1,979    3,996
6                      1,853    3,895
7                      1,793    3,762
8                      1,702    3,687
9                      1,679    3,656
=====================  =======  =======

The 3,656 after pass 9 lie on M2 (756, 453 of them shorts), M3 (335), M4 (788, 507 shorts), M5 (366) and M6 (1,082,
633 shorts); run 036 ended with M2 and M3 clear and 1,317 on M6. The stage took 93 minutes to its database,
both attempts together. Its timing on the extraction, from ``5_4_eco.rpt``::

    5_5_eco_clean func setup    -68.0 ps at SS, TNS  -2582.2 ps,   144 endpoints
    5_5_eco_clean func hold      -0.6 ps at FF, TNS     -0.6 ps,     1 endpoints
    5_5_eco_clean func 269 pins over the slew limit, 0 over the capacitance limit
    5_5_eco_clean shift setup      6.0 ps at SS, TNS      0.0 ps,     0 endpoints
    5_5_eco_clean shift hold      -0.6 ps at FF, TNS     -0.6 ps,     1 endpoints

The final stage wrote ``6_final.odb`` and the GDS.

Views and sign-off
------------------

In the same clone, ``make signoff-run SIGNOFF_ARGS=--record``, ``make views`` and ``make checks``, then ``make
checks-bad``, ran side by side on the final database. All six timing views pass the model check, and the abstract's
own check passed (542 M6 and 2,169 M7 obstruction strips). The views' rule report stopped at once: its recipe gave
``check_rules.tcl`` neither ``PLATFORM_DIR`` nor ``YEE_ROOT``, which the report needs since it reads the kit's track
grids; the recipe passes both now.

``signoff run`` (closing lines in ``runs/037-signoff.txt``) ends in SIGNOFF OPEN: 23 checks pass, and routing, DRC,
LVS, slack and electrical fail, each on the open-item list (whose texts were still run 036's at the time; the
verdict reads only the items). The record check wrote the run's figures to ``runs/signoff.csv``.

=================================  ==========================  ==========================
sign-off                           run 036                     run 037
=================================  ==========================  ==========================
routing rule findings              1,697, and 740 shorts       787, and 328 shorts
DRC, judged rules that break       12 of 15 (M5 bends 794)     8 of 11 (M5 bends 156)
LVS shorts between nets            38 (one joins VDD and VSS)  62 (one joins VDD and VSS)
setup at SS, functional            -33.0 ps, 87 endpoints      -68.0 ps, 138 endpoints
output setup at SS (``fld_data``)  -13.3 ps, 5 outputs         -36.6 ps, 7 outputs
hold                               met (+3.45 ps at FF)        -0.6 ps at FF, 1 endpoint
slew pins at SS, TT, FF            346, 240, 276               188, 117, 188
static IR drop, VSS and VDD        2.07%, 1.76%                2.39%, 1.89%
clocks                             pass (port skew 38.7 ps)    pass (port skew 33.1 ps)
=================================  ==========================  ==========================

The DRC deck ran on 157 of the die's 784 windows, as the sign-off samples them. Its findings lie mostly beside the
register files (x = 138 to 164 um) and at x = 259 to 292 um near the north edge. The worst slew pins are the scan
enables of the fields buffer's clock-gate copies (452 ps at SS against 320 ps). The one hold miss is a memory input
(``u_ram_auxz1`` ``wd_in[33]``, -0.6 ps at FF), the family that the ECO's second round left at -29.4 ps in its
estimate.

The own checks of ``make checks`` passed on scan shift (16 chains, 25,022 flops), the four-state reset check, the
clock check (clk skew 70.4 ps and insertion at most 315.5 ps at SS, 59.8 and 256.0 ps at TT, 54.9 and 225.8 ps at
FF; estimates, since the memories' views are typical only), the SLVT share (12.3% of 115,406 standard cells) and
the starting utilization (52.07%), and failed on rule (a): 832 trunk segments on M1 to M5 away from the pins and 4
trunk shapes closer than double spacing.

``make checks-bad`` failed on the rule report's bad input for rule (c), 3 um of ``cur_ready`` on a reserved M7
track: the report read rule (c) as met. The report found the shape, but tested the dictionary that ``dict incr``
returns, rather than the layer's count, against 10, as a string, so that it listed no shape on a reserved track
while a layer had ten or fewer; only a layer with more than ten failed. The fault came in with commit f095c1e and is
mended in commit a5b0e7a. With it, ``make check-rules-bad`` passes, and ``make check-rules`` and the views' rule
report (again after commit 51c68df, which gives the recipe the kit's folder) still meet rule (c) on the final database
(excerpt in ``runs/037-rules.txt``). The earlier reports of this record that meet rule (c), on the trial's
floorplan database and on the routed database before the ECO, ran with the fault and would not have listed up to ten
shapes a layer on reserved tracks; they were not run again.

Next causes
-----------

* Setup: the failing families above start at a few select registers (``part_half_e``, ``lane_slab``, the halo
  output's ``read_select``, the fields buffer's ``flushing``) whose nets cross the die; the lanes are also clocked
  about 60 ps before the stencil's registers. Copies of those registers next to their loads, or useful skew on the
  lanes' leaves, are the candidates; neither is tried here.
* Routing: the clean-up's second attempt began from twice the first attempt's markers and ended with 3,656, against
  run 036's 1,679 from a restart-free ECO. The DRT-1231 stops of both the ECO and the clean-up are on scan or
  control pins next to cells that the ECO moved in; where a stop can be foreseen was not studied.
* Hold: one memory input misses by 0.6 ps at FF; the ECO's second round left that family in its own estimate.
