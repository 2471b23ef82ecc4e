028: release run on a new machine
=================================

Run 028 is ``make signoff`` in a clean clone of commit 95f9b24 with an empty build folder, 8 threads throughout, on
a machine with no earlier build. Its flow scripts are those of run 025's build (commit 3339f61 through detailed
routing, commit 9812dd5 from the ECO on), so it is the release run of that build and shows whether the build
repeats from committed files alone. It does, stage by stage.

Flow
----

Synthesis, floorplan, placement and the clock tree took 30 minutes. The tree repeats runs 023 and 025 (last nodes
balanced at 245 ps with a spread of 22.5 ps, taps 268/32.7 ps, leaves 286/48.1 ps), and the global-routing hook
repeats run 025 line for line::

    yee_tile: before: setup -40.5 ps, tns -2.9 ns at SS, hold -67.5 ps at FF, 2671 slew and capacitance violators
    yee_tile: round1: setup 0.1 ps, tns 0.0 ns at SS, hold -67.5 ps at FF, 1 slew and capacitance violators
    yee_tile: round2: setup 0.1 ps, tns 0.0 ns at SS, hold -67.5 ps at FF, 0 slew and capacitance violators

Global routing took 58 minutes with its hook and ended without overflow. Detailed routing took 86 minutes (peak
24.3 GB), against run 025's 62, because a second flow run, a trunk study and the CI flow shared the cores. Its
report holds 11,089 markers, as run 025's does. The ECO stage (69 minutes with its four timing sessions) then read the same extraction and made the same
changes as in run 025::

    5_route flow       setup   -109.8 ps at SS, TNS -10938.9 ps,   437 endpoints
    5_route flow       hold     -68.2 ps at FF, TNS  -2375.8 ps,   282 endpoints
    round1             2061 cells added, 89 resized
    routing            4245 nets changed (2184 had wires)
    guides             4245 changed nets, 133445 um of guides, 452 detours
    5_4_eco            12226 router markers
    5_4_eco flow       setup   -291.0 ps at SS, TNS -12489.6 ps,   264 endpoints

The final stage wrote the GDS 4 hours 11 minutes after the start.

Views and own checks
--------------------

``make views`` stopped at the model check of the typical hold view, on the same arc and by the same margin as in run
025::

    FAIL out hold of hout_data[73]: slack 178.6 ps by the block, 158.6 ps by the model (-20.0)
    check_model: yee_tile_typical_hold (hold view) 1 failures

The slow setup and hold views, the abstract with its reserved tracks, the netlist and the slow SPEF were built and
checked. The rule report repeats run 025's: rule (a) fails with 736 trunk segments on M1 to M5 away from the pins
and 123 shapes closer than double spacing, and rules (b) and (c) are met.

The own checks were also run on the final database beside the sign-off, into a folder of their own, and give run
025's figures: scan shift through 16 chains and 25,022 flops, the four-state reset check, the clock check (skew 65.5
ps and insertion 305.7 ps at SS, 56.4 and 247.5 ps at TT, 52.5 and 218.0 ps at FF), SLVT on 12.1% of 116,927 cells
and 52.21% starting utilization pass, and the rule check fails on rule (a).

Sign-off
--------

``make signoff``'s own ``signoff run`` (``runs/028-signoff.txt``) ends in SIGNOFF OPEN: routing, DRC, LVS, slack,
electrical and the record are open, each listed in ``signoff/pending``. Run 025 ended in SIGNOFF FAIL only because the
record's miss was not yet listed there::

    SIGNOFF OPEN yee_tile (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` ran on the final database beside it, into a folder of
its own (``runs/028-release.txt``). Under the release bars every open class counts as failed, and the verdict is::

    SIGNOFF FAIL yee_tile (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures line equals run 025's in every figure (cell area 19,381 um2, wire length 1.5999e6 um, power 214.93 mW,
setup -290.99 ps, hold +1.17 ps), and its items give run 025's counts: 1,019 shorts in LVS, 252 endpoints missing
setup at SS with the same worst path, output setup -176.1 ps at SS on ``fld_data``, 452 pins over the slew limit and
3 over the capacitance limit. So the release build is run 025's, rebuilt from committed files on another machine.

What failed or went unchecked: ``make views`` hands over no typical or fast Liberty, as in run 025. When this record
was written, ``make signoff`` was still in its own checks, so its closing line is not recorded here. The same checks
run beside it on the same database (above) fail on rule (a) alone, so that line will list views, signoff-run and
checks as failed, as run 025's did. A detailed route
of run 030's database beside this run's views and sign-off ran the machine out of memory and was killed, and this
run's own processes survived it. The output setup path on ``fld_data`` was not traced.
