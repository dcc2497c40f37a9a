Foresail-ROP specification
==========================

Foresail-ROP is the render output block of a desktop GPU. It blends shaded 2x2
quads into an on-chip tile cache and moves 8x8 tiles between that cache and
the L2 slice through a lossless color codec. A GPU carries eight of these
blocks, one for each 32-bit GDDR7 channel. Each block has four blend slices
of four pixels per clock, so the GPU blends 128 pixels per clock.

We build the block in ASAP7 as two levels, both signed off at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C). The hardened slice ``rop_slice`` is placed
four times (``u_slice0`` to ``u_slice3``). The top ``rop_top`` holds the
distributor, the codec, the metadata cache, the L2 port and the control
registers. What is seen at the ports and registers is specified in the
Interface document, which this document does not repeat. The top's internal
unit boundaries are in Units of the top.

A path of N cycles in this document begins in the cycle in which its value is
on a port and ends at the closing edge of the N-th cycle. "On the port in
cycle k" has the meaning given in Interface, Slice ports. Figures marked
*(pending)* wait for a unit's measured results and are the next to be filled
in.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - planned cells
     - measured cells
     - macros
   * - ``rop_slice``
     - hardened partition, four instances
     - 27,000
     - 29,456 (7,993 registers)
     - 8 x ``fakeregfile_128x64`` (1R1W), tile cache banks
   * - ``rop_top``
     - top, own logic only
     - 18,000
     - 53,667 (16,592 registers)
     - 2 x ``fakeram_256x64`` (1RW), metadata ways; 2 x
       ``fakeregfile_64x64`` (1R1W), encoder buffer

The slice figure comes from the slice's own synthesis with RVT, LVT and SLVT
cells at a 1,000 ps clock (6% SLVT, estimated slack +2 ps). The same RTL with
RVT and LVT only, as the flow synthesizes it, gives 29,790 cells and +10 ps.
The slice is 9% over its plan. One blend channel takes about 730 cells, so the
16 channels of four lanes take about 11,600.

The top figure is the flow's synthesis of the whole top RTL with the slice as
a black box (RVT and LVT only, worst slack -153 ps before repair). The first
such run gave 58,523 cells with the same 16,592 registers, of which about
6,000 are in the encoder and 5,500 in the memory side. The distributor, slice
edge registers, control registers, broadcast, counters, status and resets
account for 18,455 cells (5,155 registers) in their own synthesis. The
distributor alone is 8,809, of which the quad crossbar is about 3,200, and
each slice edge register set about 1,320. The rest, some 35,000 cells, is the
codec and the memory side, whose breakdown is *(pending)*. The top is three
times its plan and above the limit of 36,000 cells in its sign-off limits, so
its size is the first open item of this document. The block then totals about
171,000 cells against the planned 126,000.

Blend lanes
~~~~~~~~~~~

``BLEND_LANES`` is the number of pixels a slice blends per clock. It is 4, so
a slice takes one quad per clock and hits flow at four pixels per clock per
slice. The plan allowed 2 or 3 after the first synthesis if the slice came out
far from 27,000 cells. We kept 4:

* 4 lanes measured 29,456 cells, 9% over the plan.
* 2 lanes would save about 5,500 cells, to about 24,000, 11% under the plan,
  at half the hit throughput. It needs the distributor to send one quad every
  two cycles, S3 operands held for two cycles, S4 and S5 taking pixels 0 and 1
  and then 2 and 3, S6 writing bank ``qx`` and then ``qx + 4``, a hit written
  at ``q + 8``, forward compares by half quad and an in-flight window of 3.
* 3 lanes does not split a quad evenly over clocks, so it has no clean
  schedule.

4 lanes is about 2,500 cells from the planned size and 2 lanes about 3,000,
so 4 is the nearest, and it keeps the planned throughput. Only 4 is
implemented, and an assertion in the blend pipeline fails on any other value.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, ``func``
     - period, ``shift``
   * - ``clk``
     - port ``clk``, middle of the south edge
     - 1.0 ns
     - 10.0 ns
   * - ``ctl_clk``
     - ``clk`` gated every second cycle in ``u_clock_divider``
     - 2.0 ns
     - follows ``clk``

The divider is a toggle register without reset that enables a clock gate, so
``ctl_clk`` is a gated copy of ``clk`` on the same tree and the two are
synchronous. The constraints define ``ctl_clk`` on the gate's output with
edges 1, 2 and 5 of ``clk``, which is its real waveform (high 500 ps in every
2,000 ps). ``ctl_phase`` is a ``clk`` register, high in the core cycle whose
closing edge is a ``ctl_clk`` rising edge. The control master runs from the
same core clock and uses only those edges (Integration notes, Clocks). Core
logic that takes ``ctl_clk`` pulses reads its own copy of ``ctl_phase``, so
the port register drives the port alone.

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. OCV is 5%
early and late on cells and nets. The memories have a typical timing view
only, so they carry 10%, and every figure that rests on their timing (the
218 ps read data of the tile banks, for one) is an estimate.

In ``func`` ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1, the
clock gates are held open by their test enable on ``scan_en``, and every
register shifts on ``clk`` at 100 MHz. Every register is on a chain except
the two stages of each reset synchronizer. In ``scan_mode`` each synchronizer
passes its pin straight through, so the resets are controlled in test. The
shift mode has its own constraints with 4.0 ns of the 10 ns cycle outside
every port.

Reset release
~~~~~~~~~~~~~

``rst_n`` and ``ctl_rst_n`` assert asynchronously at their synchronizers and
are released on their own clocks. ASAP7 has no scan flop with an asynchronous
reset, so after the two synchronizer stages each reset is a synchronous reset
sent through a register pipeline, with one branch register beside each unit.

.. list-table::
   :header-rows: 1

   * - logic
     - leaves reset on
   * - core units of the top
     - the 5th ``clk`` edge after ``rst_n`` rises (2 synchronizer, 2 common
       and 1 branch stage)
   * - slices
     - the 6th ``clk`` edge, through their own reset register
   * - control registers
     - the 4th ``ctl_clk`` edge after ``ctl_rst_n`` rises, eight core cycles
   * - control port ready outputs
     - one ``ctl_clk`` edge after the control registers

