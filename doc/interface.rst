Interface of yee_tile
=====================

``yee_tile`` advances a resident 16 x 8 x 8-cell brick of the six field components by whole time steps. It takes
current from the deposition engine, sends the new fields to the particle pusher once a step, and swaps boundary faces
with the six neighbouring tiles through the chip's halo router. Software controls it over APB. This page gives what is
seen at the ports and registers, fully enough to verify from. The arithmetic and the order of the sweeps are in the
specification (sections Sweeps and Arithmetic).

Ports
-----

Every port but the APB group, ``pclk`` and ``presetn`` is synchronous to the rising edge of ``clk``. The APB group is
synchronous to ``pclk``. Both resets are asynchronous at the pins and active low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``cur_data``
     - in
     - 384
     - clk
     - current beat (Jx, Jy, Jz of one word)
   * - ``cur_valid``, ``cur_ready``
     - in, out
     - 1, 1
     - clk
     - current handshake
   * - ``fld_data``
     - out
     - 768
     - clk
     - fields beat (new E and this step's B of one word)
   * - ``fld_valid``, ``fld_ready``
     - out, in
     - 1, 1
     - clk
     - fields handshake
   * - ``hin_data``
     - in
     - 256
     - clk
     - incoming halo beat
   * - ``hin_face``
     - in
     - 3
     - clk
     - face of the incoming beat, as the receiving tile's side
   * - ``hin_valid``
     - in
     - 1
     - clk
     - incoming beat offered
   * - ``hin_ready``
     - out
     - 6
     - clk
     - one ready per face, indexed by face code
   * - ``hout_data``
     - out
     - 256
     - clk
     - outgoing halo beat
   * - ``hout_face``
     - out
     - 3
     - clk
     - face of the outgoing beat, as the sending tile's side
   * - ``hout_valid``, ``hout_ready``
     - out, in
     - 1, 1
     - clk
     - outgoing handshake
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 250 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``
     - in
     - 12, 1, 1, 1, 32, 4, 3
     - pclk
     - APB4 request (``pprot`` is not used)
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB4 response
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the clock gates' test enable. Held low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains, stitched in the layout. In the RTL ``scan_out`` is tied low

Valid and ready follow the usual rule: a beat transfers at a rising edge of ``clk`` where valid and ready are both high.
A valid output of the tile is never withdrawn before its transfer, and its data and face hold meanwhile, except at an
abort and at a core reset (section Run control). Every ready output of the tile comes straight from a register and does
not depend on the valid of the same cycle.

Addressing
----------

A cell is at (x, y, z) with x in 0..15, y in 0..7 and z in 0..7. Four cells that are neighbours in x form a word, whose
index is ``w = 32 z + 4 y + x / 4``. Within a word, cell ``x`` is lane ``x mod 4``, and a 128-bit group of a beat holds
lane ``i`` in bits ``32 i + 31 : 32 i``. Every field or current value is a 32-bit two's complement number.

Current in
----------

During each E half step of a run the tile consumes one current beat for each word, in ascending word order (w = 0 to
255). Beats for the next E half step may be sent at any time, as far as ``cur_ready`` allows. None is consumed in the
B half step or in the halo-only pass.

.. list-table::
   :header-rows: 1

   * - bits of ``cur_data``
     - content
   * - 127:0
     - Jx of the word's four cells
   * - 255:128
     - Jy
   * - 383:256
     - Jz

The tile holds up to seven current beats in the delivered two-lane build (eight with four lanes), and ``cur_ready`` is
high exactly while it holds fewer than that depth, except in abort, clear, flush and core reset (section Run
control). ``cur_ready`` comes from a register, so it gives the count after each rising edge of ``clk``. A beat counts
from the edge at which it transfers. It stops counting at the edge at which its word leaves the buffer for the update
lanes, which is five cycles before the edge at which the word's fields beat transfers, as long as ``fld_ready`` has
been high throughout the run. For example, in the two-lane build with seven beats held, a fields beat that transfers
at edge n means that ``cur_ready`` was high from edge n - 5 on, until the next beat transferred.

Fields out
----------

During each E half step the tile sends one fields beat for each word, in ascending word order. A beat carries the new E
of the word and the B that the B half step of the same time step produced. The halo-only pass sends no fields beats.

.. list-table::
   :header-rows: 1

   * - bits of ``fld_data``
     - content
   * - 127:0
     - Ex (new)
   * - 255:128
     - Ey (new)
   * - 383:256
     - Ez (new)
   * - 511:384
     - Bx
   * - 639:512
     - By
   * - 767:640
     - Bz

A low ``fld_ready`` stops the tile's read front once the fields buffer has no room for the words already read. Every
word in flight still completes, and no face value waits in the pipeline because of it.

Halo faces
----------

Face codes name a side of a tile.

.. list-table::
   :header-rows: 1

   * - code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - side
     - -x
     - +x
     - -y
     - +y
     - -z
     - +z

``hout_face`` gives the side of the sending tile on which the values lie. ``hin_face`` and the bit index of
``hin_ready`` give the side of the receiving tile. The router therefore turns -x into +x, +x into -x, and so on, as it
forwards a beat to the neighbour. For example, the -x face that a tile sends in its E half step is offered to its -x
neighbour with ``hin_face`` = 1 (+x).

What is sent
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pass
     - faces sent
     - values
     - beats
   * - B half step
     - +x, +y, +z
     - new B (By, Bz on x; Bx, Bz on y; Bx, By on z)
     - 64, 32, 32
   * - E half step
     - -x, -y, -z
     - new E (Ey, Ez on x; Ex, Ez on y; Ex, Ey on z)
     - 64, 32, 32
   * - halo-only pass
     - -x, -y, -z
     - the stored E, unchanged
     - 64, 32, 32

An x face is left out in both directions when that x side is closed (register ``PML_CFG``). A closed side neither sends
nor receives its face, and the stencil takes zero for every value beyond it. The y and z faces are always exchanged.

Beat formats
~~~~~~~~~~~~

A y or z beat carries the four cells of one word and the face's two tangential components. An x beat carries one cell,
in its low 64 bits, because the four x-face cells of a word column lie in four different rows.

.. list-table::
   :header-rows: 1

   * - face
     - bits 127:0
     - bits 255:128
   * - y, z
     - first component, lanes 0 to 3
     - second component, lanes 0 to 3
   * - x
     - bits 31:0 first component, bits 63:32 second component
     - zero (bits 255:64)

The first and second components are, in that order: Ey, Ez or By, Bz on an x face, Ex, Ez or Bx, Bz on a y face, and
Ex, Ey or Bx, By on a z face.

Order of beats
~~~~~~~~~~~~~~

Within a face the beats keep the sender's sweep order. The B half step sweeps downward (w = 255 to 0), the E half step
and the halo-only pass upward (w = 0 to 255). So beat ``i`` of a face holds:

.. list-table::
   :header-rows: 1

   * - face sent
     - by
     - beat ``i`` holds
   * - -z (E)
     - E half step, halo-only pass
     - word ``i`` (z = 0, y = i / 4, x / 4 = i mod 4)
   * - -y (E)
     - E half step, halo-only pass
     - z = i / 4, y = 0, x / 4 = i mod 4
   * - -x (E)
     - E half step, halo-only pass
     - cell x = 0, z = i / 8, y = i mod 8
   * - +z (B)
     - B half step
     - word ``255 - i`` (z = 7)
   * - +y (B)
     - B half step
     - z = 7 - i / 4, y = 7, x / 4 = 3 - i mod 4
   * - +x (B)
     - B half step
     - cell x = 15, z = 7 - i / 8, y = 7 - i mod 8

A tile produces the beats of different faces interleaved, in the order that its sweep reaches them, and the router may
interleave faces on the way. Where one word makes beats on several faces (a corner word makes up to three), they leave
in the order z, y, x.

Flow control of incoming faces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat transfers at a rising edge where ``hin_valid`` is high and ``hin_ready[hin_face]`` is high. When
``hin_ready[hin_face]`` is low the tile ignores the beat, and the router may offer the same beat again or a beat of
another face in the next cycle. So a neighbour that runs ahead waits on its own face without blocking the others.

A tile receives each face once for each half step. In the E half step and in the halo-only pass it receives the +x, +y
and +z faces (E values) that its next B half step needs. In the B half step it receives the -x, -y and -z faces (B
values) that its next E half step needs. ``hin_ready[f]`` is low outside the window of face ``f``, low once all beats
of ``f`` for the window have arrived, and may fall between beats while the landing buffer of ``f`` is full. A face's
window opens when the half step that receives it begins, and beats offered earlier wait. A window stays open, even
across a stop, until its face is complete. In the flush state every ``hin_ready`` bit is high and every beat is
discarded. In core reset every bit is low.

Halo latency
~~~~~~~~~~~~

A face value leaves on the link at most 12 ``clk`` cycles after the read of its last operand, as long as
``hout_ready`` stays high. Neighbouring tiles run in lockstep on this bound. When ``hout_ready`` is low the read front
stops before the outgoing queue fills, and the bound holds again from the cycle after ``hout_ready`` returns.

Run control
-----------

The tile has five states, which ``STATUS.state`` shows.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - what it does
   * - idle
     - 0
     - nothing. Registers may be written
   * - run
     - 1
     - the halo-only pass if one is due, then time steps, each a B half step and an E half step
   * - clear
     - 2
     - writes zero into every word of both copies of the fields and of the PML auxiliaries (256 cycles). As in
       flush, ``cur_ready`` is high and current beats are discarded. Every ``hin_ready`` bit is low
   * - flush
     - 3
     - takes and discards every incoming halo and current beat
   * - abort
     - 4
     - stops the read front, lets the words in flight finish, empties the outgoing queues (12 cycles). As in
       flush, ``cur_ready`` is high and current beats are discarded. Every ``hin_ready`` bit is low

Commands are bits of ``CTRL``, written as one.

.. list-table::
   :header-rows: 1

   * - command
     - accepted in
     - effect
   * - START
     - idle
     - run. If no halo-only pass has run since the last reset, clear or abort, one runs first. Then ``STEP_COUNT``
       steps run, or steps run until STOP when ``STEP_COUNT`` is zero. The tile returns to idle once every fields
       and halo beat of the run has transferred
   * - STOP
     - run
     - the run ends at the next step boundary (after an E half step, or after the halo-only pass)
   * - ABORT
     - run, idle
     - abort, then flush. The half step in progress is abandoned and the copy roles stay as they were before it
   * - CLEAR
     - idle, flush
     - clear, then flush
   * - RELEASE
     - flush
     - idle

A command in any other state is ignored and sets ``ERROR.command``. When several command bits are set in one write,
only the first set bit in the order ABORT, CLEAR, STOP, START, RELEASE is taken, as a single command would be, and
every other set bit sets ``ERROR.command``.

Beats left in the router from an abandoned run must never be taken as beats of a new one. Software therefore aborts
(or clears) every tile, waits until every tile shows flush and the router is empty, and only then releases and starts
any tile. The memories hold no defined value after power-up, so software clears before the first start.

In the abort state the tile drops the beats that wait in its outgoing halo and fields queues. ``hout_valid`` and
``fld_valid`` fall without a transfer. This is the one case, besides a core reset, in which a valid output is withdrawn.

Registers
---------

Registers are 32 bits wide at byte addresses on ``paddr``. ``paddr[1:0]`` is ignored. Reserved bits read as zero and
ignore writes. An access to an address that is not listed ends with ``pslverr`` high and has no effect. ``pstrb``
selects the bytes that a write changes. A write to a read-only register is ignored without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5945_4501
     - identification
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - [0] START, [1] STOP, [2] ABORT, [3] CLEAR, [4] RELEASE. Reads as zero
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [2:0] state, [3] half step (0 B, 1 E or the halo-only pass, 0 outside a run except in the first cycle of
       abort), [4] halo-only pass running, [5] a halo-only pass has run since the last reset, clear or abort,
       [6] E latest copy, [7] B latest copy, [8] auxiliary E latest copy, [9] auxiliary B latest copy
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - [0] command ignored, [1] configuration write ignored
   * - 0x010
     - ``STEP_COUNT``
     - RW
     - 0
     - [15:0] steps that START runs, 0 for no limit
   * - 0x014
     - ``STEPS_DONE``
     - RO
     - 0
     - [31:0] steps completed since the last reset or clear
   * - 0x018
     - ``PML_CFG``
     - RW
     - 0
     - [2:0] slab depth on the -x side, [6:4] slab depth on the +x side (0 to 4, larger values are stored as 4),
       [8] -x side closed, [9] +x side closed. The closed bits may change only while a halo-only pass is due
       (``STATUS[5]`` low, after a reset, clear or abort), so that the next START exchanges the x faces in that pass
   * - 0x01C
     - ``LANES``
     - RO
     - 2
     - [3:0] update lanes of this build (2 or 4)
   * - 0x020, 0x024, 0x028, 0x02C
     - ``PML_COEF0`` to ``PML_COEF3``
     - RW
     - 0
     - coefficient of depth 0 to 3. [4:0] first shift, [5] first sign, [6] first term on, [12:8] second shift,
       [13] second sign, [14] second term on

``STEP_COUNT``, ``PML_CFG`` and the coefficients can be written only in idle and flush. A write to them in any other
state is ignored and sets ``ERROR.configuration``. So software never meets the sequencer on a configuration register.
On ``ERROR`` a write of one clears a bit, and a hardware event in the same cycle wins. ``STEPS_DONE`` counts at the
end of each E half step.

APB timing and resets
---------------------

At the rated clocks an access takes five ``pclk`` cycles, the setup cycle and four with ``penable`` high, because the
request and its acknowledge each pass a two-flop synchronizer between the clocks. ``pready`` is low until the
acknowledge returns and then high for one cycle.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB access that begins while the core is in reset, from two ``clk`` cycles plus three ``pclk`` cycles after
       ``rst_n`` falls
     - ends in its first access cycle with ``pslverr`` high and no effect
   * - APB access in the first ``pclk`` cycle after ``rst_n`` rises
     - ends at once with ``pslverr`` high and no effect while the synchronized core reset flag is still set (up to
       four ``pclk`` cycles after the core leaves reset), and completes normally after that
   * - APB access in flight when ``rst_n`` falls, or begun earlier than the first row allows
     - ends with ``pslverr`` high, and a write may or may not have taken effect. It completes normally instead, with
       its own read data, when the core performed it before the reset acted
   * - ``presetn`` falls during an access
     - the access is abandoned without a response. The core performs a request it has already seen, once. No access
       is performed after ``presetn`` rises until the core has acknowledged every request made before it
   * - access in the first ``pclk`` cycle after ``presetn`` rises
     - waits for any acknowledge still outstanding, then completes normally
   * - both resets at once
     - both ends of the handshake return to zero

A core reset alone (``rst_n`` low) returns every core register to its reset value, stops any run at once, and sets
every ready and valid output of the core side low until the reset ends. It starts no memory write. ``rst_n`` passes a
two-flop synchronizer and the memory enables are registered, so the writes under way still land at the first three
rising edges of ``clk`` with ``rst_n`` low. From the fourth such edge on, no memory is written until a command does
so. After the reset, copy 0 of the fields and of the auxiliaries is the latest (``STATUS`` bits 9:6 are zero). When
copy 1 of B was the latest, Bx and By of words 0 to 31 in copy 0 hold the +z face that the last E half step or
halo-only pass staged there. A run cut by the reset leaves old and new words mixed, so software clears before it
starts again.

The clear writes one address a cycle from 0 up, the same address in every memory. A clear cut by a core reset
therefore leaves words 0 to k - 1 zero in every memory, with the same k in all of them, and every other word as it
was. A START without a clear then runs from that content, beginning with the halo-only pass.

An APB reset alone (``presetn`` low) affects only the APB bridge. A run continues undisturbed.
