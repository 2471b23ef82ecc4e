Verification
============

The tile is verified against a bit-exact reference model in Python (``model/yee_model.py``), written from the
specification. The model computes one tile in a periodic single-tile domain, or with a closed x side, including
the PML auxiliaries, the current and every halo beat in the interface's format and order.
``model/make_cases.py`` writes the vectors that the testbench reads (``tests/cases``). The model has its own
self-test (``tests/model``), which also holds the cases of the design review: a slab with every coefficient off
equals the interior update, and each auxiliary increment has the sign of its update equation (Ez(x+1) - Ez(x) = 8
gives Byx + 4).

Testbench
---------

``tb/yee_tile_tb.sv`` was written from the specification, not from the RTL. It sees only the ports. Every run
checks every fields beat and every outgoing halo beat (face, data and order) against the model, checks that a valid
holds until its transfer, that ready and valid outputs are low in reset, that ``hin_ready`` of a face is low outside
its window and never high on a closed side, and that the flush state takes every beat. The router model swaps the
side of every face as it forwards it. The bench reads the lane count from the ``LANES`` register.

``+test`` may name several tests separated by commas, which run in turn, each from its own power-on reset. The
sign-off allows twelve runs, so ``run_end`` runs after ``abort`` in one of them.

In the runs without port gaps or held ports the bench also checks the pace of every E sweep. The specification lets
the read front wait, with every port ready, only in the first plane (where the outgoing link is crowded) and in the
last plane until the incoming +z face is staged. So from word 33 on, each fields beat must follow the one before by
exactly 4 / LANES cycles. The last plane is checked only when the +z face was complete by word 192.

In the runs without fields gaps the bench also follows the current buffer cycle by cycle. It counts every beat that
transfers, takes a word's beat out five cycles before that word's fields beat transfers, as the interface fixes, and
checks that ``cur_ready`` is high exactly while fewer than seven beats are held. The departures are known only from
the fields beats, so the check runs seven cycles behind the port. It is off from an abort, a flush or a core reset
until the next run starts with an empty buffer. Only the two-lane build is simulated, so the five cycles are checked
for two lanes alone. A stage added between the lanes and ``fld_data`` moves this figure, and the interface and the
bench's ``CURRENT_FREE_CYCLES`` must then change together.

.. list-table::
   :header-rows: 1

   * - run
     - adds
   * - ``workload``
     - five periodic steps with the link always ready; prints ``FIGURE step_cycles`` (the longest step between the
       first fields beats of consecutive steps) and ``FIGURE lanes``, and fails a step over 2,048 / LANES + 88
   * - ``slabs``
     - both slabs 4 deep, -x side closed, non-zero coefficients; a STOP, narrower slabs, two more steps
   * - ``port_stalls``
     - random ``fld_ready`` and ``cur_valid`` gaps in mid-sweep
   * - ``link_stalls``
     - random ``hout_ready`` gaps on the slab case
   * - ``slab_stalls``
     - every kind of gap and a late neighbour, on the slab case
   * - ``router`` (two seeds)
     - faces offered a half step before their window opens, others 100 to 250 cycles late
   * - ``router_ahead``
     - every face but +x offered before its window, so each half step starts with a burst of early beats. The
       router holds the +x face back and sends it in one burst from the sender's -x beat 52 on (63 - 5.5 LANES),
       which lands over the last plane and ends when the face would have ended in lockstep. Fails a step over the
       budget
   * - ``core_reset``
     - ``rst_n`` in mid-sweep during an access, an access during the reset and in the first cycle after it, a
       clear and a new run from step 1, then a clear cut by ``rst_n`` and a run from what it left (below)
   * - ``apb_reset``
     - ``presetn`` in mid-sweep during an access, a START cut by the reset that must run exactly once, an access in
       the first cycle after it, both resets together
   * - ``abort``
     - aborts in the E and in the B half step, beats offered in flush, restarts checked from step 1, a clear
   * - ``run_end``
     - runs whose last output beats wait for ready after the last sweep: ``fld_ready`` low from the 250th fields
       beat of a one-step run, ``hout_ready`` low for the last halo beat of a step that a STOP ends, of a halo-only
       pass that a STOP ends and of an E half step of the slab case (a -y beat). While they wait, ``STATUS`` must
       show run and a CLEAR must be refused. Ready returns 300 cycles later, and every beat must arrive
   * - ``registers``
     - reset values, unlisted addresses, strobes, reserved bits, clamped depths, read-only and write-one-to-clear
       registers, commands in every state, configuration writes while running