The slice's ``rst_n`` port is a synchronous reset, since it comes from the
top's pipeline. In ``func`` the constraints bound the reset pins to their
synchronizers with a 500 ps maximum delay and no hold check, because the pins
carry no clock. In ``shift`` the synchronizers pass their pins through, and
the pins are ordinary inputs with 4.0 ns outside.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The port behaviour of each reset is in Interface, Clocks and resets. Inside
the block:

* A core reset alone keeps every control register. It invalidates the tile
  caches (line valid bits) and the metadata cache without writing back,
  empties every queue, buffer and pipeline, clears the L2 credit counters and
  the event counters, and ends a flush without ``FLUSH_DONE``. The slices keep
  their blend-state copies and their LRU order, which need no reset. The
  metadata ways are SRAMs that keep their contents, so the metadata cache
  clears all 256 sets in its first 256 cycles out of reset and takes no
  lookup before that.
* A control reset alone restores every register to its reset value and holds
  the ``ctl_`` handshake outputs low. Quads already taken complete with the
  state that their slice's copy holds when they reach S1. The resend described
  below then loads the default states into the slices, and ``quad_ready`` is
  low from at most six core cycles after ``ctl_rst_n`` falls until the resend
  ends. Quads already in the distributor's buffer are still sent. A flush
  that ends while the control domain is in reset leaves ``FLUSH_DONE`` clear.
* With both in reset, each follows its own rule, and the resend waits for the
  later of the two.

After either reset the broadcast unit waits 8 cycles, so that the slices are
out of reset, then sends states 0 to 7 in eight cycles. ``quad_ready`` rises
22 cycles after ``rst_n`` rises, and 25 cycles after both resets rise
together. A register write that arrives during the resend is sent first and
the resend resumes after it.

Ports closed in reset
~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - port
     - held by
   * - south (``quad_``)
     - ``quad_ready`` falls from the first core reset pipeline stage, one
       cycle before any unit enters reset, and stays low through the resend.
   * - north (``l2_``)
     - The L2 port registers and credit counters are in reset, so no credit is
       sent and every incoming credit or fill beat is dropped. The L2 slice's
       end is reset with ``rst_n`` (Integration notes, Resets).
   * - west (``ctl_``)
     - ``ctl_awready`` and ``ctl_wready`` fall from the first core reset
       pipeline stage. A write whose address and data were both taken before
       the reset waits until the core leaves reset. Reads are answered.
       During a control reset every ``ctl_`` handshake output is low.
   * - slice ports
     - A slice leaves reset one edge after the top's units. Every top unit
       that sends to a slice is idle for at least 8 cycles after release, so
       nothing reaches a slice before it runs.

Data flow
---------

Quads enter the distributor at the south edge, and each goes to the slice that
owns its tile (``quad_tile[1:0]``). The distributor buffers two beats and
sends each slice its oldest quad, one per cycle. A quad taken at the end of
cycle ``a`` is on its slice's port in ``a + 3`` at the earliest. The
distributor's worst path, from the buffer's pending bits through the issue
choice to ``quad_ready``, closes at about 860 ps.

A hit is blended in the slice's pipeline and written into the tile cache. A
miss is queued in the slice, a victim line is taken and, if dirty, read out
over the eviction chain to the encoder, and the slice then sends a miss
request east along the north strip. The fill
controller looks up the tile's mode and sector count in the metadata cache,
reads the sectors from the L2 slice, and the decoder turns them into eight
rows on the fill bus. The slice writes the rows and replays the queued quads.
The encoder packs each evicted tile in the smallest mode that holds it and
writes the tile and then its metadata byte back to the L2 slice.

Slice
-----

Pipeline
~~~~~~~~

A quad on the slice's quad port in cycle ``q`` is in S0 in ``q + 1``.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - S0
     - ``q + 1``
     - input register, for a port quad or a replay
   * - S1
     - ``q + 2``
     - tag search over 32 lines, blend-state read from the slice's copy, hit,
       miss or pending decision
   * - S2
     - ``q + 3``
     - victim allocation and enqueue of a miss, bank read address into the
       macros, forward selects against S5 and S6
   * - S3
     - ``q + 4``
     - bank read data, forward mux, factor select, into the operand and factor
       registers
   * - S4
     - ``q + 5``
     - 8x8 products; min, max and unwritten channels bypass S5's arithmetic
   * - S5
     - ``q + 6``
     - sum or difference with the rounding term, divide by 255, clamp, into the
       result register
   * - S6
     - ``q + 7``
     - write address and data into the banks, written at the closing edge

Three things moved from the plan to balance the stages. The forward selects
are computed in S2 and registered into S3, where the plan had them in S1. The
factor select moved from S4 to S3, so S4 holds only the products. S5 folds the
+128 of the rounding into the sum, and divides by 255 as
``(t + (t >> 8)) >> 8`` on ``t = x + 128``, which equals
``floor((x + 127) / 255)`` for every sum the blend can form.

A hit is written at the closing edge of ``q + 7``, which is eight cycles by
the count above, so the hit bound of eight cycles is met with no slack.
After the result register, S6's data is kept one more cycle in the write-back
register for the forward.

Before repair the slowest paths were the S4 multipliers (-73 ps) and the S5
divide and the S1 search (about -45 ps each). After the first global
placement the worst register path was +24 ps (S5 to S6), and after repair
+19 ps for setup and -6.6 ps for hold, with ideal clocks at the slow corner
(placement stages time the slow corner only). The CI flow on the current
netlist shows -317 ps at global placement, before repair, and 0 after detailed
placement (hold -6.5 ps). The multiplier margin is open.

Tile cache
~~~~~~~~~~

The cache holds 32 lines of one uncompressed tile (256 bytes) each in eight
banks of 128 words of 64 bits. Pixel ``(x, y)`` of line ``L`` is in bank
``x/2 + 4*(y mod 2)`` at word ``4*L + y/2``, so a word holds a horizontal pixel
pair. A quad at ``(qx, qy)`` reads and writes word ``4*L + qy`` of banks
``qx`` (pixels 0 and 1) and ``qx + 4`` (pixels 2 and 3). A tile row ``y`` is
word ``4*L + y/2`` of the four banks ``4*(y mod 2)`` to ``4*(y mod 2) + 3``.

