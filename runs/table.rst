Flow runs
=========

Full-size design on 8 threads. Timing is at the slow corner with ideal clocks, 5% derates and the clock
uncertainty, after the setup repair on the legal placement (from 010 on in the functional mode, with ``scan_en`` at
0 as sign-off times it), except in 002 (wire-load estimate at the floorplan)
and 005 (legal placement before its repair). Hold is before the clock tree, with ideal clocks, up to run 010. From run 011 on, WNS, TNS and hold are
after the clock tree and its repair, with propagated clocks, both corners loaded and the placement estimate;
overflow is the global router's last congestion report (011 and 012 did not converge and were stopped); cell area
is after placement. Run 017 stopped after placement, so its WNS and TNS are the placement estimate. Run 016's DRC is
the router's marker count after its pass 2, as for 013 and 014. Run 019 is the ECO stage on run 018's routed
database: its WNS, TNS and hold are the repair's own figures on extracted parasitics (with the placement estimate
for the changed nets), and its DRC the router's count after its pass 1, where it was stopped. Runs 020 and 021 ran
placement, the clock tree and global routing on 4 threads, and run 021 starts from run 018's clock-tree database, so
its WNS, TNS and hold are at global routing after the repair hook and its DRC is the routing stage's count, as are
run 023's, run 028's and run 031's (8 threads throughout, from an empty build folder), run 025's (8 threads, from run 023's
placement) and run 030's (global routing again from run 028's clock-tree database). Run 024
routes the clock nets alone on run 023's clock-tree database; its DRC is the router's count after pass 3 of the
variant with the stacks in the trunk's guides removed, run 027's that of its variant R, run 029's that of its
variant T and run 032's that of the flow's own setting, without the rail rows. Run 026 is the ECO on run 023's routed database, stopped
before its detailed routing: WNS, TNS and hold are its second round's estimate (the global router's for the changed
nets, extraction for the rest), and overflow means that its incremental routing ended without congestion. Run 034
is the pin trial of its record, from an empty build folder on 4 threads; its WNS, TNS and hold are at global
routing after the repair hook. Runs 033 and 035 (8 threads, from an empty build folder) give the ECO's own timing on
the extraction after its routing, and the DRC column the ECO's router markers. Run 036 keeps run 035's stages up to
the ECO and gives the timing on the extraction after the ECO's clean-up passes, and their router markers. Run 037 (8 threads, from an empty build folder) gives the timing on the
extraction after the clean-up passes, and their router markers, as 036 does; its count comes from a second router run
in the same session, which counts the first one's markers again, and the same database counts 783 in a session of its
own (run 038 record). Run 038 keeps run 037's stages up to detailed routing and gives the same figures after its own
ECO, whose clean-up passes were left out. Run 039 routes the clock nets alone on run 037's clock-tree database as 029
does, with the middle-track plan; its DRC is the router's count after pass 3. Run 040 keeps run 037's stages up to
global routing and gives the timing on the extraction after its ECO, whose own routing runs to pass 9, and that
routing's markers. Run 041 starts global routing again from run 037's clock-tree database and stopped in it, so it has
no figures.