The read-to-link bound of 12 cycles cannot be seen at the ports, because the reads are inside. The RTL therefore
carries its own assertion (``read_to_halo_bound`` in the halo output unit), fed by a cycle stamp that travels with
each word. That logic exists only for the assertion and synthesis removes it. The memory wrappers assert that no
single-port macro gets a read and a write in one cycle.

The end of ``core_reset`` checks that a core reset writes no memory. After two steps from a clear, copy 0 of every
memory holds step 2 of the periodic case. The bench writes CLEAR, pulls ``rst_n`` low right after the write has
ended, and then starts one step without a clear. The zero words from address 0 up are read from the -z face of the
halo-only pass, and every beat of the -x, -y and -z faces must be zero below that address and step 2's value above
it. Then the B of the new step at each word of the first plane above the zero words (z = 0, y < 7) must equal step 3
of the model. Such a word takes its operands only from itself and from words above it, so it sees exactly what the
memories kept. The +x neighbour of lane 3 in the last word of a row wraps to the start of the row, so that cell's By
and Bz are left out. The check needs the cut between words 1 and 27, and fails otherwise. In the committed bench the
reset cuts the clear after 17 words.

That check sees only what a later read shows. A write that is overwritten before any read, such as one into a copy
that is not the latest, leaves nothing at the ports, so an extra bench checks the writes at the macros. It is the same
bench with ``tb/yee_tile_write_check.sv``, which binds a small checker to the macro modules ``fakeram_256x128`` and
``fakeregfile_32x46``. Binding by module type finds all 24 macros both in the RTL and in the flattened netlists of the
mutant runs, where the instance paths differ. Each checker counts the rising edges of ``clk`` with ``rst_n`` low. It
fails a write from the fourth such edge on, and after the reset until the next write to ``CTRL``. The first three
edges are allowed because ``rst_n`` passes two synchronizer flops and the write enables are registered behind them.
With ``+write_check`` the bench also fails unless all 24 checkers have reported in, so a bind that matches nothing
cannot pass. The extra bench is set up in ``signoff/yee_tile.toml`` and runs ``core_reset`` and ``apb_reset``. The
design rules of ``signoff`` keep ``bind`` out of the design's own bench, which sees only the ports. The extra bench
therefore counts for coverage and mutants, but not at a release.

The same extra bench binds ``tb/yee_tile_response_check.sv`` to the register file. The bridge takes
``response_data`` and ``response_error`` two ``pclk`` edges after the acknowledge toggle, and hears of a core reset
two ``pclk`` edges after the core does. A response that changes in reset can therefore be taken while it changes,
which RTL simulation cannot show, because a flop there has no setup window. The checker fails any change of the
response at a ``clk`` edge in core reset while the acknowledge equals the synchronized request. Only the edge that
swallows a pending request, which also toggles the acknowledge, may change it. ``core_reset`` resets the core just
after it has performed a ``STATUS`` read, and ``apb_reset`` just after a write. A third run of ``core_reset``, with a
``clk`` period of 0.9 ns, moves the reset onto the edge at which that read is still pending, so the reset swallows
it. Whether that happens depends only on the phase of the two clocks, so this run gives ``+response_swallow`` and
fails unless some request is swallowed. The mutant runs flatten the design and leave no register file to bind to,
so this checker counts for coverage alone.

The periphery modules also have unit benches (``tests/unit``), run in Icarus and Verilator: the memory wrappers
(write, overwrite, read back), the clock gate and synchronizer, the update lane against a reference function on
random operands, and the APB bridge with the register file through each reset alone, both together, and an access
in the first cycle after each. That bench also holds the response check above, and it requires a read that the
core performed just before a core reset, with its acknowledge a ``pclk`` edge ahead of the reset flag, to end with
its own data.

Results
-------