The read port serves quad reads in S2 and eviction reads, the write port
serves quad writes in S6 and fill rows. Assertions check that a fill row
never meets a quad write and an eviction read never meets a quad read.

Each line has a flop tag of surface (2 bits) and tile (24 bits), and valid,
dirty and fill-pending bits. The search in S1 compares surface and tile over
all 32 lines, so two render targets never share a line. A quad marks its line
dirty when it reads it in S2.

Same-pixel forward and spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A quad reads its destination at the closing edge of S2, and a quad four ahead
of it writes at that same edge, so the macro returns the old data. The quads
three and four ahead are in S6 and in the write-back register when this quad
is in S3. Their line and position are compared in S2 against S5 and S6, the
selects are registered, and in S3 a two-level mux puts the S6 result or the
write-back register in place of the bank data, ahead of the factor select.
Quads five or more ahead have written the banks already.

A quad one or two behind another on the same pixel cannot be forwarded in
time, so it is held back before S0. The distributor compares each candidate
against the two quads it sent to that slice in the two cycles before. The
slice compares each replay against the replays in S0 and S1. The distributor
compares tile bits 23:2 and position only, without the surface, so quads of
two surfaces on one pixel are also spaced. This costs a little throughput and
saves the surface lookup at the top. Assertions in the slice check that no
quad in S2 reads a pixel that the quad in S3 or S4 writes.

Blend states
~~~~~~~~~~~~

Each slice keeps a copy of the eight states, written from the ``bs_`` port.
A quad reads its state in S1. A replay reads its state again in its own S1
and keeps the line found by its first search. The fields that the blend does
not use (``BLEND_CTRL`` bits 31:30, 23 and 11) are not stored. A register
write reaches the slices' copies four core cycles after the register is
written, so a quad taken at the south port after the control master has seen
``ctl_bvalid`` uses the new state. The order of a state write against quads
already in flight is free (Interface, Control port).

Miss queue and in-flight window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port quad that misses, or hits a line whose fill is pending, is written into
the miss queue at the end of S2. The queue has 16 entries, each holding one
quad with its line. It replays the oldest entry of one line at a time. A
writeback never takes a queue entry, because a dirty victim's old tag is kept
in the allocation list (below), so every quad needs at most one entry.

