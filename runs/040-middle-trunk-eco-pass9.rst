040: the middle-track trunk plan in a whole-design route, and the ECO routed to its pass 9
==========================================================================================

Run 040 routes the whole design again with the trunk's span plan on the middle M6 tracks (commit 6ea237d, tried with
the trunk alone in run 039), then runs the ECO with three changes: memory pins beside the ECO's cells routed again,
wider retries after DRT-1231, and the ECO's own routing to pass 9 in place of the clean-up passes in a session of
their own.

The build
---------

A clean clone of commit 0f555b7 with a copy of run 038's build folder up to global routing (run 037's stages) ran
``make flow-route``, 8 threads. Every stage up to global routing kept its content key, and detailed routing ran again
since ``detail_route_pre.tcl`` had changed. The same clone, pulled to commit f20ca25 with ``global_route_post.tcl``
checked out at 0f555b7 (a change that only the global-route stage reads, so that its key and database stay those of
run 037), then ran ``make flow-final``: the ECO with its routing to pass 9, no clean-up passes
(``FLOW_ECO_CLEAN=0``, now the default), fill and GDS.

Detailed routing
----------------

The hook before detailed routing planned as in run 039 (2,077 spans, 567 stacks cut, both grids connected). The
router's counts after passes 0 to 5 were 59,080, 12,310, 9,461, 1,253, 607 and 421 (run 037: 59,940, 12,308, 10,080,
1,566, 713 and 519), in 84 minutes. The rule check on ``5_route.odb`` (``scripts/check_rules.tcl``, before the ECO)::

    FAIL 470 segments in all lie on M1 to M5 away from the pins
    M6: closest other shape 0.066 um (clock_tree_0_net beside via of signal wire of _061843_), double spacing 0.064 um

so rule (a) comes to 470 segments below M6 away from the pins (run 037: 837 on the same check; release 1.0: 476), with
no trunk shape closer than double spacing; rules (b) and (c) are met.

The ECO
-------

Its rounds, from ``5_4_eco.rpt``::

    5_route func       setup   -109.3 ps at SS, TNS  -6013.2 ps,   283 endpoints
    5_route func       hold     -10.5 ps at FF, TNS  -2657.9 ps,   810 endpoints
    5_route func       878 pins over the slew limit, 5 over the capacitance limit
    round1             1614 cells added, 313 resized
    round1 placed      setup    -56.0 ps at SS, TNS   -571.7 ps,    40 endpoints
    round2             0 cells added, 23 resized
    round2 placed      setup    -54.5 ps at SS, TNS   -348.8 ps,    12 endpoints
    round3             11 buffers in front of 10 hold endpoints that repair_timing left
    round3 placed      hold       8.7 ps at FF, TNS      0.0 ps,     0 endpoints
    routing            1985 nets on memory pins within 3 um of the ECO's cells (1985 had wires)
    routing            5738 nets to route, 0 without guides
    5_4_eco            attempt 1 on 5_4_eco_repaired.odb: 5738 nets to route, to pass 9
    5_4_eco            DRT-1231 on 1 pins: 5 nets on them and beside them, 5 of them had wires; routed again in a new session
    5_4_eco            attempt 2 on 5_4_eco_retry1.odb: 5743 nets to route, to pass 9
    5_4_eco            1079 router markers after pass 9 of attempt 2
    5_4_eco func       setup    -42.2 ps at SS, TNS   -848.6 ps,    56 endpoints
    5_4_eco func       hold      -1.0 ps at FF, TNS     -1.0 ps,     1 endpoints
    5_4_eco func       211 pins over the slew limit, 0 over the capacitance limit
    5_4_eco shift      setup      1.7 ps at SS, TNS      0.0 ps,     0 endpoints

