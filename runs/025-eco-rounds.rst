025: full run with the ECO's two rounds
=======================================

Run 025 is ``make signoff`` in a clean clone, 8 threads throughout. It reused run 023's build through placement,
whose inputs had not changed, and ran from the clock tree on with commit 3339f61, where the clock tree names each
buffer's output net apart from the buffer. The ECO stage was stopped in its repair and started again with commit
9812dd5 (the ECO's incremental routes with the whole capacity of M2 to M5, and a second round against the new
guides, run 026), so every stage from the ECO on is that commit's. The later commits change documents only, so the
build is the one that commit 9812dd5 makes.

Clock tree, global and detailed routing
---------------------------------------

The tree repeats run 023's balance (last nodes 245 ps with a spread of 22.5 ps, taps 268/32.7 ps, leaves 286/48.1
ps), and after its repair the placement estimate gave setup -21.9 ps (TNS -133 ps) at SS and hold -68.5 ps at FF,
as in run 023. The renamed nets change the order in which later stages meet them, so global and detailed routing
came out a little different from run 023's::

    yee_tile: before: setup -40.5 ps, tns -2.9 ns at SS, hold -67.5 ps at FF, 2671 slew and capacitance violators
    yee_tile: round1: setup 0.1 ps, tns 0.0 ns at SS, hold -67.5 ps at FF, 1 slew and capacitance violators
    yee_tile: round2: setup 0.1 ps, tns 0.0 ns at SS, hold -67.5 ps at FF, 0 slew and capacitance violators
    yee_tile: round2: 0 of 587 trunk nets with a guide over 3 um on M2 to M5

Global routing ended with no overflow (48 minutes with the hook). Detailed routing (62 minutes, 24.3 GB) left
62,494, 13,213 and 11,089 markers after its passes 0 to 2 (run 023: 62,705, 13,335 and 10,501).

ECO
---

The ECO took 59 minutes, 29.6 GB at its peak. Its summary (``5_4_eco.rpt``)::

    5_route flow       setup   -109.8 ps at SS, TNS -10938.9 ps,   437 endpoints
    5_route flow       hold     -68.2 ps at FF, TNS  -2375.8 ps,   282 endpoints
    5_route flow       980 pins over the slew limit, 5 over the capacitance limit
    5_route            11089 router markers
    round1             2061 cells added, 89 resized
    legalization       2150 cells placed or moved, 23 of them beyond 10 5 um
    routing            4245 nets changed (2184 had wires)
    guides             4245 changed nets, 133445 um of guides, 452 detours
    round1 guides      setup      0.3 ps at SS, TNS      0.0 ps,     0 endpoints
    round1 guides      hold     -32.4 ps at FF, TNS   -677.3 ps,    70 endpoints
    round2             62 cells added, 0 resized
    round2 guides      setup      0.3 ps at SS, TNS      0.0 ps,     0 endpoints
    round2 guides      hold     -32.4 ps at FF, TNS   -530.2 ps,    54 endpoints
    5_4_eco            12226 router markers
    5_4_eco func       setup   -291.0 ps at SS, TNS -12489.5 ps,   264 endpoints
    5_4_eco func       hold       1.2 ps at FF, TNS      0.0 ps,     0 endpoints
    5_4_eco func       502 pins over the slew limit, 3 over the capacitance limit
    5_4_eco shift      setup      1.5 ps at SS, TNS      0.0 ps,     0 endpoints
    5_4_eco shift      hold       1.2 ps at FF, TNS      0.0 ps,     0 endpoints

The hold repair found 2,595 endpoints under its 10 ps margin (run 023: 187) and added 1,003 hold buffers, so this ECO
changed three times as many nets as run 023's.

=====================================  ==============  ==============
ECO, by the flow's own extraction      run 023         run 025
=====================================  ==============  ==============
setup at SS before                     -111.1 ps       -109.8 ps
setup at SS after                      -438.2 ps       -291.0 ps
TNS at SS after                        -26.5 ns        -12.5 ns
hold at FF after                       -1.6 ps         +1.2 ps
pins over the slew limit after         670             502
router markers after                   11,053          12,226
=====================================  ==============  ==============