``quad_ready`` is a register in the slice and passes two more registers at
the top (the slice edge register and the distributor's), and the quad path
has two top registers (the distributor output and the slice edge), so quads
keep arriving after ``quad_ready`` falls. In cycle ``c`` the slice counts

``free(c) = 16 - occupied(c) - (port quads in S0, S1 and S2 in cycle c)``

and its ready register holds ``free(c) > W`` in cycle ``c + 1``. The sequence
below starts in the cycle in which ``free(c)`` drops to ``W`` and shows why
``W = 5``.

.. list-table::
   :header-rows: 1

   * - cycle
     - slice
     - top
     - quad on the slice's port
   * - ``c``
     - ``free(c) <= 5``, ready register loads 0
     - distributor decides from ready of ``c - 2``
     - quad 1, in S0 at ``c + 1``
   * - ``c + 1``
     - ``quad_ready`` low on the port (``r``)
     - slice edge register still high
     - quad 2
   * - ``c + 2``
     -
     - edge register low; distributor makes its last decision, still from the
       high ready of ``c``
     - quad 3
   * - ``c + 3``
     -
     - distributor's ready register low, no decision; last quad in the
       distributor output register
     - quad 4
   * - ``c + 4``
     -
     -
     - quad 5, the last
   * - ``c + 5``
     - quad 5 in S0
     -
     - none

Quads 1 to 5 enter S0 in ``c + 1`` to ``c + 5`` and none of them is counted in
``free(c)``, so the queue must have 5 entries for them. Counted from the
cycle ``r = c + 1`` in which ``quad_ready`` is low on the port, four quads
arrive after it falls (``r`` to ``r + 3``), and the quad already on the port in
``r - 1`` is the fifth. Both views give 5. When the ready rises on the port in
``r2``, quads are on the port again from ``r2 + 4``.

The window is exact. A high ready in ``c + 1`` admits quads on the port up
to ``c + 5``, six quads not in ``free(c)``, and ``free(c) >= 6`` covers them.
A low ready in ``c + 1`` admits quads up to ``c + 4``, which the high ready of
``c`` has already covered. With ``W = 4`` the queue-overflow assertion fires in
the slice's unit bench. The queue counts as full when 5 entries are left.
Change 1 raises the constant to 6 (Test and late changes).

Victim choice and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The victim is chosen one cycle ahead from registers only, so the choice stays
off the S1 search path. An invalid line goes first. Otherwise the victim is
the least recently used line that is not pending, not held by a quad in S0 to
S6, and not the line allocated in S2 in the same cycle. The LRU order is an
age matrix over the 32 lines, touched by every S2 read and every allocation.
A line is eligible always: at most 16 lines are pending (each has at least one
queued quad), and at most 8 are held by quads in flight and the allocation, so
at least 8 of the 32 remain.

A port quad that misses in S1 allocates the victim at the end of S2. The line
is retagged with the new tile and surface and marked pending, and the S1
search of the next quad sees that allocation through a bypass, so two quads
to one new tile never take two lines. The victim's old tag and whether it was
dirty go into the allocation list, 16 entries in allocation order. The list's
head is the next miss request.

Evictions
~~~~~~~~~

When the list's head holds a dirty victim, or a flush has lines to read out,
the slice lowers ``quad_ready`` and waits until ready has been low for five
cycles and S0 to S6 are empty. Only then does it raise ``evict_request``. The
old data is still in the banks, and the line is pending, so nothing writes it
in the meantime. With ``evict_grant`` on the port in cycle ``g``,
``evict_request`` is low from ``g + 1``, the rows are read in ``g + 1`` to
``g + 8``, and row ``r`` is on ``evict_data`` in ``g + 3 + r``. An eviction
drains the pipeline each time, which costs miss-path throughput that has not
been measured yet.

``evict_grant`` drives the request and state registers through logic, because
the request must be low in the cycle after the grant.

Miss requests
~~~~~~~~~~~~~

The slice sends the head of the allocation list as a miss request once its
victim has been read out, and no earlier than the cycle after the last row of
any granted eviction, so the fill controller always sees the eviction first.
The slice holds two request credits after reset. ``miss_credit`` is
registered, so a returned credit is used one cycle later.

Fills and replays
~~~~~~~~~~~~~~~~~

The slice writes fill row ``r`` at the closing edge of the cycle after it is on
the fill port, and counts the rows itself, so a fill must be eight consecutive
rows. When the eighth row is written the line is filled. The slice lowers
``quad_ready`` and starts replays when ready has been low for five cycles and
no port quad is in S1 or S2, so every quad for the line is in the queue
first. Replays of a line leave the queue in order, one per cycle, and obey
two rules:

* a replay waits while it shares its pixels with the replay in S0 or S1;
* no replay is issued while the slice's registered ``fill_hold`` is high.

With ``fill_hold`` on the port from cycle ``h``, the last replay is issued in
``h`` and written at the closing edge of ``h + 7``. The first row of the next
fill is on the port in ``k >= h + 8`` (Fill path) and written at the closing
edge of ``k + 1``, at least two cycles later.

The line stays pending until its last queued quad has been issued, so a new
quad to it queues behind the older ones. ``quad_ready`` rises two cycles after
the last replay is issued, when no other line is waiting. Each completed fill
thus keeps ``quad_ready`` low for at least eight cycles: five for the quads in
flight to arrive, and the replays.

Flush
~~~~~

On ``flush_request`` the slice reads out every line dirty at that moment, one
eviction at a time, and leaves them valid and clean. A flushed line that
becomes a victim before its turn carries a flush mark in the allocation list,
and ``flush_done`` waits for its writeback. A second request during a flush
joins it and gets the same ``flush_done``.

Decided in the slice
~~~~~~~~~~~~~~~~~~~~

* The in-flight window is 5, and Change 1 makes it 6.
* A dirty victim's old tag is kept in the allocation list, not the miss queue.
* Victim, LRU and allocation bypass as above.
* A replay reads its blend state again and keeps its line.
* Replays start after five low-ready cycles with S1 and S2 free of port quads.
  Evictions start after five low-ready cycles with S0 to S6 empty.
* Request credits reset to 2. A core reset keeps the blend-state copy and the
  LRU matrix.
* Flush marks and merged flush requests as above.
* ``miss_*`` and ``evict_data``, ``evict_tile`` and ``evict_surface`` are
  unknown in a four-state simulation until first used. Every control output is
  known after reset.
* The pipeline registers are not clock-gated. 74 clock gates serve the banks'
  row registers, the queue entries, the tags, the allocation list and the
  state copy, each with its test enable on ``scan_en``.

Fill path
---------

Per-slice timing
~~~~~~~~~~~~~~~~

Let the first beat of a tile be on the north port in cycle ``a``. It is in the
L2 port's input register in ``a + 1`` and goes to the decoder in that cycle.
The decoder has two stages and an output register, so row ``r`` is on its
output in ``a + 3 + r``. The fill bus is a chain of registers westward along
the north strip, one at each slice's north edge, and each is that slice's fill
port register. A row moves on only while its slice lies further west.

.. list-table::
   :header-rows: 1

   * - cycle
     - fill path
   * - ``a``
     - first beat on ``l2_fill_data``
   * - ``a + 1``
     - L2 port register, decoder stage one (align)
   * - ``a + 2``
     - decoder stage two (unpack)
   * - ``a + 3``
     - row 0 in the decoder output register
   * - ``a + 4``
     - row 0 on slice 3's fill port
   * - ``a + 5``
     - slice 3 writes row 0; row 0 on slice 2's port
   * - ``a + 6``
     - slice 2 writes; on slice 1's port
   * - ``a + 7``
     - slice 1 writes; on slice 0's port
   * - ``a + 8``
     - slice 0 writes row 0 at the closing edge

.. list-table::
   :header-rows: 1

   * - slice
     - row 0 on its fill port
     - row 0 written at the end of
     - cycles from the north port
   * - 3
     - ``a + 4``
     - ``a + 5``
     - 6
   * - 2
     - ``a + 5``
     - ``a + 6``
     - 7
   * - 1
     - ``a + 6``
     - ``a + 7``
     - 8
   * - 0
     - ``a + 7``
     - ``a + 8``
     - 9

The nine-cycle bound is met with no slack at slice 0. No fill beat ever waits
at the decoder, because the credit schedule below keeps tiles eight cycles
apart.

Holds
~~~~~

For row 0 on slice ``s``'s fill port in cycle ``k = a + 7 - s``:

* no quad may be on the slice's quad port in ``k - 6`` to ``k + 1``, since a
  quad on the port in ``q`` writes at the end of ``q + 7`` and the rows write
  at the ends of ``k + 1`` to ``k + 8``;
* the slice must see ``fill_hold`` at least seven cycles before ``k``, to stop
  its replays (Slice, Fills and replays).

The fill controller raises two holds per slice from the tile's credit
schedule, before the beat arrives. With the tile's first credit decided in
cycle ``v - 1``:

.. list-table::
   :header-rows: 1

   * - signal
     - rises
     - falls
     - effect on slice ``s``
   * - ``dist_hold[s]``
     - ``v + 3 - s``
     - ``a + 6 - s``, which is ``k - 1``
     - no new quad on the quad port from ``v + 6 - s`` to ``k + 1``
   * - ``fill_hold`` of slice ``s``
     - on the slice's port in ``v + 4 - s``
     - one cycle after the last row on the port
     - lead over row 0 of at least 8 cycles

The first credit is on the north port in ``v + 3`` and the beat comes no
earlier than ``v + 5`` (Interface, North port), so ``k >= v + 12 - s``. The
distributor applies ``dist_hold`` through one register of its own, so the
quads stop on the port from ``v + 6 - s``, which is ``k - 6`` at the earliest
beat. The last quad before the stop writes one cycle before row 0. The
``fill_hold`` bits ride a chain with the same stages as the rows, so every
slice sees the same lead. Holds for several tiles to one slice are counted,
not just set, so they overlap safely. Assertions in the memory side check the
row cycles, the seven-cycle lead of ``fill_hold`` and the ``dist_hold`` window
for every slice.

Fill credits
~~~~~~~~~~~~

Fill credits are worked out three cycles ahead of the port ("virtual"
credits), so that the holds can rise before the credits leave. Reads are
answered in order, so a ring of 16 read ids gives the next tile's sector
count. A tile's credits are sent as one run, one per cycle, and the run
starts only when no other run is in progress and the tile's first beat cannot
reach the decoder within eight cycles of the previous tile's first beat.
That is when either of these holds:

* eight or more credits have been sent since the previous tile's first credit,
  so eight beats lie between the two first beats;
* every tile credited so far has arrived.

Metadata sector reads take one credit and no decoder time, so they start at
once. In the slowest case the previous tile's first beat arrives in ``a``
(registered in ``a + 1``), the next run starts in ``a + 2``, its credit is on
the port in ``a + 6`` and its first beat no earlier than ``a + 8``. Tiles thus
reach the decoder at least eight cycles apart.

Raw tiles (eight credits each) stream back to back at one beat per cycle. A
stream of one-sector tiles gets one tile per L2 round trip, because no run of
eight credits lies between their first beats. This limits fills of plane
tiles at long L2 latency, and is the price of the nine-cycle bound.

Decided in the fill path
~~~~~~~~~~~~~~~~~~~~~~~~

* The fill controller keeps two miss entries per slice, matching the slice's
  two request credits, and returns a credit when the entry's metadata lookup
  hits. Lookups are picked round robin and only while the read queue (4
  tiles) has room for the result.
* A miss entry is held while its surface and tile are in the encoder, which
  lists a tile from its row 0 until its metadata update is taken. The L2 port
  has no write queue, so by then the tile's last beat has been sent.
* A lookup that misses waits for the next metadata install and looks up again.
* The miss lane of slice ``s`` has ``4 - s`` registers to the east end, and its
  credits return through as many.
* Measured size and timing of the memory side *(pending)*. The bench run of
  plane tiles back to back at the shortest L2 latency *(pending)*.

Codec
-----

The formats are specified in Interface, Codec and Memory image. The figures of
the codec's own synthesis and tests are *(pending)*.

Decoder
~~~~~~~

The decoder takes one tile in eight cycles, whatever its mode, and emits one
row per cycle: row ``r`` of a tile whose first beat is at its input in cycle
``b`` is on its output in ``b + 2 + r``. It takes the next tile's first beat in
``b + 8`` or later, which an assertion checks.

* Raw: each beat is a row.
* Plane: the first beat's ``dx`` gives the eight ``x*dx`` steps, which stay in
  the window register, and the row base steps by ``dy`` every row.
* Delta: a ring of three beat registers holds the stream. Row ``y`` starts at
  stream byte ``6 + y*W`` and each pixel field is masked, has its sign bit
  flipped and is added to the stored base, which is kept as ``P(0,0) - 2^(w-1)``
  per channel, so no sign extension is needed. Row ``y`` lies within the
  first ``y + 1`` beats, which are in by its turn, for every ``W`` up to 27
  but one case: row 0 of a tile with ``W = 27`` ends on the first byte of the
  second beat. The decoder patches that byte in from the second beat as it
  arrives.
* Reserved: the masks are zero, so the rows are zero, and ``dec_reject`` pulses
  for one cycle with row 0. The base revision does nothing else with it.

Encoder
~~~~~~~

The encoder grants the eviction chain to one slice at a time, round robin. A
grant to slice ``s`` in cycle ``g`` puts its rows on the chain output in
``g + 8 - s`` to ``g + 15 - s``, so a grant to slice ``b`` after one to slice
``a`` waits at least ``8 + b - a`` cycles. A grant also needs a free buffer
slot and a free tile entry. A pass two that waits for write credits keeps
its slot, and grants stop once no slot is free, so no row is overwritten.

Pass one writes the rows into the buffer straight from the chain register,
one cycle ahead of its input register, and finds in two stages whether the
tile fits a plane and each channel's delta width. The mode is decided with
row 7, so pass two finds it when it starts. Plane is chosen when the tile
fits, else delta when it takes 7 sectors or fewer (``W <= 27``), else raw.

The buffer has three slots of eight rows. The two ``fakeregfile_64x64`` banks
hold pixels 0 to 3 of each row (slot ``k`` at words ``8k`` to ``8k + 7``), and
a shift register per slot holds pixels 4 to 7. The plan had two tiles in the
buffer; the third slot lets a slot be granted again in time for one tile
every eight cycles. Pass two reads a slot once all eight rows are in, packs
the chosen mode into sectors and queues at most two write beats. The tile's
beats leave contiguously, with full byte masks, and its metadata update
follows the last beat. Four tile entries track the tiles from grant to
metadata update, and tiles keep grant order on the chain, in pass two and at
the metadata port. The encoder writes a raw tile's metadata byte as ``0x1C``
(raw, eight sectors), and a byte of 0 still reads as raw.

Metadata cache
--------------

The cache holds one byte per tile (Interface, Memory image) in two ways, one
in each ``fakeram_256x64``, of 256 sets.

.. list-table::
   :header-rows: 1

   * - word bits
     - content
   * - 31:0
     - metadata bytes of tiles ``4w`` to ``4w + 3``
   * - 47:32
     - tag: surface and tile bits 23:10
   * - 48
     - valid
   * - 49
     - dirty

The set is ``{tile[9:8] ^ surface, tile[7:2]}``, so two surfaces drawn over
the same tiles fall into different sets. The cache is a three-stage pipeline:
read in stage A, tag compare in B, write and result in C. Flush steps, installs,
encoder updates and lookups are taken in that order of priority, and any
write-type operation keeps stage A empty for the next two cycles, so its
write meets no read and every later read sees it.

* A miss opens the one outstanding sector fetch, which reads the 32-byte
  sector at ``META_BASE(s) + 32*floor(t/32)``. A buffer keeps the last sector
  read, so the other seven words of it install without another read.
* The victim is an invalid way, else a clean one, else the ways alternate.
* A dirty victim is queued as a write-back (two entries) of one 32-byte beat
  whose mask enables its four bytes. A sector read waits behind every queued
  write-back, so the L2 slice sees the write first.
* An encoder update that misses fetches the word, installs it and is then
  retried.
* A flush visits all 512 words, queues the dirty ones and rewrites them
  clean. ``meta_flush_done`` follows once every queued write has been sent.

L2 port
-------

Every north port signal is registered at the port. The read and write credit
counters hold up to 16 credits each. Metadata reads go ahead of tile reads.
Tile reads ask for the tile's sectors at ``SURF_BASE(s) + 256*t`` in one read.
Ids are issued in order from a ring of 16, and a read is sent only while an
id is free. Fill beats go to the decoder or to the metadata cache by the
kind recorded with the id. Between tiles a pending metadata write-back goes
ahead of the encoder, and inside a tile only the encoder's beats are taken,
so a tile's beats stay contiguous. ``l2_wr_last`` marks the last beat of a
tile and every metadata write-back.

Control, flush and status
-------------------------

The control registers are in the ``ctl_clk`` domain and are read by ``clk``
logic, and the counters and status by the control port, as synchronous paths.
The slave takes the write address and data separately and writes one control
cycle after both are in. A read in the same cycle as a write to the same
register returns either value. ``CONTROL`` reads as 0.

A flush written to ``CONTROL`` starts the slices' flushes. The top waits for
all four ``flush_done`` pulses and 8 more cycles, so that the last rows on the
chain reach the encoder, then for the encoder and chain to be empty, and then
flushes the metadata cache. ``FLUSH_DONE`` is set when that is done. A flush
request during a flush is ignored. A set and a clear of ``FLUSH_DONE`` in the
same cycle leave it set. A counter clear in the same cycle as an event wins,
and the event is not counted. ``BUSY`` covers a quad on a slice's port for
three cycles, until the slice's own ``busy`` shows it (the slice shows it
after two).

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is sized from its synthesized netlist after the scan swap: cells,
2% spares, well taps and the eight banks fill 53% of the core at a height of
1.5 times the width. The outline was derived from the 30,207-cell netlist
that the flow used (7,769 registers, an earlier slice RTL).