Figures are from commit db811c9 through ``signoff run --only lock,design,bench,coverage,mutants``, which CI also
runs. The checks added since the last synthesis have not run on a synthesized netlist (gatesim). The write check has
run on the flattened netlist of the mutant runs only, because gatesim does not run an extra bench, and the response
check on the RTL only.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 runs pass, and the 3 runs of the extra bench; 1,056 cycles a step at two lanes (limit 1,112)
   * - coverage
     - 99.9% of lines (905 of 906) and 99.3% of branches (440 of 443), with no exclusion, and the same with the
       design's own bench alone
   * - mutants
     - 29 of 30 caught over all modules (one more set aside by the tool), 20 of 20 in control logic. The design's
       own bench alone catches 29 of 30 and 19 of 20

The uncovered points are the sequencer's ``default`` state arm (``yee_sequencer.sv`` line 393), which no legal state
reaches, and the last arms of the lane's auxiliary differences (``yee_update_lane.sv`` lines 166 and 169), taken
only for a slab word with neither half step selected, which the sequencer never issues.

Surviving mutants
-----------------

The draw comes from the text of each expression, so it moved a little with the RTL since commit 92a8fc2. On that
RTL the current-buffer check and the cut clear took the bench from 27 to 29 of 30. On the current RTL the write check
of the extra bench catches the last survivor of the control draw:

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - all modules
     - control logic
   * - 92a8fc2, before the current-buffer check and the cut clear
     - 27 of 30
     - 19 of 20
   * - 92a8fc2, with them
     - 29 of 30
     - 19 of 20
   * - current, the design's own bench
     - 29 of 30
     - 19 of 20
   * - current, with the extra bench
     - 29 of 30
     - 20 of 20

.. list-table::
   :header-rows: 1

   * - mutant (current draw)
     - what it changes
     - status
   * - 2: lost reset of the write enable of ``u_ram_bz0`` (Bz, copy 0)
     - that macro is written once more, at the fourth rising edge of ``clk`` with ``rst_n`` low
     - caught by ``core_reset``. A clear cut by the reset zeroes one more word of Bz than of the other memories, and
       the B of the next step shows it. The write check sees it too
   * - 99: lost reset of the write enable of ``u_ram_by1`` (By, copy 1), control draw
     - that macro is written once more, at the fourth rising edge of ``clk`` with ``rst_n`` low
     - caught by the write check in the extra bench's ``core_reset``. No port can show it. After a core reset copy 0
       is the latest, and copy 1 of By is read only at the z staging addresses 0 to 31 of the halo-only pass, after
       its +z face has written all of them, and after the first B half step has written every word. The extra write
       is overwritten before any read
   * - 24: bit 3 of the held promise's constant inverted in ``promise_if_held``
     - the latency promise reads 8 instead of 0 when nothing is promised
     - survives. Proved to change no output of the sequencer (below). The tool's own proof is undecided within its
       minute, so the tool still counts it as a survivor
   * - 18: an auxiliary read enable stuck at 1 (set aside by the tool)
     - extra reads of an otherwise idle auxiliary macro
     - a write still takes precedence and the extra data is never used

In the earlier draw, the mutant that inverted ``!discarding`` in the next count of the current buffer survived until
the interface fixed when a consumed beat frees its place. It made ``cur_ready`` rise a cycle late after a word took
its beat from a full buffer, and the current-buffer check now catches it.

The two lost resets come from the same line of ``yee_memory_control.sv`` and read alike in the tool's list, but they
hit different macros. Simulation of the clean RTL shows where the writes of a core reset end. In ``core_reset`` the
cut clear writes every field and auxiliary macro at the first, second and third edges with ``rst_n`` low. The resets
in mid-sweep of ``core_reset`` and ``apb_reset`` write the E halo buffer, some field macros and the plane delays at
the first or second edge. No macro is written from the fourth edge on in any run of the bench. The interface used to
say that writes end at the first edge, which the RTL never met. It now gives the three edges that the synchronizer
and the registered enables take, and the check holds to that. A lost reset on a write enable adds one write at the
fourth edge.

