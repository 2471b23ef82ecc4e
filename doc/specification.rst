yee_tile specification
======================

``yee_tile`` is the field solver of one tile of the particle-in-cell chip. It keeps a 16 x 8 x 8-cell brick of the
electric and magnetic fields in SRAM and advances it with the Yee scheme, one time step at a time: a B half step, then
an E half step. Split-field absorbing layers (PML) of up to four cells sit on the two x faces. Current from the
deposition engine enters in the E half step, and the new fields go to the particle pusher once a step. Faces of the
brick are exchanged with the six neighbouring tiles through the chip's halo router. The chip carries 64 tiles in
lockstep. The ports, registers and beat formats are in the interface description of the block.

The scheme follows the pipelined FDTD engines of "Design Study of Three-Dimensional Microwave Simulator Engine"
(sections 2 and 4) and the neighbour exchange of "3-D FDTD Analysis Hardware using Synchronous Shift Data Transfer on
the 2-D Array Processor" (sections 2 and 3).

Normalization and arithmetic
----------------------------

Fields are 32-bit two's complement fixed point, scaled so that E and cB share a unit (we store e = E/c and b = B), and
the Courant number c dt / dl is fixed at one half. The update of a cell is then two differences, one more subtraction,
an arithmetic shift right by one and an accumulate. No multiplier is needed.

For a cell at (x, y, z), with ``h(d1, d2) = floor((d1 - d2) / 2)`` computed exactly and every result taken modulo
2^32, the B half step computes

::

    Bx' = Bx - h(Ez[y+1] - Ez,  Ey[z+1] - Ey)
    By' = By - h(Ex[z+1] - Ex,  Ez[x+1] - Ez)
    Bz' = Bz - h(Ey[x+1] - Ey,  Ex[y+1] - Ex)

from the E of the previous step, and the E half step computes

::

    Ex' = Ex + h(Bz - Bz[y-1],  By - By[z-1]) - Jx
    Ey' = Ey + h(Bx - Bx[z-1],  Bz - Bz[x-1]) - Jy
    Ez' = Ez + h(By - By[x-1],  Bx - Bx[y-1]) - Jz

from the B that was just computed. ``F[x+1]`` is the neighbour one cell up in x, and so on. The differences are 33-bit
values and ``d1 - d2`` is a 34-bit value, so nothing is lost before the shift. A neighbour beyond the brick is a halo
value from the neighbouring tile. On a closed x side it is zero.

A worked case: with Ez = 5 and Ez[y+1] = 2 (d1 = -3), Ey = 1 and Ey[z+1] = 0 (d2 = -1), h = floor(-2 / 2) = -1 and
Bx' = Bx + 1.

Split-field PML
---------------

A cell lies in the -x slab when x < Dm and in the +x slab when x > 15 - Dp, where Dm and Dp (0 to 4) are the slab
depths in ``PML_CFG``. Its depth d counts from the outer face: d = x in the -x slab and d = 15 - x in the +x slab. The
coefficient of depth d is two signed power-of-two terms from ``PML_COEF0`` to ``PML_COEF3``:

::

    damp_d(v) = t1(v) + t2(v),  t(v) = 0 if the term is off, else (v >>> shift), negated when sign is set

where ``>>>`` is an arithmetic shift (rounding toward minus infinity) and the sum is exact. A term with shift 0 and sign
set gives -v, so ``damp`` spans -2v to 2v.

The four components whose curl has an x derivative (Ey and Ez in the E half step, By and Bz in the B half step) are
split in the slab. The stored field stays the total, and an auxiliary memory holds its x part (Eyx, Ezx, Byx, Bzx).
With ``a`` the stored auxiliary of a slab cell and ``F'`` the interior result above, before the modulo:

::

    F_new = F' - damp_d(a)
    a_new = a - damp_d(a) + floor(q / 2)

with ``q`` the x part of the curl with the sign that the update equation gives it:

.. list-table::
   :header-rows: 1

   * - auxiliary
     - q
   * - Eyx
     - -(Bz - Bz[x-1])
   * - Ezx
     - +(By - By[x-1])
   * - Byx
     - +(Ez[x+1] - Ez)
   * - Bzx
     - -(Ey[x+1] - Ey)

Both results are taken modulo 2^32. Because the non-x part of the field is ``F - a`` and is never damped, the total
update is the interior update less ``damp_d(a)``. So a slab whose coefficients are all off gives exactly the interior
result, and its auxiliary only accumulates. With Ez[x+1] - Ez = 8 in a +x slab cell, the Byx increment is +4, which is
the x term of ``By' = By - h(...)`` with its own sign (curl y of E has -dEz/dx).