.. list-table::
   :header-rows: 1

   * - item
     - area or size
   * - standard cells
     - 5,324 um2
   * - spares, 2%
     - 106 um2
   * - well taps, one every 25 um of row
     - 80 um2
   * - 8 banks, 8.36 x 33.6 um
     - 2,247 um2
   * - core at 53%
     - 14,640 um2, 98.8 x 148.2 um at 1:1.5
   * - die, with 1.08 um margins, snapped to 0.432 x 2.16 um steps
     - 101.088 x 151.2 um (1:1.496)

The steps let the slice's sites and M4 and M5 tracks line up with the top's
at every slice origin. Placed utilization came out at 53.8%. The current
netlist has 29,790 cells and will give a slightly smaller core when the
outline is redone.

The banks stand in two columns of four, centred on the core's height: banks 0
to 3 from south to north on the west edge (mirrored, ``MY``) and bank
``b + 4`` beside bank ``b`` on the east edge (``R0``). The banks' pins are on
their left edge, so both columns face the centre, and a quad's two banks face
each other across the datapath. The columns are 134.4 um tall in a 149.0 um
core and leave about 82 um between them for the pipeline, which runs north
from the quad pins. Every macro has a 2 um halo.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``quad_``, ``clk``, ``rst_n``, ``scan_en``; ``scan_in`` at 10 to 22% and
       ``scan_out`` at 78 to 90% of the edge, just inside the bank columns
   * - north
     - ``miss_``, ``evict_``, ``fill_``, ``bs_``, ``flush_``, ``busy``
   * - power
     - M6