Every bench check was seen to fail on its fault. ``make bench-bad`` applies each patch in ``tests/cases`` to a copy
of the RTL and requires its run to fail: ``current_ready_late.patch`` is the ``!discarding`` mutant,
``field_write_in_reset.patch`` is mutant 2, and ``unread_write_in_reset.patch`` drops the reset of the write enable
of ``u_ram_bx1`` (Bx, copy 1), whose extra write is never read either. On that case every check of the design's
own bench passes, and only the write check fails. The same holds for the response check and
``response_change_in_reset.patch``, which lets the register file set the error response at every edge of a core
reset again. It builds one bench for each case, about a quarter of an hour each, so it stays outside CI. Its first
lines of each failure:

::

   BENCH FAIL at 1793000: cur_ready 0 at cycle 1963 with 6 current beats held
   bench-bad current_ready_late: failed as it must
   BENCH FAIL at 8196000: after the cut clear, Bz of word 17 lane 0 is cbb7a304, model ffd437d4
   bench-bad field_write_in_reset: failed as it must
   BENCH FAIL at 6368000: yee_tile_tb.dut.u_ram_bx1.u_macro.u_write_check: memory written at edge 4 of a core reset or after it with no command since
   bench-bad unread_write_in_reset: failed as it must
   BENCH FAIL at 1000: yee_tile_tb.dut.u_registers.u_response_check: response changed in core reset with no request pending: 1 00000000, was 0 00000000
   BENCH FAIL at 2843000: yee_tile_tb.dut.u_registers.u_response_check: response changed in core reset with no request pending: 1 00000000, was 0 00000169
   bench-bad response_change_in_reset: failed as it must

The count of bound checkers was seen to fail on the design's own bench, run with ``+write_check`` but without the
checker file:

::

   BENCH FAIL at 8949000: memory write check bound to 0 macros, not 24

The mutant runs cannot show the RTL assertions, because the tool mutates the RTL without them. Five assertions had
never been seen to fail: ``fields_overflow`` and ``fields_valid_slot`` in the fields buffer, ``halo_valid_slot`` in
the halo output unit, ``capture_into_full`` in the current buffer's queue and ``idle_outputs_sent`` in the sequencer.
Five more cases of ``make bench-bad`` each break the logic that one of them watches, and require that assertion to
fail. Verilator stops the run at the first failed assertion.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - run
     - assertion
   * - ``fields_buffer_short``
     - the fields buffer has 8 entries, while the sequencer still hands out credits for 10 and the two output
       slots
     - ``port_stalls``
     - ``fields_overflow``
   * - ``fields_valid_held``
     - ``fld_valid`` ignores a transfer and keeps showing the slot that has just left
     - ``workload``
     - ``fields_valid_slot``
   * - ``halo_valid_held``
     - ``hout_valid`` ignores a transfer in the same way
     - ``workload``
     - ``halo_valid_slot``
   * - ``current_room_late``
     - ``cur_ready`` leaves out the beat taken in this cycle, so one beat too many is captured
     - ``workload``
     - ``capture_into_full``
   * - ``run_end_early``
     - the last half step of a run goes to idle at the end of its drain, without waiting for its output beats
     - ``workload``
     - ``idle_outputs_sent``

::

   [1831000] %Error: yee_fields_buffer.sv:221: Assertion failed in yee_tile_tb.dut.u_fields_buffer.fields_overflow: yee_fields_buffer: B half written into a full buffer
   [1791000] %Error: yee_fields_buffer.sv:223: Assertion failed in yee_tile_tb.dut.u_fields_buffer.fields_valid_slot: yee_fields_buffer: fld_valid out of step with the slot at the port
   [832000] %Error: yee_halo_out.sv:246: Assertion failed in yee_tile_tb.dut.u_halo_out.halo_valid_slot: yee_halo_out: hout_valid out of step with the slot at the port
   [791000] %Error: yee_queue.sv:149: Assertion failed in yee_tile_tb.dut.u_current_buffer.u_queue.capture_into_full: yee_queue: capture into an entry that holds a beat
   [6099000] %Error: yee_sequencer.sv:522: Assertion failed in yee_tile_tb.dut.u_sequencer.idle_outputs_sent: yee_sequencer: idle with fields or halo beats of the run still to transfer