===  =============================================  ==============  ========  ========  =========  ========  =======  ===============
run  what it decided                                stage reached   WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC      cell area (um2)
===  =============================================  ==============  ========  ========  =========  ========  =======  ===============
001  outline from the netlist                       synthesis       n/a       n/a       n/a        n/a       n/a      15,984
002  no floorplan repair, scan_en false paths       floorplan       -127.9    n/a       n/a        n/a       n/a      15,988
003  grid against the reserved tracks               floorplan       n/a       n/a       n/a        n/a       n/a      n/a
004  own scan_en tree, placement not timing-driven  global place    n/a       n/a       n/a        n/a       n/a      n/a
005  mapper buffers out, improver off               detailed place  -1960.7   n/a       n/a        n/a       n/a      n/a
006  mapping for delay, RVT unused                  placed          -499.7    -2868.8   -96.3      n/a       n/a      18,926
007  register files on the core straps              placed          -196.7    -1857.7   -100.6     n/a       n/a      15,872
008  CI entry point, clock rule added               placed          -196.7    -1857.7   -100.6     n/a       n/a      15,872
009  two lanes, nearest the planned size            synthesis       n/a       n/a       n/a        n/a       n/a      12,768
010  selects registered near their loads            placed          -58.0     -2.4      -100.8     n/a       n/a      15,599
011  clock gates copied to the leaves               clock tree      -206      -15.4     -89.7      1,036     n/a      n/a
012  decisions from registers, pins spread          global route    -62.9     -1.9      -89.9      153       n/a      15,933
013  gates re-joined, clock rule at routing         GDS             -222.7    -14.2     -89.3      0         30,878   16,102
014  straps every 10.752 um, RTL names kept         GDS             -28.3     -0.26     -89.5      0         28,578   16,148
015  enable trees, repair after global routing      global route    -10.5     -0.09     -89.5      0         n/a      16,148
016  stack pads off the M6 and M4 tracks            detailed route  -70.2     -2.78     -90.1      0         16,885   n/a
017  port inputs registered, outline frozen         placed          -271.2    -171.4    n/a        n/a       n/a      n/a
018  rebuilt with ports and grid, signed off open   GDS             -12.8     -0.15     -70.9      0         19,657   15,329
019  ECO on 018: hold met, routing costly           ECO routing     -117.1    -49.7     +10.0      n/a       20,139   n/a
020  timing-driven placement rejected               global route    -45.6     -0.49     -89.1      6         n/a      n/a
021  global route weighs resistance, then ECO       GDS             -30.3     -0.10     -70.3      0         18,096   15,329
022  clock tree balanced level by level             clock tree      -2.6      -0.02     -70.9      0         n/a      15,329
023  release run from an empty folder               GDS             0.0       0.00      -68.0      0         10,501   15,329
024  trunk alone: M6 pads cause rule (a)            trunk routed    n/a       n/a       n/a        0         18       n/a
025  ECO in two rounds: hold met at sign-off        GDS             0.1       0.00      -67.5      0         11,089   15,329
026  ECO routes with full M2-M5 capacity            ECO global rt   0.4       0.00      -27.0      0         n/a      n/a
027  trunk spans on rail rows, grid kept whole      trunk routed    n/a       n/a       n/a        0         19       n/a
028  release run: run 025 again on a new machine    GDS             0.1       0.00      -67.5      0         11,089   15,329
029  trunk spans: M7 keep-outs, second stacks       trunk routed    n/a       n/a       n/a        0         14       n/a
030  hold repaired at global routing                global route    0.3       0.00      +6.5       0         n/a      15,329
031  hold at global routing; ECO stopped            ECO routing     0.3       0.00      +6.5       0         11,902   15,329
032  trunk spans in the flow, rail rows off         trunk routed    n/a       n/a       n/a        0         17       n/a
033  routing to pass 5, trunk spans: ECO breaks     GDS             -464.0    -63.04    -125.8     0         3,434    n/a
034  halo-out pins over their drivers               global route    -7.4      -0.01     +2.9       0         n/a      n/a
035  stack bridges; ECO in box guides               GDS             -34.1     -1.01     +3.5       0         3,635    n/a
036  ECO clean-up passes; release 1.0               GDS             -34.7     -1.02     +3.5       0         1,679    n/a
037  kit M6 grid, stepped stacks; RTL fixes         GDS             -68.0     -2.58     -0.6       0         3,656    n/a
038  ECO estimate, own-session routing              GDS             -57.3     -0.99     +3.2       0         3,194    n/a
039  trunk plan on the middle M6 tracks             trunk alone     n/a       n/a       n/a        n/a       22       n/a
040  middle-track trunk routed; ECO to pass 9       GDS             -42.2     -0.85     -1.0       0         1,079    n/a
041  estimate at 1.3 times the wire capacitance     global route    n/a       n/a       n/a        n/a       n/a      n/a
===  =============================================  ==============  ========  ========  =========  ========  =======  ===============