Auxiliary words outside the slab lanes are written as zero. Ex and Bx have no x derivative in their curl and are never
split.

Sweeps
------

A memory word holds four cells that are neighbours in x. Word ``w = 32 z + 4 y + x / 4``, cell x is lane ``x mod 4``.
One row is 4 words and one plane 32. ``LANES`` update lanes each compute one cell a cycle, so the read front issues
a word every 4 / ``LANES`` cycles. The RTL takes 2 or 4, and the build uses 2 (section Size).

Size
----

The first synthesis of the full RTL (Yosys, ASAP7, before placement) gave:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - cell area
     - step limit
   * - 4
     - 92,900
     - 25,300
     - 14,636 um2
     - 600 cycles
   * - 2
     - 78,500
     - 23,300
     - 12,768 um2
     - 1,112 cycles

Two lanes come nearer the planned 50,000 cells, so the build uses two. Neither count is near the plan. Most of the
difference is flip-flops that the plan left out of its estimate: the fields buffer (about 8,500 bits for the words in
flight), the stencil's row delays, x neighbours and y prefetch (about 6,000), the current buffer and the halo queues.
The planned size is therefore about 80,000 cells. The largest single saving on offer is to replay stalled fields beats
from memory instead of buffering them, about 12,000 cells. It is not taken, because the replay would re-read words
whose new values are still on their way to memory, a sequencing hazard that the buffer avoids.

.. list-table::
   :header-rows: 1

   * - half step
     - order
     - neighbours used
     - reads
     - writes
   * - B
     - descending, w = 255 to 0
     - E at x+1, y+1, z+1
     - E and B latest copies, B auxiliaries
     - B other copy, B auxiliaries other copy
   * - E
     - ascending, w = 0 to 255
     - B at x-1, y-1, z-1
     - B and E latest copies, E auxiliaries, current
     - E other copy, E auxiliaries other copy

In both orders every neighbour that a cell needs inside the brick was read before the cell, so no sweep reads ahead.
The x neighbour comes from the same word or from the word read just before. The y neighbour comes from a row delay of
four words, and the z neighbour from a plane delay of 32 words in the two-port register files.

Memories and their roles
------------------------

Every memory is behind a wrapper, driven by ``clk``. The platform's Verilog of the two macros ORs a write into the old
word and does not parse in Icarus, so the project simulates the macros with its own behavioural models.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - holds
   * - ``u_ram_ex0``, ``u_ram_ex1`` ... ``u_ram_bz0``, ``u_ram_bz1``
     - fakeram_256x128
     - the six components, two copies each. Address w
   * - ``u_ram_auxy0``, ``u_ram_auxy1``
     - fakeram_256x128
     - Eyx and Byx, two copies
   * - ``u_ram_auxz0``, ``u_ram_auxz1``
     - fakeram_256x128
     - Ezx and Bzx, two copies
   * - ``u_ram_halo_e``, ``u_ram_halo_b``
     - fakeram_256x128
     - incoming x and y faces of E values and of B values
   * - ``u_rf_plane_a0`` to ``a2``, ``u_rf_plane_b0`` to ``b2``
     - fakeregfile_32x46
     - plane delays, two groups of 138 bits. Address w mod 32

**Field copies.** Each field has a latest-copy bit (``e_latest``, ``b_latest``). A half step reads the latest copy
and writes the other, and toggles its field's bit when it ends. So no single-port macro is read and written in one
cycle. Reset and clear set both bits to zero.

**Auxiliaries.** A word with x / 4 equal to 0 or 3 is a slab word. In every half step of a run each slab word reads
its auxiliary word from the latest copy and writes the new word to the other copy, whatever the depths are, so the
copy bits (``ae_latest``, ``ab_latest``) stay true when the depths change. The address is ``128 f + 16 z + 2 y + s``,
with f = 0 for the E auxiliary and 1 for the B auxiliary, and s = 0 for x / 4 = 0 and 1 for x / 4 = 3. So each
single-port macro sees at most one access a cycle.

**Plane delays.** Group A holds Ex in the B half step and By in the E half step. Group B holds Ey, then Bx. A word is
written to entry w mod 32 as its own values are read, and read back for the word one plane later. Bits 45:0 of the
128-bit word are in register file 0 of the group, 91:46 in 1 and 127:92 in 2.

