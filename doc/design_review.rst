Design review
=============

The plan of the tile was reviewed before any design work by reviewers who had only the requirements and the plan, and
a second set of cases came from a later reading of the plan. Each row is a failing case that held for the plan, its
severity, the fix that the specification makes, and the test or run of this repository that covers it. Bench runs are
named by their plusargs (``+test=NAME``). A row whose cover is not run yet says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An x-face beat of four cells waits for four rows (12 cycles) before the pack and reaches the link 18 or more
       cycles after its read.
     - serious
     - One x cell per beat (64 bits used), 64 x beats a face. The first plane then stalls about 12 cycles, inside the
       step budget.
     - RTL assertion of the 12-cycle read-to-link bound in every bench run
   * - 2
     - A corner word makes three beats in one cycle, and with a 12-cycle path to the pack the third leaves at 14.
     - serious
     - Read-to-link path of 7 cycles. The sequencer issues a word only when all its beats still leave within the bound.
     - the same assertion in ``slabs`` (both slabs 4 deep, one closed x side)
   * - 3
     - With Eyx and Ezx in one single-port macro, a slab word needs two reads and two writes in one cycle.
     - serious
     - Auxiliaries split by component (a y pair and a z pair), one access per macro per slab word.
     - ``slabs`` against the model, and the wrapper assertion of one access per cycle
   * - 4
     - After a start the first B half step waits for faces that no tile has sent, or reads uninitialized buffers. The
       same after a clear or an abort.
     - serious
     - A halo-only pass before the first B half step after a reset, clear or abort.
     - ``abort``, checked against the model from step 1 after a clear and after an abort
   * - 5
     - A 40-cycle ``fld_ready`` stall right after a face word is read freezes a global pipeline, and the face beat leaves
       about 49 cycles after its read.
     - serious
     - Only the read front stops. A word is issued only with its current beat held and room for the fields beats of
       every word in flight. The fields buffer is as deep as the words in flight.
     - ``port_stalls`` (random ``fld_ready`` and ``cur_valid`` gaps) with the latency assertion on
   * - 6
     - A z neighbour half a step ahead sends its plane while the last plane is still copying the staging memories,
       and with one ``hin_ready`` a held beat blocks the others.
     - serious
     - Per-face ``hin_ready[5:0]``, windows that open only when the landing place is free, staging chosen by the
       beat's face.
     - ``router`` (faces offered a half step early and others late) and ``router_ahead``
   * - 7
     - A reset of one clock domain alone makes the toggle handshake replay a held write or raise ``pready`` early.
     - serious
     - Each end follows the other's synchronized toggle in its reset, and a core-reset flag ends accesses with
       ``pslverr``.
     - ``core_reset`` and ``apb_reset``, each alone in mid-access and mid-sweep with an access in the first cycle
       after it ends
   * - 8
     - A 24 um south band holds about 7,200 um2 of cells (61% at placement, 66 to 76% after repair) with 896 signals
       across the Ey and Ez cut.
     - serious
     - Macro row moved north (south band about 30 um), 20 um channels that take part of each component's datapath,
       cross-component buses on M6 over the row.
     - placement runs 007, 010 and 013 (56% placed utilization over the core, pictures in the records); global
       routing of run 013 with no overflow; detailed routing still leaves M6 violations over the row (run 013)
   * - 9
     - A clock spine on M6 reaches the end taps about 100 ps after the centre at the slow corner.
     - serious
     - Balanced H-tree of equal M6 and M7 branches to one tap per pair.
     - runs 011 and 013 with the own clock check per corner; 203 ps of skew at SS on the global-routed database of
       run 013, a miss listed in the open items
   * - 10
     - A register file draws about 9 mA and drops about 5% through one single-cut stack.
     - minor
     - A VDD and a VSS strap across each register file, stacks of at least four cuts.
     - sign-off drop run (not run yet)
   * - 11
     - The platform's macro models OR a write into the old word and do not parse in Icarus.
     - minor
     - Own behavioural models, named in the sign-off configuration.
     - wrapper unit test (write, overwrite, read back), bench and gate simulation with those models
   * - 12
     - The plan put the macros' pins on a short side. They are on the west long side.
     - minor
     - Wording fixed. The facing pairs already assumed long-side pins.
     - none needed

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The plan's PML recursion adds the x term of the curl with one sign for every auxiliary, so Byx and Bzx (or
       Eyx and Bzx, depending on the reading) grow instead of decaying, and a model written from the same formula
       agrees with the RTL.
     - serious
     - The specification states the four increments with their signs (Eyx -dBz, Ezx +dBy, Byx +dEz, Bzx -dEy, each
       halved) and makes a slab with all coefficients off equal to the interior update exactly.
     - model self-test (zero coefficients against the interior, the By case with Ez(x+1) - Ez(x) = 8 giving +4),
       ``slabs`` against the model
   * - 14
     - After an abort, beats still in the router are taken as the first beats of the next run, and every later value
       lands in the wrong place.
     - serious
     - Abort and clear end in a flush state that takes and discards every halo and current beat until software
       releases it.
     - ``abort``
   * - 15
     - A y beat needs two writes to its single-port buffer, so queued y beats arriving one a cycle overrun a buffer
       sized for lockstep traffic.
     - serious
     - A landing queue in front of each halo buffer, and ``hin_ready`` of the x and y faces may fall between beats
       while it is nearly full.
     - ``router`` (beats of a late face offered back to back)
   * - 16
     - An APB reset alone during an access makes the request follow a stale acknowledge and circulate, repeating the
       write.
     - serious
     - In APB reset the request and its payload hold while the core runs and clear only with the core in reset too.
       After the reset no access starts until the acknowledge equals the request.
     - ``apb_reset``, and the bridge's unit bench
   * - 17
     - Whether ``hin_face`` names the sender's side or the receiver's is not stated, and the two readings deadlock at
       integration.
     - serious
     - ``hin_face`` and the index of ``hin_ready`` name the receiving tile's side, and the router swaps the sign. The
       encoding is in the interface description.
     - every bench run (the router model swaps the side)
   * - 18
     - An auxiliary read issued a cycle early meets the previous half step's last auxiliary write in one macro.
     - serious
     - No read is issued early. The auxiliary data take one more transport register and meet the lanes at the
       damping stage, and a sweep's first read follows the previous sweep's last write.
     - ``slabs`` (both slabs 4 deep across several half-step boundaries) with the wrapper assertion

