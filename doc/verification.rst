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

In the runs without port gaps the bench also checks the pace of every E sweep. The specification lets the read front
wait, with every port ready, only in the first plane (where the outgoing link is crowded) and in the last plane until
the incoming +z face is staged. So from word 33 on, each fields beat must follow the one before by exactly
4 / LANES cycles. The last plane is checked only when the +z face was complete by word 192.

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
       clear and a new run from step 1
   * - ``apb_reset``
     - ``presetn`` in mid-sweep during an access, a START cut by the reset that must run exactly once, an access in
       the first cycle after it, both resets together
   * - ``abort``
     - aborts in the E and in the B half step, beats offered in flush, restarts checked from step 1, a clear
   * - ``registers``
     - reset values, unlisted addresses, strobes, reserved bits, clamped depths, read-only and write-one-to-clear
       registers, commands in every state, configuration writes while running

The read-to-link bound of 12 cycles cannot be seen at the ports, because the reads are inside. The RTL therefore
carries its own assertion (``read_to_halo_bound`` in the halo output unit), fed by a cycle stamp that travels with
each word. That logic exists only for the assertion and synthesis removes it. The memory wrappers assert that no
single-port macro gets a read and a write in one cycle.

The periphery modules also have unit benches (``tests/unit``), run in Icarus and Verilator: the memory wrappers
(write, overwrite, read back), the clock gate and synchronizer, the update lane against a reference function on
random operands, and the APB bridge with the register file through each reset alone, both together, and an access
in the first cycle after each.

Results
-------

Figures are from the RTL of commit 33bf016 and the bench as committed, through ``signoff run --only
lock,design,bench,coverage,mutants``, which CI also runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 runs pass; 1,056 cycles a step at two lanes (limit 1,112)
   * - coverage
     - 99.9% of lines (882 of 883) and 99.3% of branches (434 of 437), with no exclusion
   * - mutants
     - 27 of 30 caught over all modules (one more set aside by the tool), 19 of 20 in control logic

The uncovered points are the sequencer's ``default`` state arm (``yee_sequencer.sv`` line 384), which no legal state
reaches, and the last arms of the lane's auxiliary differences (``yee_update_lane.sv`` lines 166 and 169), taken
only for a slab word with neither half step selected, which the sequencer never issues.

Surviving mutants
-----------------

Four mutants survive (two of them are one change, drawn twice), and the tool sets one more aside by its rule for
unused reads.
Each was analysed against the interface description.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no run fails
   * - ``!discarding`` inverted in the next count of the current buffer
     - after a word takes its beat from a full buffer, ``cur_ready`` rises one cycle later than it should
     - the buffer still holds the beats of the next words, so no issue waits. The bench cannot see the lost cycle,
       because the interface gives no cycle at which a consumed beat frees room
   * - a constant bit in ``promise_if_held`` inverted
     - the latency promise reads 8 instead of 0 when nothing is promised
     - no port differs from the unmutated design in any run, nor with ``hout_ready`` gaps of 1 to 60% (tried once
       outside the bench). The value is evidently not used while the promise is zero
   * - lost reset of the field write enable (two draws)
     - a field macro may be written in the first cycle of a core reset
     - the memories hold no defined content across a core reset, and software clears before a start
   * - an auxiliary read enable stuck at 1 (set aside)
     - extra reads of an otherwise idle auxiliary macro
     - a write still takes precedence and the extra data is never used

None of these changes anything that the interface defines, by the reasoning above, which was not proved by a tool.

The mutant in which the face count of ``u_halo_in`` takes a beat of any face as its own used to survive. At the
ports, the last plane of an E sweep loses a cycle now and then while x beats land, as if the +z face were still being
staged. That cost only 5 cycles a step, well inside the budget, so no run failed until the pace check above was
added. It now fails nine runs. In ``router_ahead`` the held +x burst stops the last plane for 42 cycles, while the
unmutated design keeps its pace and takes 1,050 cycles a step. The budget alone cannot catch it there (1,093 cycles),
because the budget leaves 56 cycles over the lockstep step and the burst must end in time for the unmutated design.