The first seven cases were run by target name on the RTL and bench of commit e998104, before the ``run_end`` test
and ``idle_outputs_sent`` were added, and all their patches still apply. ``response_change_in_reset`` was run alone on
the RTL and bench of commit 5a0af46, and ``run_end_early`` on those of its own commit. In the workload the last x beat
of a run is still on its way to the port when the drain ends, so even without a stall the patched sequencer shows idle
for a few cycles with a credit out. ``current_ready_late.patch`` no longer applied once the current buffer gained its
port registers, so it now makes the same fault in ``held_next``, which counts a beat popped in this cycle only while
discarding.

Known weaknesses:

* The write check lives in an extra bench, so at a release, which counts the design's own bench alone, mutant 99
  counts as a survivor again (19 of 20 in control logic).
* Gatesim does not run the extra bench, so the write check has not run on the synthesized or the final netlist.
* The response check binds only in the RTL runs. A mutant that lets the response change in reset again would
  survive, because the ports show it only through the setup window of the bridge's flops. The unit bench of the
  bridge and register file catches it, but unit benches do not count for mutants.
* The swallow run relies on the phase of ``clk`` and ``pclk`` at the ``STATUS`` read of ``core_reset``. A change in
  the timing of the bench or the RTL before that read can move it, and ``+response_swallow`` then fails the run
  until another period is chosen.

The mutant in which the face count of ``u_halo_in`` takes a beat of any face as its own used to survive. At the
ports, the last plane of an E sweep loses a cycle now and then while x beats land, as if the +z face were still being
staged. That cost only 5 cycles a step, well inside the budget, so no run failed until the pace check above was
added. It now fails nine runs. In ``router_ahead`` the held +x burst stops the last plane for 42 cycles, while the
unmutated design keeps its pace and takes 1,050 cycles a step. The budget alone cannot catch it there (1,093 cycles),
because the budget leaves 56 cycles over the lockstep step and the burst must end in time for the unmutated design.

Formal proof
------------

``make formal`` (outside CI, a few seconds) proves that mutant 24 changes no output of the sequencer.
``formal/yee_sequencer_miter.sv`` runs the sequencer beside a copy that ``formal/promise_hold.sed`` makes from the
RTL, with a held promise of zero replaced by 8, and asserts in every cycle that their outputs are equal. The
induction needs two invariants, which are asserted and proved as well: every other register is equal in both copies,
and the promises are equal or both at most 8. A word with k face beats fits while the promise is at most 11 - k, so
a promise of 8 or less lets every word issue. It also gives the pipeline floor (9 + 4 / LANES - 1, at least 9) as the
base of the next promise. So both copies take the same decisions, and the promise of the mutant goes back to the
design's as soon as a word with beats is issued.

SymbiYosys proves it by k-induction (``smtbmc`` with yices, depth 3) for two and four lanes, from a start of zeros.
The induction step holds from any state in which both copies meet the invariants, which includes every state in
which they hold the same registers, so the result does not depend on the start.
The bad case (``tests/cases/promise_hold_nine.sed``) holds the promise at 9, which stops a corner word with three
beats for a cycle. Its task leaves the invariants out and must find the outputs apart within 24 cycles, which
``expect fail`` turns into a pass of ``make formal``.

::

   SBY  7:17:48 [../build/formal/promise_hold_held_at_nine] summary:   failed assertion yee_sequencer_miter.equal_issue_valid at yee_sequencer_miter.sv:213.5-213.75 step 2
   SBY  7:17:48 [../build/formal/promise_hold_held_at_nine] DONE (FAIL, rc=0)
   SBY  7:17:48 [../build/formal/promise_hold_two_lanes] summary: successful proof by k-induction.
   SBY  7:17:48 [../build/formal/promise_hold_two_lanes] DONE (PASS, rc=0)
   SBY  7:17:48 [../build/formal/promise_hold_four_lanes] summary: successful proof by k-induction.
   SBY  7:17:48 [../build/formal/promise_hold_four_lanes] DONE (PASS, rc=0)

The proof covers the sequencer alone. The rest of the tile sees it only through its outputs, so equal outputs mean an
equal tile.