Physical design
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - A clock gate with its own subtree (up to 1,088 registers under the stencil's row gate) lags the ungated
       registers by that subtree, about 150 ps, and the tree builder's balancing then delays every other register,
       so insertion reaches 360 to 490 ps at SS.
     - serious
     - The flow copies every gate until each copy drives at most 16 registers within 20 um and places it where a
       leaf buffer would stand.
     - run 011 (latency per tree variant); the own clock check per corner on run 013 (not yet within the limits)
   * - 20
     - With the gates copied to the leaves, the enables formed from ``fld_ready`` (360 ps external delay) reach about
       60 gate copies along the south edge within the rest of the cycle. Commit 33bf016 gave each of the 12 read-select
       slices its own gate on the same enable, which made the path 105 ps longer at placement (-100.0 ps in run 013
       against +5.2 ps in run 012).
     - serious
     - ``fld_ready``, ``cur_valid`` and the halo output's ready are taken into registers at their pins, and the
       fields buffer and the halo output get a second output slot for the beat that arrives meanwhile (commit
       ef976d0, 778 flip-flops). Each 64-bit slice of the outputs then got its own copy of the slot select (commit
       db26436), because one select register with 768 loads missed by 271 ps at placement in run 017.
     - the bench (cycle check of ``cur_ready``, 1,056 cycles a step); placement of run 018 (-5.2 ps at SS, no port
       path among the worst)
   * - 21
     - Over the macro row M6 is the only horizontal layer, a quarter of it reserved, and the centre column (the
       halo pair and the north pins) overflowed in global routing with the stock 20% derating on top.
     - serious
     - North pins spread at six tracks a pin, no derating on M6 and M7, 10% on M2 to M5.
     - global routing in runs 011 to 013 (overflow per iteration in the records, none left in run 013)
   * - 22
     - The global router drops the double-spacing rule from congested clock nets and restarts its iterations each
       time, so with the rule given at the tree it did not finish.
     - minor
     - The rule is assigned before detailed routing, which honours it, and the M6 to M7 range stays on the global
       router.
     - global routing of run 013 finished with no overflow; the rule report from a detailed-routed database is
       not made yet
   * - 23
     - The grid's via stacks from M9 down to the rails land a 0.120 x 0.054 um pad on M4 and M6 at each rail, where
       the row-based M6 tracks next to the rail lie 0.034 um away. With straps every 5.376 um no such track runs
       further than 5.4 um, although the global router counts it as free.
     - serious
     - Straps every 10.752 um, register files two strap pitches apart (run 014). Each M5-to-M6 pad is then drawn
       as the kit's 32 nm via, the M6 row tracks lie on the rail and 0.068, 0.135 and 0.202 um above it, the
       reserved M6 track is the one at 0.135 um, and the M4 pad of each stack sits on an M4 track (commit 8325dc9).
       Since commit f095c1e M6 keeps the kit's own 0.064 um grid, whose every fourth track is reserved, and each
       stack steps on M5 to the nearest free track of it.
     - the marker count by layer and place from ``flow/scripts/drc_markers.py`` in runs 013, 014 and 016 (98.6% of
       the M6 markers of run 013 within 0.3 um of a strap; M6 markers 4,936 in run 014 and 468 in run 016)
   * - 24
     - Each register file is fed by stacks of one or two cuts a level down to one M4 pin stripe, against the four
       cuts a level that the plan asks for, and sign-off's drop check reads 8.4% on VDD and 10.0% on VSS at the
       register files.
     - serious
     - Four more M9 strap pairs cross each register file, and each supply net reaches all eleven of its pins by
       its own stacks, 55 a net, jogged on M5 to keep the M6 track free (commit 8325dc9).
     - sign-off drop check on run 018: 2.5% on VSS and 1.9% on VDD (limit 3%)
   * - 25
     - Synthesis widened register arrays whose words are written together and named the flip-flops after the wide
       word, and its state-machine pass recoded the write-data selects of the field memories, so the sign-off
       comparison with the RTL could not pair 12,425 registers.
     - serious
     - Arrays are mapped to flip-flops before synthesis and the state-machine pass is off (commit 414f101, +405
       cells).
     - sign-off check rtl on the synthesized netlist of that commit; gate simulation of run 013's netlists
   * - 26
     - The tree builder does not balance the delay of the clock-gate copies, and it placed leaf buffers up to 141 um
       from their last-level buffer (run 014: skew 203 ps and insertion 534 ps at SS, 11,292 hold buffers).
     - serious
     - The flow builds its own H-tree from the floorplan (``flow/scripts/clock_trunk.tcl``): levels and buffer sites
       by position, taps of at most 12 leaves within 20 um, the gate copies and the memories as leaves, and the
       builder only below the taps (commit fdd3e54).
     - the own clock check per corner, extracted (run 018: skew 136.4 ps and insertion 531.0 ps at SS, against
       203.2 ps and 534.1 ps in run 014; still over the limits)
   * - 27
     - The outline followed the netlist, so that a change after the freeze moved every macro and pin (the port
       registers grew the die in run 017's first floorplan).
     - minor
     - The outline is fixed at 555.12 x 138.78 um (``YEE_DIE_SIZE``), and the utilization check compares the
       frozen outline with the limit instead (commit 351e228).
     - the utilization check and its second bad case in CI
   * - 28
     - The core reset leaves one synchronizer and must reach every register and the enables of the gate copies
       along the whole core within one cycle. With the global router's parasitics the path to the fields buffer's
       select-gate enables took 1.08 ns through 12 wire buffers (run 018, -368 ps before repair).
     - serious
     - None yet. The repair after global routing mended it in run 018. A register stage per unit, fed from the
       synchronizer and placed by its loads, would remove it if it returns.
     - sign-off timing at SS (listed in the open items while it misses)
   * - 29
     - The grid's stacks from the rails to the M9 straps pass through the M8 mesh. Under an M8 strap of the other
       net a stack's M8 pad lies inside that strap and shorts VDD to VSS; under a strap of its own net its V8 cut
       overlaps a cut of the mesh's via array. The grid checks, which look at connection only, passed, and run
       021's LVS listed VDD to VSS among its shorts.
     - serious
     - A stack whose M8 pad comes within M8 spacing of a strap loses its V8 via, and its M8 pad and V7 via unless a
       strap of its own net carries it (``power_grid_post.tcl``, commit b096d22; on run 021's floorplan 1,558 V8
       vias removed and 1,066 stacks ending on M7). A strap (0.48 um) is taller than a row, so it lies over every
       stack of one or two rails along the whole core, and those rails then floated: the flow's grid check in CI
       found 1,866 unconnected VDD and 138 VSS shapes on the placed database. Each stack that ends on M7 now gets
       an M7 wire along its column to the nearest stack of its net that reaches M9 (commit d58e242: 1,066 bridges,
       the longest 0.54 um).
     - the flow's grid check in CI; sign-off of runs 023 and 025: ir passes (2.21% at VDD on run 025), grid passes;
       LVS of run 023 still lists VDD and VSS in one group of shorted nets together with signal nets at the routing
       markers, which was not traced to its shapes
   * - 30
     - pdngen's default arrays put two V6 cuts 34 nm apart in each stack, where the kit asks 45 nm (run 021: 4,937
       findings of V6.S.1-2-3).
     - minor
     - The grid's connections use a cut pitch of 0.114 um, which leaves one cut a level from V4 to V8 in each stack
       (commit b5f1174).
     - sign-off drc of runs 023 and 025: V6.S.1-2-3 fell from 4,937 findings (run 021) to 210 and 225, still
       open; where the rest lie was not sorted
   * - 31
     - Rule (a) asks double spacing (64 nm) on the clock trunk's M6 wires. Each row has four M6 tracks: the rail's,
       where the grid's stack pads sit at every strap column, two beside it that pass those pads 36 nm away, and the
       middle one, which rule (c) reserves. So no M6 track lets a double-spaced trunk wire pass a stack column, and
       the router drops the trunk to M4 and M5 under the columns: on run 021's routed database 603 of the 894
       trunk segments on M2 to M5 away from the pins lie within 0.2 um of a strap column, where about 6% would
       by chance.
     - serious
     - The hook before detailed routing plans the trunk's M6 spans and clears one rail per strap column that a span
       crosses, keeping a stack on every rail segment, with keep-outs on the pads left beside each span and on the
       M7 stack columns; the grid script adds a second stack on the rail segments between the register files
       (commits 6261c3d and 4842b71, from runs 027 and 029).
     - the own rule report on the routed database (fails: run 025 736 strays; listed in the open items); run 024 for
       the cause; run 032 with the clock nets alone: 230 strays with the flow's setting, grid connected; no
       whole-design route yet
   * - 32
     - Pins follow the data, but the halo outputs do not: the ``hout_data`` pins lie at x = 290 to 364 um around
       the north edge's centre, while the halo-out logic that drives them is placed at x = 400 to 500 um. Their port
       buffers stand 77 um from the pins on average and 190 um at most (run 031), and the timing model, which takes
       that wire as a lumped load, reads the hold of ``hout_data[73]`` 20.2 ps early at FF.
     - minor
     - Moving the port buffers to their pins (run 031, outside the flow) cost 4,418 more repair buffers and 91 ps of
       output setup at placement, so it was not taken. The pins move instead: each 64-bit slice of ``hout_data`` is
       centred over its port multiplexers, which puts the port buffers 7.6 um from their pins on average and 41 um at
       most, with no loss of setup at placement or global routing (run 034). A placement region for the halo-out
       slots, the other way, left the placement unchanged. Not yet through the views.
     - the model check of ``make views`` (fails in the typical and fast hold views; listed in the open items)