Signal pins on the north and south edges are on M5.

Top outline
~~~~~~~~~~~

The top is built around the four slices in a row, each ``R0``, with 10 um
channels (9.936 um on the 0.432 um step) between them and at each end of the
row, a south strip for the distributor, a north strip for the buses and the
L2 port, and the codec column at the east end.

.. list-table::
   :header-rows: 1

   * - across (west to east)
     - um
   * - margin
     - 1.08
   * - west channel, control port and scan pins
     - 9.72
   * - four slices
     - 4 x 101.088
   * - four channels
     - 4 x 9.936
   * - codec column
     - 62.42
   * - margin
     - 1.08
   * - die width
     - 518.4

.. list-table::
   :header-rows: 1

   * - up (south to north)
     - um
   * - margin
     - 1.08
   * - south strip, about 500 quad wires across the distributor
     - 18.36
   * - slices
     - 151.2
   * - north strip, about 600 bus wires
     - 35.64
   * - margin
     - 1.08
   * - die height
     - 207.36

The strips were planned at 18 and 34 um. With the slice and the margins that
is 205.36 um, which the 2.16 um step rounds up to 207.36 um. The slice row
sits on the first step above the planned south strip, and the north strip
takes what is left. Across, the parts with a 45 um codec column sum to
501.2 um, which is 2.42:1. The width short of 2.5:1 goes to the codec column,
which becomes 62.4 um wide, and the die is 518.4 x 207.36 um (2.50:1).

The north strip has about 740 M4 and 560 M6 tracks, some 1,300 for about 600
wires (fill bus, eviction chain, miss lanes, control broadcast). The south
strip has about 380 M4 and 290 M6 tracks for the quad crossbar's 500.