Hold is met and the slew misses fell by a quarter, but setup is still lost in the ECO, and the second round's
estimate (+0.3 ps) did not foresee it. The worst path starts at the stencil's ``lane_lower1[151]`` register, whose
output now feeds a repair buffer (``wire22106``) with 56.7 fF and 745 ps of slew, and ends at a lane's
``stage_half`` register. The register's output net spans 37 um between its pins, and its guides after the ECO sum to
417 um, so the incremental router still detours some changed nets with the whole capacity, and the estimate of the
guides does not carry that detour into the repair's timing. That second point is not understood yet. The next step is
a repair that reads the extraction after the ECO's own detailed routing (a second ECO pass on ``5_4_eco.odb``), or a
bound on the guides of the changed nets before detailed routing.

Final stage, views and sign-off
-------------------------------

The final stage wrote the GDS at 16:00, 3 hours 30 minutes after the tree stage started, including the ECO's restart.
``make views`` then stopped at the model check of the typical hold view, and ``make -k views`` built the rest after
the sign-off had started. The check fails in the typical and fast hold views on one arc, by 0.02 and 0.2 ps beyond
its bound::

    FAIL out hold of hout_data[73]: slack 178.6 ps by the block, 158.6 ps by the model (-20.0)
    check_model: yee_tile_typical_hold (hold view) 1 failures
    FAIL out hold of hout_data[73]: slack 150.7 ps by the block, 130.5 ps by the model (-20.2)
    check_model: yee_tile_fast_hold (hold view) 1 failures

The rule report of the routed database (``runs/025-rules.txt``) fails rule (a) with 736 trunk segments on M1 to M5
away from the pins and 123 trunk shapes closer than double spacing, and meets rules (b) and (c). Run 023's signal
net on a reserved M6 track is gone.

``signoff run`` (``runs/025-signoff.txt``) ends in SIGNOFF FAIL: routing, DRC, LVS, slack and electrical stay open,
and the record check fails on setup slack and wire length against run 021's record. Clocks, IR and every other check
pass, the lock check included.

=====================================  ======================  ======================
sign-off                               run 023                 run 025
=====================================  ======================  ======================
setup at SS, func (ps)                 -454.3                  -291.0
setup at TT, func (ps)                 -292.3                  -63.1 (output)
setup at FF, func (ps)                 -216.0                  +5.8
hold at SS / TT / FF (ps)              +8.1 / +3.6 / -9.0      +15.9 / +15.4 / +1.2
output setup at SS (ps)                -23.4                   -176.1
slew pins over the limit at SS         614                     452
router markers                         10,981                  12,166
DRC findings in judged rules           1,017                   1,133
LVS shorts                             863                     1,019
static drop, VDD / VSS                 2.23% / 1.92%           2.21% / 1.90%
port-register skew at SS (ps)          32.1                    28.6
clock slew at TT (ps)                  32.0                    30.0
cell area (um2)                        19,281                  19,381
power on the workload (mW)             214.9                   214.9
=====================================  ======================  ======================

Hold is met at every corner in both modes, and the setup miss shrank by a third, but the setup
loss is still the ECO's (-109.8 ps before it, -291.0 ps after, with the same worst path as the ECO's own figure), and
the output setup on ``fld_data`` got worse (-176.1 ps at SS through ``u_fields_buffer.g_slice[4].slice_front``),
which this record has not yet traced. The routing classes grew with the three times larger ECO. ``make checks`` on
this build passes scan shift (16 chains, 25,022 flops), the four-state reset check, the clock check (skew 65.5 ps and
insertion 305.7 ps at SS, 52.5 and 218.0 ps at FF), the SLVT share (12.1%) and the starting utilization (52.21%), and
fails the rule check on rule (a). ``checks-bad`` passes: each own check fails on its bad input. The last line of ``make signoff`` was
``signoff: failed: views signoff-run checks``.