**Halo buffers.** ``u_ram_halo_e`` takes the +x and +y faces during the E half step and the halo-only pass and is read
in the next B half step. ``u_ram_halo_b`` takes the -x and -y faces in the B half step and is read in the next E half
step. Beat ``i`` of an x face is stored at address i, in bits 63:0. Beat ``i`` of a y face is stored at 64 + 2i (bits
127:0 of the beat) and 65 + 2i (bits 255:128).

**z-face staging.** A z face is a whole plane, 256 bits a cycle, which no single-port buffer can give. So each
incoming z beat is written, at address i, into two memories that the current half step leaves idle: the other copy of
the field that the half step only reads.

.. list-table::
   :header-rows: 1

   * - received in
     - face
     - bits 127:0 to
     - bits 255:128 to
     - copied in
   * - E half step, halo-only pass
     - +z (Ex, Ey)
     - By other copy
     - Bx other copy
     - the last plane (z = 7) of the same pass
   * - B half step
     - -z (Bx, By)
     - Ey other copy
     - Ex other copy
     - the last plane (z = 0) of the same pass

In the last plane of a sweep the plane-delay writes are never read, so each word of that plane writes the staged face
value of its position p = w mod 32 into the plane delays instead: Ex or By into group A, Ey or Bx into group B. The
staged beat is i = p in the E half step and the halo-only pass, and i = 31 - p in the B half step. The next sweep then
finds the halo plane where it expects the previous plane.

Halo exchange
-------------

A tile sends in the B half step its +x, +y and +z faces of the new B, and in the E half step its -x, -y and -z faces of
the new E. It receives in each half step the three faces that its next half step needs. The order of the beats and
their formats are in the interface description.

**Halo-only pass.** After a reset, a clear or an abort, no tile holds the faces that its first B half step needs. So
the first START runs a halo-only pass first. It is an E sweep that reads the latest E copy, updates nothing, writes no
memory and no auxiliary, sends the -x, -y and -z faces of the stored E, and stages and copies what arrives as an E half
step does. It sends no fields beats and takes no current.

**Reading the faces.** The sweep that needs a face reads it in the opposite order to the one in which the neighbour
produced it.

.. list-table::
   :header-rows: 1

   * - half step
     - buffer
     - x value for (y, z)
     - y values for (z, x / 4 = k)
   * - B
     - ``u_ram_halo_e``
     - address 8 z + y
     - addresses 64 + 2 (4 z + k) and one more
   * - E
     - ``u_ram_halo_b``
     - address 8 (7 - z) + (7 - y)
     - addresses 64 + 2 (4 (7 - z) + (3 - k)) and one more

A word in the first row of a plane (in sweep order) can need two y reads and one x read in one cycle. So the y values
of a row are read ahead, during the previous plane, into a one-row prefetch register of 1024 bits, and only the x value
is read with its word. The first row of the next sweep is read during the last plane of the current one once its
face has landed, or else in the turnaround.

**Windows.** A face is taken only while its landing place is free. The +x, +y and +z faces open at the start of an E
half step or a halo-only pass, when the B copies that will stage the z face and ``u_ram_halo_e`` are no longer in use.
The -x, -y and -z faces open at the start of a B half step. A y beat needs two writes to its single-port buffer, so
beats pass through a small landing queue, and ``hin_ready`` of the x and y faces falls between beats while the queue
is nearly full, allowing for the beat that may arrive in the same cycle.

Pipeline
--------

The read front issues one word a cycle. After the issue a word never stalls: every stage moves each cycle, and the
buffers after the pipeline are sized by credit, so a port stall stops only the read front. Stages are counted from the
clock edge R at which the memories sample the word's read address.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - R - 1
     - sequencer: word index, addresses and read enables into registers beside the macros
   * - R
     - memories sample the read; plane delay, auxiliary and halo x reads in the same edge
   * - R + 1
     - read capture in the macro channels
   * - R + 2
     - stencil: x, y and z neighbours selected, halo substituted at the faces; operands registered; plane-delay write
       of the word's own values; B half of the fields buffer entry
   * - R + 3
     - lanes: the two curl differences combined (34 bits); PML damping and x-part terms
   * - R + 4
     - lanes: accumulate with shift, current and damping; auxiliary result
   * - R + 5
     - memory write; halo pack register; fields buffer write
   * - R + 6
     - halo queue head in the output slot shown on ``hout_data``; transfer at R + 7 when ``hout_ready`` is high

