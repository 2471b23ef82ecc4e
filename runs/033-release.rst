033: routing to pass 5 and trunk spans with every net
=====================================================

Run 033 is ``make signoff`` in a clean clone of commit 3b687e1 with an empty build folder, 8 threads, beside the
4-thread trials of run 034. It is the first whole run of detailed routing to pass 5 (commit 84e3941) and of the
trunk spans without rail rows (commit 4842b71). It ends in SIGNOFF FAIL; release 1.0 stays run 028's build.

Flow
----

Synthesis to the clock tree took 27 minutes, with the tree of runs 028 and 031 (last nodes 245 ps, spread 22.5 ps;
leaves 286 ps, spread 48.1 ps). Global routing took 67 minutes; its hook ended with::

    yee_tile: hold: 927 cells from repair, 0 buffers in front of 0 endpoints that it left
    yee_tile: hold: setup -54.9 ps, tns -0.3 ns at SS, hold 8.4 ps at FF, 30 slew and capacitance violators

The pre-route hook planned 2,115 trunk spans, removed 645 stacks, set 1,309 M6 and 536 M7 keep-outs and found the
grids connected. Detailed routing took 103 minutes at 24.9 GB peak. Its passes 0 to 5 left 66,893, 14,119, 11,711,
3,129, 2,250 and 1,821 markers (passes 3 to 5: 13, 7 and 5 minutes); run 031 ended with 11,902 after pass 2.

The ECO read the extraction (setup -166.8 ps at SS on 530 endpoints, hold -8.3 ps at FF on 742, 1,185 slew pins),
added 1,498 cells, changed 3,356 routed nets (465 detours) and routed them to pass 1 (25,559 then 3,434 markers;
run 028: 12,226). After it::

    5_4_eco flow       setup   -464.0 ps at SS, TNS -63037.7 ps,   686 endpoints
    5_4_eco flow       hold    -125.8 ps at FF, TNS   -205.1 ps,     4 endpoints
    5_4_eco flow       593 pins over the slew limit, 5 over the capacitance limit

The worst setup path runs from ``hout_ready`` through its input buffer ``input961``, which drives 75.4 fF after
the ECO, to ``u_sequencer.promise[2]`` (a NOR2x1 at 539 ps). The hold miss is a clock arrival of 340.9 ps at FF at
``u_registers.coefficients[24]`` (175 ps at its neighbour), whose clock pin the sign-off also finds at 393.9 ps of
slew at TT. Both look like nets that the ECO's routing left long or broken; not yet traced.

Sign-off
--------

``signoff run`` (``runs/033-signoff.txt``) ends in SIGNOFF FAIL: ir (VSS 5.71%, VDD 3.76%, against 3%, at clock
leaf buffers near the north edge; run 028 passed) and clocks (two clock pins over the 60 ps slew limit at TT) fail;
routing, drc (3 of 15 rules pass), lvs (419 shorts; run 028: 1,019), slack (setup -464 ps at SS, output setup -110
ps on ``fld_data``, hold -125 ps), electrical (525 slew pins at SS) and record are open. ``make signoff`` ended with
``signoff: failed: signoff-run checks``; the own checks failed on the clock check.

The IR failure is new with the trunk spans' 645 removed stacks and is the likely cause; it is not yet traced. What
was not done: no trace of the ECO's two broken paths, no reading of the rule report or of the views' model check,
and the closing figures were not written into the README's table, which stays run 028's.
