030: hold repair at global routing
==================================

In run 025 the tree stage repaired hold on the placement estimate, the global-routing hook repaired slew,
capacitance and setup, and hold stayed at -67.5 ps at FF until the ECO. The extraction of the routed database then
put 2,595 endpoints under the 10 ps hold margin at FF, and the ECO added 1,003 hold buffers there. With its sizing,
the ECO changed 4,245 routed nets, its incremental router took 452 of them round congestion, and setup at SS went
from -109.8 ps before the ECO to -291.0 ps after it.

Commit d663545 moves that hold repair ahead of detailed routing. After its two setup rounds the global-routing hook
repairs hold on the guides' estimate, with the same margin and the same fallback for endpoints that the repair
leaves as the ECO, legalizes, and routes the changed nets incrementally. Detailed routing then routes the hold
buffers with every other net, and the ECO has only what the extraction adds.

Run 030 ran global routing with commit d663545's hook in a folder of its own, from run 028's clock-tree database.
The stage keys of everything before global routing are those of run 028, so only that stage ran again. The hook's
lines::

    yee_tile: round2: setup 0.1 ps, tns 0.0 ns at SS, hold -67.5 ps at FF, 0 slew and capacitance violators
    yee_tile: hold: 885 endpoints under the 10 ps margin before repair
    yee_tile: hold: 989 cells from repair, 0 buffers in front of 0 endpoints that it left
    yee_tile: hold: 3 cells moved beyond 10 5 um
    yee_tile: hold: setup 0.3 ps, tns 0.0 ns at SS, hold 6.5 ps at FF, 17 slew and capacitance violators
    yee_tile: hold: 0 of 587 trunk nets with a guide over 3 um on M2 to M5
    yee_tile: hold: 8 endpoints under the 10 ps margin after repair

The hold repair took 17 minutes (``Inserted 989 hold buffers``), and the stage 83 minutes against run 028's 58.
Global routing ended without overflow (27.7% of all layers, M6 37.5%).

Detailed routing of this database was started at 8 threads beside the release run's views, sign-off and own checks,
and was killed (signal 9) 27 minutes in, at 60% of its pass 0, when the machine ran out of memory. Up to there it
kept pace with run 028's pass 0 (38,591 markers at 60% against 36,817). So the aim of the change, a smaller ECO, is
not yet shown.

=========================================  ==============  ==============
global routing, guides' estimate           run 028         run 030
=========================================  ==============  ==============
setup at SS after the hook                 +0.1 ps         +0.3 ps
hold at FF after the hook                  -67.5 ps        +6.5 ps
endpoints under the 10 ps hold margin      885 (note)      8
hold buffers added                         0               989
slew and capacitance violators             0               17
overflow                                   0               0
stage time                                 58 min          83 min
=========================================  ==============  ==============

Run 028's count is the one that run 030 took before its repair, on the same database.

What went unchecked: the routed database, the extraction's hold count that the ECO would meet (2,595 endpoints
under the margin in runs 025 and 028, of which the guides' estimate saw only 885 before repair), and whether the 17
new slew violators outlast the ECO's repair. The gap between 885 and 2,595 means that the ECO will still add hold
buffers, and a larger margin at this stage may be needed. Next: route commit d663545's database with the machine to
itself and compare the ECO's first round with run 028's (2,061 cells added, 4,245 nets changed).