In the codec column the two metadata ways stand stacked on the east edge
(``R0``), pins facing west into the codec logic. The encoder banks stand
stacked on the column's west side (``MY``), pins facing east into the same
logic. Both stacks are centred on the slice band.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``quad_`` at 25 to 75% of the edge; ``clk`` at its centre
   * - north
     - ``l2_``
   * - west
     - ``ctl_`` (with ``ctl_phase`` and ``ctl_rst_n``), ``rst_n``, ``scan_``
   * - power
     - M9

Pins on the north and south edges are on M5, and on the west edge on M4.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M6 in the slice and M2 to M7 at the top, and clocks on
M4 to M6 and M4 to M7. M7 is the only top layer over the slices and is
vertical, so every horizontal top bus runs in the strips. M8 and M9 carry
power only.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - rails under every row
     - rails in the strips and channels
   * - M5, M6
     - straps, 5.4 um pitch; pins on M6
     - straps, 5.4 um pitch
   * - M7
     -
     - straps, 10.8 um pitch, onto the slices' M6 pins
   * - M8
     -
     - straps, 20 um pitch
   * - M9
     -
     - straps, 40 um pitch, at the bump sites

The memories' supply pins on M4 connect to the M5 straps. At the top the
M6 to M7 and M8 to M9 vias use a wider cut pitch (0.078 and 0.114 um), because
the default cuts break the spacing rule.

The static drop must stay within 3% of 0.63 V per rail, 18.9 mV. The drops of
the two levels add, so we share the limit out: 1.0% (6.3 mV) in the slice and
2.0% (12.6 mV) at the top. The top takes the larger share because its grid
carries the current of all four slices and its own logic from the bumps down
to the slices' M6 pins, while a slice grid feeds only its own rows from straps
5.4 um apart. Each SRAM macro counts as 4 mW: 32 mW (51 mA) for a slice's
banks, and 144 mW for the macros of the whole block. The drop itself is
*(pending)* until the grid is analysed on a placed design.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells may be at most 28% of the cells of each level. SLVT is barred at
both levels for now, so the flow's netlists have none (the slice is 85.7% RVT
and 14.2% LVT, the top 87.9% and 12.1%). The slice's own trial with SLVT
allowed used 6%.

Timing across the boundary
--------------------------

Every slice port is a register inside the slice, and every top signal to or
from a slice is registered at the top within about 20 um of the slice's edge.
Each boundary path then has one register, a short wire and the skew between
the two trees outside the slice.

.. list-table::
   :header-rows: 1

   * - outside share, slow corner
     - input
     - output
   * - top register, clock to output
     - 160 ps
     -
   * - 20 um of M4 or M5 with one buffer
     - 30 ps
     - 30 ps
   * - top register, setup
     -
     - 65 ps
   * - skew against the slice's mean clock
     - 100 ps
     - 100 ps
   * - total
     - 290 ps
     - 195 ps

We give 300 ps of the cycle outside every slice port, which leaves 670 ps
inside less the register's own setup, for a gate or two between pin and
register. Minimum delays are 0 on both sides. The derivation is in Slice port
budgets. In the first placement of the slice every port path met this with
more than 400 ps to spare.

The long buses are chains of these edge registers. The fill bus, the
``fill_hold`` chain and the eviction chain have one register at each slice's
north edge, 111 um apart (slice width plus channel), which is inside the
plan's 150 um. Slice ``s``'s miss lane has ``4 - s`` registers. The metadata
cache and the fill controller register the surface bases before use, because
the base registers sit at the west edge, far from the codec column.

The top's own ports have 500 ps at the south edge, 400 ps at the north edge
(the L2 slice abuts it) and 900 ps of the 2 ns control cycle at the west
edge, as the requirements give them.

Layout reads the functional constraints with ``scan_en`` and ``scan_mode``
left free at an input delay of 0 instead of held at 0, so that its repair
also sees the shift paths and builds trees for both. The slice's timing views
are written from constraints without input drivers, since a driver would
count into every arc of the view.

Test and late changes
---------------------

Scan
~~~~

Scan is full. Scan flops are swapped in after the floorplan and stitched by
location after the first global placement: the flops are taken in a
serpentine through 32 horizontal bands and cut into eight equal chains per
level. Chain ``i`` runs from ``scan_in[i]`` through slices 0, 1, 2 and 3 in
order and then the top's own flops, and leaves through a BUFx4 on
``scan_out[i]``. The reset synchronizers are off the chains. The chains
exist in the layout only: the slice's RTL ties ``scan_out`` to 0, and the
top's RTL passes each chain through the slices in the order above.

.. list-table::
   :header-rows: 1

   * - level
     - flops per chain
   * - slice
     - 985 to 986
   * - top, own flops
     - 792 to 793
   * - whole chain
     - about 4,735, 47 us a load at 100 MHz

Spare cells
~~~~~~~~~~~

Every level gets spares after global placement: every 20 um square of rows
with room outside the macro halos holds at least one set, and sets are added
until they make 2% of the cell area. A set is NAND2x1, NOR2x1, XOR2x1,
INVx1, AO22x1, BUFx2 and SDFHx1, with one tie cell per square. The ASAP7
library has no 2:1 mux, so AO22x1 stands in for it, with the set's inverter
making the complement select. Logic spares have their inputs tied and are
kept from optimization. Spare flops have tied data, sit on ``scan_en`` and the
chains, and are left to the tree builder to take onto ``clk`` leaves. At the
top, every square that holds ``ctl_clk`` registers, and its neighbours, gets a
second spare flop on ``ctl_clk``.

.. list-table::
   :header-rows: 1

   * - level
     - squares
     - sets
     - cells
     - share of cell area
   * - slice
     - 40
     - 114
     - 798
     - 2.00%
   * - top
     - 157
     - 157
     - 1,112
     - 4.34%

At the top the one-set-per-square rule gives more than 2%.

Metal-only changes
~~~~~~~~~~~~~~~~~~

Both changes are later work on the routed base database, each within 30
gates, proved equal to the patched RTL and signed off at the same limits.
Only V1 and the layers above change.

* Change 1 (slice, all four instances): a missing quad stalls while the queue
  holds its last free entry, keeping one for a writeback. In the RTL this is
  the window constant of the ready compare going from 5 to 6, a change to a
  few gates of the ready logic beside the queue count.