The auxiliary reads come from the two ends of the macro row and have one more transport register than the field
reads, which the lanes absorb because damping is first used at R + 3.

**Read-to-halo bound.** A face value must reach the link within 12 cycles of the read of its last operand. The path
from the read to the link is 7 cycles, so a beat may wait at most 5 cycles in the outgoing queue. The sequencer keeps a
count of the link cycles already promised to beats in flight and issues a word only when all of its beats (up to three
for a corner word) still leave in time. When ``hout_ready`` is low the promises slip by a cycle, and the queue's
credit stops the read front before it overflows.

**Other issue conditions.** A word is issued only when its current beat is held (E half step), the fields buffer has
room for the beats of every word in flight (E half step), the whole incoming z face is staged (last plane, so that no
staging write meets the copy's read in one macro), and, for the first
word of a sweep, the previous sweep has written its last word and the incoming x and y faces that the sweep needs are
in their buffer. The fields and current buffers each hold as many words as can be in flight.

**Decision fan-out.** The issue decision is registered in the sequencer and fanned out through two register stages to
the 24 macros and the channels. The credits above count those stages.

Step budget
-----------

A step has 2 x 1,024 / ``LANES`` busy cycles and may take at most 2,048 / ``LANES`` + 88 cycles (1,112 with two lanes,
600 with four), so each half step has 44 cycles for its turnaround. The limit holds with ``hout_ready`` and
``fld_ready`` high, current beats ahead of the read front, and every incoming face beat offered one cycle after its
sender sends it, as between tiles in lockstep. The design meets it so in 1,054 cycles with two lanes and 568 with four.
The budget below was drawn up for four lanes, where the halo items weigh most.

.. list-table::
   :header-rows: 1

   * - item
     - cycles per half step
   * - drain: the next sweep first reads the word that this one wrote last (R + 5 of the last word, plus one)
     - 7
   * - prefetch of the first row's y values after the last y beat arrives
     - 10
   * - halo out in the first plane: 32 z, 4 y and 8 x beats in 32 words
     - 12
   * - margin
     - 15

Run control
-----------

The sequencer's states and commands are in the interface description. A run steps through the halo-only pass when one is
due, then B and E half steps. A STOP takes effect at the next step boundary. The last half step of a run ends only when
the fields and halo credits have all come back, so every output beat of the run has transferred before the tile shows
idle and accepts a clear. An abort stops the read front, lets the words in flight finish their writes, drops what waits
in the outgoing queues, keeps the copy roles of the abandoned half step, clears the halo-only-pass-done flag and enters
flush. A clear zeroes both copies of all fields and auxiliaries in 256 cycles and then enters flush as well, so that no
beat of an earlier run survives into the next.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - uncertainty (hold, setup)
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 8 ps, 30 ps
   * - ``pclk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - 120 ps, 120 ps

The two clocks are asynchronous. The register file lives in the core domain and is reached from APB by a toggle
handshake. The bridge holds the address, write data, direction and strobes in ``pclk`` registers and toggles a request.
The core sees the request through two synchronizer flops, performs the access with the held values (a qualified
crossing), places the read data and error in a held register and toggles the acknowledge. The bridge sees the
acknowledge through two synchronizer flops, takes the held response and raises ``pready``.

``rst_n`` and ``presetn`` are asynchronous at the pins. Each passes a two-flop synchronizer on its own clock and then
acts synchronously, so no flop has an asynchronous reset and every flop can be a scan flop. Only control state is
reset. Datapath registers are not, and their contents are never used before a valid word passes through them.

A reset of one domain alone must not create or repeat an access:

* In core reset the core's acknowledge follows the synchronized request instead of clearing, so a request that is
  pending when the core leaves reset is not performed again. The held response changes in reset only when a pending
  request is swallowed, and then to an error. Otherwise it holds, because the bridge may be taking it just as the
  reset arrives. A core-reset flag, synchronized into the ``pclk`` domain, ends every access at once with ``pslverr``
  and no effect while it is set, and ends an access that was waiting with ``pslverr``.
* In APB reset the request toggle and the held payload keep their values while the core runs, and clear only while the
  core is in reset too. After the APB reset the bridge starts no access until the acknowledge equals the request.
* With both in reset, both toggles return to zero.

Modes are ``func`` and ``shift``. Shift runs both clocks at 100 MHz with ``scan_en`` high. There are 16 scan chains,
stitched by location in the layout. The ``pclk`` flops have a chain of their own, and no chain ends on a synchronizer's
first stage. Clock gates are ICG cells behind a wrapper, with their test enable on ``scan_en``. They gate the large
enabled registers: the fields and current buffers, the row delays, the y prefetch register and the halo queues.

Floorplan and clock tree
------------------------

The block is hardened flat in ASAP7. The outline is 4:1 with the long edges north and south, sized for 52% starting
utilization: core area = (cell area + 25,894 um2 of macros) / 0.52. The 18 fakeram_256x128 (16.72 x 84 um, pins on the
west long side) stand in one row nearer the north edge, as nine facing pairs (one MY, one R0) around a channel of about
20 um that holds the pair's read capture, write drive and part of its datapath. Pair order, west to east: z
auxiliaries, Bx, Ey, Ez, halo buffers, Bz, By, Ex, y auxiliaries. Each update uses its two neighbours in that ring (Bx
with Ey and Ez, By with Ez and Ex, and so on), which this order keeps within three pair widths. The south band holds the
lanes, the PML arithmetic and the current and field port registers, with plane-delay group B under Bx and Ey and group
A under By and Ex. The north band holds the halo unit, the sequencer, the register file and the APB bridge.

The outline of the current netlist (run 010) works out as follows. The mapped cells cover 12,550 um2 and the macros
25,894 um2 (18 x 16.72 x 84 um plus 6 x 6.08 x 16.8 um), so the core needs (12,550 + 25,894) / 0.52 = 73,931 um2. A
4:1 die with the core inset by 1.08 um on every side, rounded up to whole double rows of 0.54 um, is 550.80 x
137.70 um. The macro row takes 84 um of the 135.5 um core height, which leaves about 14 um for the north band and
about 37 um for the south band. Across, the 18 memories take 301 um and the nine channels about 180 um, so about
70 um is left for the two ends. The outline follows the netlist until RTL freeze and is fixed there.

Pins follow the data: each component's 128 field bits and 32-bit current slices on the south edge under its pair, valid
and ready at the centre of their edge, halo and APB around the north centre with ``clk``, ``rst_n``, ``pclk`` and
``presetn`` at the centre, and scan on the west edge.

The ``clk`` tree is a balanced H-tree of equal-length M6 and M7 branches from the ``clk`` pin down to the leaf
buffers, because a spine along the 4:1 row would lag at its ends beyond the 80 ps skew limit. The flow draws the
H-tree itself from the floorplan in BUFx16f SLVT buffers: a root below the ``clk`` pin, a node at the core centre, and
halving or quartering of each region down to taps of at most 20 um a side, each tap driving at most 12 leaves. A node
drives at most 8 taps, and a crowded region gets copies of its node. Nodes that would land on a macro or its halo move
sideways to the nearest free spot, first towards the middle of the core, so the two halves stay mirrored. An edge
longer than 150 um between region centres would get a repeater, and none is in this outline. The last node, the tap
and the leaf of each path are then sized from short lists of SLVT buffers and clock gates so that the arrivals below
them meet, which takes out the delay spread of uneven loads (1 to 21 taps under a node, 1 to 16 registers under a
leaf). The tree builder only draws the small ``pclk`` tree. Every clock net above the leaf level is on M6 and M7 at
double spacing.

Clock gates sit at the leaves. The RTL has 77 gates, some over a thousand registers (the stencil's row delays). A gate
with its own subtree lags the ungated registers by that subtree, about 150 ps, and the builder's balancing then delays
every other register to match, which put insertion at 360 to 490 ps at the slow corner in the trial runs. The flow
therefore copies each gate until every copy drives at most 16 registers within 20 um (half perimeter) and places it at
the centre of its group. The tree reaches a copy as it reaches a leaf buffer, so gated and ungated registers see the
same number of stages. Ungated registers are grouped the same way under BUFx4f leaf buffers, whose delay at a given
load is within 3 ps of the ICGx4 copies, so gated and ungated leaves match. Each memory clock pin (25 fF) gets a
BUFx12f leaf of its own. The cost is on the enables, which fan out to the copies along the row, so no gate enable
comes straight from a port.

The grid
has M1 and M2 rails, M8 and M9 straps over the whole outline and via stacks to the rails and to the macros' M4 pins, off
the reserved tracks. Each stack steps on M5 to the nearest free track of the kit's M6 grid. One track in four on M6
and M7 stays free of block wiring.