The memory pins within 3 um of the ECO's cells came to 1,985 nets, far more than the two pins of run 038's stops. The first routing attempt stopped in pass 2, 50 minutes
in, on DRT-1231 at the ``SE`` pin of ``u_halo_out.u_z_queue.g_entry[7].g_gated.stored[30]`` (scan enable net
``fanout_9_bin_73_group_2_net``); no cell within 3 um of that flop was added, resized or moved by the ECO
(``5_4_eco_repaired.odb`` against ``5_route.odb``), so that stop does not fit the neighbour account of run 038's
stops. The second attempt ran passes 0 to 9 in 76 minutes: 57,763, 3,875, 2,419, 1,583, 1,466, 1,360, 1,294, 1,192,
1,135 and 1,079 markers. Passes 3 to 9 took 2,419 to 1,079, where run 035's clean-up passes 3 to 5 had taken 3,635 to
1,979 in a session of their own.

On the extraction after the ECO, setup at SS is -42.2 ps (run 038: -57.3 ps) and hold at FF misses by 1.0 ps at
``u_ram_auxz1``'s ``wd_in[79]``, from ``g_lane[0].u_lane.new_aux_z[15]`` through one hold buffer, although the
estimate after round 3 read +8.7 ps: the memory input family of run 037's miss again, now with its net routed anew.

Sign-off and own checks
-----------------------

In the same clone, ``make signoff-run SIGNOFF_ARGS=--record``, ``make views``, ``make checks`` and ``make
checks-bad`` ran side by side on the final database (closing lines in ``runs/040-signoff.txt``). The sign-off run
ends in SIGNOFF OPEN with 22 checks passed; routing, DRC, LVS, slack and electrical fail, each on the open-item list,
whose texts were still run 038's at the time. Its lock check had nothing to compare in the clone. The record check
wrote the run's figures to ``runs/signoff.csv``. ``make views`` wrote the slow, typical and fast views, and all six
(setup and hold for each corner) passed the model check.

=================================  ====================  ====================  ====================
sign-off and own checks            run 036               run 038               run 040
=================================  ====================  ====================  ====================
setup at SS, functional            -33.0 ps, 87          -57.3 ps, 66          -42.2 ps, 51
output setup at SS (``fld_data``)  -13.3 ps, 5 outputs   +0.4 ps               -7.6 ps, 5 outputs
hold at FF                         +3.5 ps               +3.2 ps               -1.0 ps, 1 endpoint
router markers, own session        1,679                 3,122                 1,079
routing findings and shorts        1,697 and 740         3,132 and 1,057       1,082 and 471
DRC, judged rules that break       12 of 15              9 of 12 (286)         10 of 13 (875)
LVS shorts between nets            38                    360                   71
slew pins at SS                    346                   132                   139
rule (a), segments and spacing     476 and 7             837 and 15            474 and 3
=================================  ====================  ====================  ====================

``make checks`` passed scan shift (16 chains, 25,022 flops), the four-state reset check, the clock check, the SLVT
share (12.5% of 115,471 standard cells) and the starting utilization (52.07%), and failed the rule check on rule (a)
only (``runs/040-rules.txt``): 474 segments below M6 away from the pins, against 470 on the database before the ECO,
and three trunk shapes on M6 at 32 nm from a neighbour (two supply straps and one signal wire of the ECO,
``net23135``). ``make checks-bad`` passed.

What failed or went unchecked
-----------------------------

* The layout is not as good as release 1.0 on every figure: setup at SS (-42.2 against -33.0 ps), hold at FF
  (-1.0 ps at one memory input, met in release 1.0 and run 038) and the LVS shorts (71 against 38) are worse, and
  one of the shorts joins VDD and VSS.
* The hold miss at ``u_ram_auxz1``'s ``wd_in[79]`` was not in the ECO's estimate after its third round (+8.7 ps); the
  memory nets that the ECO routes again are timed on their old extraction until the routing is done, which is one
  way such a miss can pass the estimate; that was not traced.
* Why the router finds no access point at scan-enable pins in an ECO session (runs 031, 038 and 040) was not traced;
  each such stop costs a routing attempt of up to 50 minutes.
* The rule (a) segments (474) are near release 1.0's (476), far above the 289 of the trunk routed alone (run 039):
  the signal nets take the other segments' tracks, and which ones was not traced.