* Change 2 (top): a sticky flag set by ``dec_reject``, readable and clearable
  over the control port. The pulse lasts one ``clk`` cycle, so the flag must
  be a spare flop on ``clk`` near the status logic, which every square holds.
  Its ``STATUS`` bit is assigned in the interface with the change.

Verification
------------

The reference model defines the blend and the codec bit for bit. The
stand-alone model is not written yet, and until it is, the testbench's own
model of the blend arithmetic and of the three modes is the checker. The
slice's tags, miss queue and replays and the block's L2 ordering are
model-checked in Murphi at the smallest size at which requests collide. What
the models cover, what they leave out and what they found are in the
Protocol models document.

The testbench is self-checking and written from this document and the
interface by someone other than the RTL's authors. Each run is named by its
``test`` plusarg, and the last column gives the Design review findings that
it covers.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - findings
   * - ``workload``
     - sustained hits over all four slices, then misses of incompressible
       tiles with dirty victims; prints ``FIGURE blend_lanes``,
       ``FIGURE hit_pixels_per_clock`` and ``FIGURE l2_bytes_per_clock``
     -
   * - ``miss_storm``
     - back-to-back misses to new tiles of one slice; no accepted quad is lost
     - 1
   * - ``fills``
     - same-pixel quads to missing tiles, fills back to back to one slice
       against a stream of hits, plane tiles back to back at the shortest L2
       latency
     - 2, 6, 7
   * - ``evict``
     - dirty misses in every slice with write credits withheld, an eviction
       missed again before its write-back leaves, metadata words contending
       for one set
     - 3, 8
   * - ``surfaces``
     - one tile index on four surfaces at once, evictions across them
     - 9
   * - ``core_reset``
     - core reset alone in mid-traffic, with quads, a register write and
       credits in the first cycles after it
     - 10, 11
   * - ``ctl_reset``
     - control reset alone in mid-traffic
     - 11
   * - ``codec``
     - the reserved mode, and the encoder's choice on tiles of every structure
     - 12
   * - ``regs``
     - register map, strobes, unmapped addresses, flush, counters, a sweep of
       blend arithmetic
     -
   * - ``random``
     - random states, coverage, sparse beats, same-pixel runs, stalls and a
       flush in traffic (seeds 1, 2 and 3)
     -

Every run checks at the ports: reads and writes only with a credit and at
most 16 of each, unique read ids, a read's sectors back to back, tile fills
at least 8 cycles apart, read lengths that match the metadata, contiguous
write-backs inside the memory image, the reset rules, no unknown value where
one is checked, every touched tile through its metadata after a flush, the
encoder's mode and exact sectors, every register read, the four counters
against the events seen at the L2 port, and that every quad taken is blended
once. The hit and fill bounds are inside the block and are left to the RTL
assertions. Scan and the two late changes are not in the testbench.

The testbench's L2 model keeps the integration rules and makes these choices:
it grants its first credits 16 cycles after ``rst_n`` rises, drops an
unfinished fill as soon as ``rst_n`` falls, may send a tile's first beat two
cycles after its first credit, and applies a write before a read of the same
sector in the same cycle. The memory holds delta tiles of at most 7 sectors
only. Bytes are counted as 32 for each fill beat plus the enabled bytes of
each write beat. The testbench waits 16 cycles after a blend-state write
response before it sends quads that need the new state, which is more than
the design needs (Slice, Blend states).

In a two-state simulation all twelve runs pass on the current RTL, in 15 s
in all. The four-state runs are not yet all passing.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``blend_lanes``
     - 4
     - 4
   * - ``hit_pixels_per_clock``, per slice
     - at least 3.92 (0.98 of ``BLEND_LANES``)
     - 4.000 (4,096 quads in 1,024 cycles)
   * - ``l2_bytes_per_clock``, both directions, incompressible tiles
     - at least 60.8 (95% of 64)
     - 58.7, 55.9, 53.2, 45.2 and 37.8 at an L2 latency of 1, 8, 16, 24 and
       48 cycles (the workload run uses 24)

The miss path falls short of its goal at every latency.

Equivalence of the slice's placed netlist to its RTL is proved, and a netlist
with one NAND2 changed to a NOR2 is found not equivalent. The early sign-off
checks pass on the placed slice and on the top with the slice's views.
The continuous-integration run from a clean copy takes 11.5 minutes.

The RTL carries assertions at the points below, and the testbench fails on
any of them.

.. list-table::
   :header-rows: 1

   * - where
     - checks
   * - slice
     - quads taken equal quads in S0 to S6 and the queue; a read in S2 writes
       four cycles later; no read of a pixel that S3 or S4 writes; fill rows
       written the cycle after the port; no fill row meets a quad write; queue
       never written when full; evictions and replays start only with their
       part of the pipeline empty; request credits at most 2
   * - distributor
     - quads sent only inside the ready window and outside the hold; spacing
       of one and two cycles; no quad lost or sent twice
   * - memory side
     - row 0 and rows 1 to 7 on each slice's fill port in their cycles; the
       seven-cycle ``fill_hold`` lead; the ``dist_hold`` window; the decoder's
       eight-cycle rate; beats only with a known id and a credit; credit
       counters at most 16
   * - codec
     - row ``r`` out ``2 + r`` cycles after the first beat; rows on the chain
       exactly when scheduled and never from two grants; no buffer row
       overwritten before it is read
   * - control port
     - AXI4-Lite handshake rules; no write taken while the core is in reset


Open items
----------

* The top's own logic is 53,667 cells against 18,000 planned and a limit of
  36,000.
* The S4 multiplier margin, and every figure after clock tree and routing.
* The miss path moves 45.2 bytes per clock at an L2 latency of 24 cycles
  against a goal of 60.8. Each fill completion lowers ``quad_ready`` for eight
  cycles or more, each eviction drains the pipeline, and fills of
  one-sector tiles wait for each other's round trip.
* The four-state runs of the testbench.
* Blend-state writes during traffic and a flush during a reset are not yet
  tested at the slice.
* The codec and memory-side figures marked *(pending)* above.
