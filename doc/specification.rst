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
Interface document, which this document does not repeat, and the top's unit
boundaries are in Units of the top.

A path of N cycles begins in the cycle in which its value is on a port and
ends at the closing edge of the N-th cycle. "On the port in cycle k" has the
meaning given in Interface, Slice ports. Every measured figure names the
command or run that gave it, and run numbers refer to the layout run records.

Data flow
---------

Quads enter the distributor at the south edge, and each goes to the slice that
owns its tile (``quad_tile[1:0]``). The distributor buffers two beats and
sends each slice its oldest quad, one per cycle. A quad taken at the end of
cycle ``a`` is on its slice's port in ``a + 3`` at the earliest.

A hit is blended in the slice's pipeline and written into the tile cache. A
miss is queued in the slice and a victim line is taken. A dirty victim is
read out over the eviction chain to the encoder, and the slice then sends a
miss request east along the north strip. The fill controller looks up the
tile's mode and sector count in the metadata cache, reads the sectors from
the L2 slice, and the decoder turns them into eight rows on the fill bus. The
slice writes the rows and replays the queued quads. The encoder packs each
evicted tile in the smallest mode that holds it and writes the tile and then
its metadata byte back to the L2 slice.

Slice
-----

Pipeline
~~~~~~~~

A quad on the slice's quad port in cycle ``q`` is in S0 in ``q + 1``.

=====  =========  ==============================================================================
stage  cycle      work
=====  =========  ==============================================================================
S0     ``q + 1``  input register, for a port quad or a replay
S1     ``q + 2``  tag search over 32 lines, blend-state read, hit, miss or pending decision
S2     ``q + 3``  victim allocation and enqueue of a miss, bank read address, forward selects
S3     ``q + 4``  bank read data, forward mux, factor select, into the operand registers
S4     ``q + 5``  8x8 products; min, max and unwritten channels bypass S5's arithmetic
S5     ``q + 6``  sum or difference with the rounding term, divide by 255, clamp
S6     ``q + 7``  write address and data into the banks, written at the closing edge
=====  =========  ==============================================================================

Three things moved from the plan to balance the stages. The forward selects
are computed in S2 and registered into S3, where the plan had them in S1. The
factor select moved from S4 to S3, so S4 holds only the products. S5 folds the
+128 of the rounding into the sum, and divides by 255 as
``(t + (t >> 8)) >> 8`` on ``t = x + 128``, which equals
``floor((x + 127) / 255)`` for every sum the blend can form.

A hit is written at the closing edge of ``q + 7``, eight cycles by the count
above, so the hit bound of eight cycles is met with no slack. The worst paths
are the S4 multipliers (-73 ps before repair in the slice's own synthesis,
+55.6 ps for the slice after detailed placement in run 007).

Tile cache and blend states
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache holds 32 lines of one uncompressed tile (256 bytes) each in eight
banks of 128 words of 64 bits. Pixel ``(x, y)`` of line ``L`` is in bank
``x/2 + 4*(y mod 2)`` at word ``4*L + y/2``, so a word holds a horizontal pixel
pair. A quad at ``(qx, qy)`` reads and writes word ``4*L + qy`` of banks
``qx`` (pixels 0 and 1) and ``qx + 4`` (pixels 2 and 3). A tile row ``y`` is
word ``4*L + y/2`` of the four banks ``4*(y mod 2)`` to ``4*(y mod 2) + 3``.
The read port serves quad reads in S2 and eviction reads, the write port
serves quad writes in S6 and fill rows.

Each line has a flop tag of surface (2 bits) and tile (24 bits), and valid,
dirty and fill-pending bits. The search in S1 compares surface and tile over
all 32 lines, so two render targets never share a line. A quad marks its line
dirty when it reads it in S2.

Each slice keeps a copy of the eight blend states, written from the ``bs_``
port, and a quad reads its state in S1. The fields that the blend does not
use (``BLEND_CTRL`` bits 31:30, 23 and 11) are not stored.

A replay reads its state again, so the top changes the slices' copies only
while no quad is in the block. After a reset, a blend-state write or a base
write, ``quad_ready`` is held low. The broadcast unit waits 8 cycles, and then until
the distributor, the slice ports and every slice's ``busy`` are clear; a
slice's ``busy`` covers S0 to S6, where replays pass, and a non-empty miss
queue. It then sends states 0 to 7 in eight cycles and lets quads in again.

The caches are tagged by surface index, so a base write must drop what they
hold of the old target. A write of ``SURF_BASE(s)`` or ``META_BASE(s)``
restarts the resend, which also waits until the metadata cache has dropped
the clean words of surface ``s``, and sends bit 31 of state ``s``'s word (a
bit that the register does not store) set, so that each slice drops its
clean lines of surface ``s`` when it takes the state. Dirty lines and words
stay and are written back at the new base, so a surface is flushed after its
last quads before it is pointed at a new target.
With no quad in flight ``quad_ready`` is low for 18 cycles after a state write; with
quads in flight, until the last of them is written and up to 3 cycles more. A
write during the resend restarts it, so software that writes states without
pause holds quads off for as long.

A control reset returns every base register to 0 while the caches may still
hold lines, words and queued misses of the old target. The core therefore
forms every tile, metadata and write-back address from its own copies of the
bases (204 flops in ``rop_top_bases``). The copies follow the registers,
except from the first cycle in which the control reset reaches the core
until the old target is retired. A control reset starts a retirement when a
quad has been taken since the last core reset or retirement:

* the resend holds ``quad_ready`` low, and the quads in flight complete on
  the old bases;
* once ``quads_busy`` is low, the flush sequencer runs a flush of its own,
  which sets no ``FLUSH_DONE`` and does not read as ``FLUSHING``. A
  ``CONTROL`` flush that comes meanwhile waits and runs after it, and one
  that comes earlier, while quads are still in flight, runs first;
* once that flush ends and the control domain is out of reset, the copies
  take the registers, and every surface is dropped as by a base write of all
  four. The metadata cache sweeps, and the resend sends states 0 to 3 with
  bit 31 set.

A base write during the retirement reaches neither the broadcast unit nor the
metadata cache, because the retirement ends by taking the registers as they
are and dropping every surface. ``BUSY`` reads 1 until the retirement's own
flush ends.
The broadcast unit's mask of surfaces to drop is cleared only by a core reset
or once the resend has sent it, so a control reset before the drop does not
cancel it.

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
against the two quads it sent to that slice in the two cycles before, on tile
bits 23:2 and position only. Quads of two surfaces on one pixel are thus also
spaced, which costs a little throughput and saves a surface lookup at the
top. The slice compares each replay against the replays in S0 and S1.

This misses two requirements: the blend result does not reach the next
quad's destination operand in one cycle, and hits do not reach one lane
width of pixels per clock per slice when a slice's quads repeat a tile and
position within three quads. A held quad stalls its whole beat. The
``hit_rate`` run measures, in quads a clock per lane with every quad a hit
and one quad to each slice a beat:

=================================================  ============
hits                                                rate
=================================================  ============
each slice on one pixel every quad                 0.334
on one pixel every second quad                     0.668
on one pixel every third quad                      1.000
disjoint pixels of one position (coverage 3, C)    0.334
random over 32 tiles and 16 positions a slice      0.978
=================================================  ============

The goal of 0.98 is met only by hit streams that never repeat a tile and
position of a slice within two quads, such as the workload run's (1.000).

Miss queue and in-flight window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port quad that misses, or hits a line whose fill is pending, is written into
the miss queue at the end of S2. The queue has 16 entries, each holding one
quad with its line, and replays the oldest entry of one line at a time. A
writeback never takes a queue entry, because a dirty victim's old tag is kept
in the allocation list (below), so every quad needs at most one entry.

``quad_ready`` is a register in the slice and passes two more registers at
the top (the slice edge register and the distributor's), and the quad path
has two top registers (the distributor output and the slice edge), so quads
keep arriving after ``quad_ready`` falls. In cycle ``c`` the slice counts

``free(c) = 16 - occupied(c) - (port quads in S0, S1 and S2 in cycle c)``

and its ready register holds ``free(c) > W`` in cycle ``c + 1``. From the
cycle in which ``free(c)`` drops to ``W``:

* ``c``: the ready register loads 0; quad 1 is on the port.
* ``c + 1`` (``r``): ``quad_ready`` is low on the port, the slice edge
  register still high; quad 2.
* ``c + 2``: the edge register is low, and the distributor makes its last
  decision from the high ready of ``c``; quad 3.
* ``c + 3``: the distributor's ready register is low; quad 4.
* ``c + 4``: quad 5, the last, in S0 in ``c + 5``.

None of quads 1 to 5, the quads on the port in ``r - 1`` to ``r + 3`` of the
slice port contract, is counted in ``free(c)``, so ``W = 5``. A high ready in
``c + 1`` admits six, which ``free(c) >= 6`` covers. With ``W = 4`` the
queue-overflow assertion fires in the slice's unit bench, so 5 is exact.
Change 1 raises the constant to 6 (Metal-only changes).

The pipeline protocol model counts the same quads from a different point. Its
ready register samples the free count after the cycle's own allocation, so
the quads in S0 and S1 fall inside its window of ``TopDelay + 3``, 6 under
the contract. The RTL takes them off ``free(c)`` instead, so its window holds
only the quads not yet in the slice, 5. This document uses the RTL's 5.

Victim choice and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The victim is chosen one cycle ahead from registers only, off the S1 search
path. An invalid line goes first. Otherwise the victim is the least recently
used line that is not pending, not held by a quad or replay in S0 to S6, and
not the line allocated in S2 in the same cycle. The LRU order is an age
matrix over the 32 lines, touched by every S2 read and every allocation. A
line is always eligible: at most 16 lines are pending and at most 8 are held
by quads in flight and the allocation.

A port quad that misses in S1 allocates the victim at the end of S2. The line
is retagged with the new tile and surface and marked pending, and the S1
search of the next quad sees that allocation through a bypass, so two quads
to one new tile never take two lines. The victim's old tag and whether it was
dirty go into the allocation list, 16 entries in allocation order, whose head
is the next miss request.

Evictions, replays and their order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice lowers ``quad_ready`` for each job and starts it once ready has been
low for five cycles, so that no quad can still arrive, and:

* replays of a filled line, with no port quad in S1 or S2;
* the eviction of a dirty victim, the head of the allocation list, with S0 to
  S2 empty;
* the eviction of a flushed line, with S0 to S6 empty.

A victim is held by no quad once its line is allocated, so its readout
competes only with the S2 reads of the read port. Its old data is still in
the banks, and the line is pending, so nothing writes it meanwhile. A flushed
line may still be written by a quad in S3 to S6, so a flush waits for the
whole pipeline. Replays go first, unless ``fill_hold`` stops them while an
eviction waits. The eviction is then done first, also from the middle of a
line's replays, so that the slice does not sit out its turn on the chain.

With ``evict_grant`` on the port in cycle ``g``, ``evict_request`` is low from
``g + 1``, the rows are read in ``g + 1`` to ``g + 8``, and row ``r`` is on
``evict_data`` in ``g + 3 + r``. ``evict_grant`` drives the request and state
registers through logic, because the request must be low in the cycle after
the grant. The slice sends the head of the allocation list as a miss request
once its victim has been read out, and no earlier than the cycle after the
last row of any granted eviction. It holds two request credits after reset,
and ``miss_credit`` is registered, so a returned credit is used a cycle
later.

The slice writes fill row ``r`` at the closing edge of the cycle after it is
on the fill port and counts the rows itself, so a fill must be eight
consecutive rows. Replays of a line leave the queue in order, one per cycle,
and each reads its blend state again but keeps the line found by its first
search. A replay waits while it shares its pixels with the replay in S0 or
S1, and none is issued while the slice's registered ``fill_hold`` is high.
With ``fill_hold`` on the port from cycle ``h``, the last replay is issued in
``h`` and written at the closing edge of ``h + 7``, and the next fill's first
row is on the port in ``k >= h + 8`` (Fill path).

The line stays pending until its last queued quad has been issued, so a new
quad to it queues behind the older ones. ``quad_ready`` rises two cycles after
the last replay is issued, when no other line is waiting, so each completed
fill keeps ``quad_ready`` low for at least eight cycles.

On ``flush_request`` the slice reads out every line dirty at that moment, one
eviction at a time, and leaves them valid and clean. A flushed line that
becomes a victim before its turn carries a flush mark in the allocation list,
and ``flush_done`` waits for its writeback. A second request during a flush
joins it and gets the same ``flush_done``.

The pipeline registers are not clock-gated. 74 clock gates serve the banks'
row registers, the queue entries, the tags, the allocation list and the state
copy, each with its test enable on ``scan_en``. ``miss_*``, ``evict_data``,
``evict_tile`` and ``evict_surface`` are unknown in a four-state simulation
until first used, and every control output is known after reset.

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

=====  ======================  ===========================  =======================
slice  row 0 on its fill port  row 0 written at the end of  cycles from north port
=====  ======================  ===========================  =======================
3      ``a + 4``               ``a + 5``                    6
2      ``a + 5``               ``a + 6``                    7
1      ``a + 6``               ``a + 7``                    8
0      ``a + 7``               ``a + 8``                    9
=====  ======================  ===========================  =======================

The nine-cycle bound is met with no slack at slice 0. No fill beat ever waits
at the decoder, because the credit schedule below keeps tiles eight cycles
apart.

Holds
~~~~~

For row 0 on slice ``s``'s fill port in cycle ``k = a + 7 - s``, no quad may be
on the slice's quad port in ``k - 6`` to ``k + 1``, and the slice must see
``fill_hold`` at least seven cycles before ``k`` to stop its replays. The fill
controller raises two holds per slice from the tile's credit schedule, before
the beat arrives. With the tile's first virtual credit (below) in cycle
``v``:

============================  =====================  =====================  ===================================
signal                        rises                  falls                  effect on slice ``s``
============================  =====================  =====================  ===================================
``dist_hold[s]``              ``v + 3 - s``          ``a + 6 - s``, which   no new quad on the quad port from
                                                     is ``k - 1``           ``v + 6 - s`` to ``k + 1``
slice ``s``'s ``fill_hold``   ``v + 4 - s`` on the   one cycle after the    lead over row 0 of at least 8 cycles
                              slice's port           last row on the port
============================  =====================  =====================  ===================================

The first credit is on the north port in ``v + 3`` and the beat comes no
earlier than ``v + 5`` (Interface, North port), so ``k >= v + 12 - s``. The
distributor applies ``dist_hold`` through one register of its own, so the
quads stop on the port from ``v + 6 - s``, which is ``k - 6`` at the earliest
beat. The ``fill_hold`` bits ride a chain with the same stages as the rows, so
every slice sees the same lead. Holds for several tiles to one slice are
counted, not just set. Because a tile is credited only after the previous one
has arrived, each fill holds its slice for about 8 cycles of ``dist_hold``
and 16 of ``fill_hold``, whatever the L2 latency (workload run).

Fill credits
~~~~~~~~~~~~

Fill credits are worked out three cycles ahead of the port ("virtual"
credits), so that the holds can rise before the credits leave. Reads are
answered in order, so a ring of 16 read ids gives the next read's sector
count. A tile's credits are sent as one run, one per cycle, and the run
starts only when no other run is in progress and the previous tile's first
beat has arrived. A metadata sector read takes one credit and no decoder
time, so its credit does not wait for the previous tile's first beat.

No read is credited sooner than 20 cycles after it was sent. With its request
on the port in ``r``, its run starts no earlier than ``r + 20``, its credit is
on the port in ``r + 24`` and its first beat comes no earlier than ``r + 26``.
At every shorter L2 round trip the fills thus keep the timing of a 26-cycle
one (Miss-path bandwidth).

In the slowest case the previous tile's first beat is on the port in ``a``
(registered in ``a + 1``), the next run starts in ``a + 2``, its virtual
credit is in ``a + 3``, its credit on the port in ``a + 6`` and its first beat
no earlier than ``a + 8``. Tiles thus reach the decoder at least eight cycles
apart, and raw tiles stream back to back once their data waits at the L2
slice. One-sector tiles come every ``L + 6`` cycles, ``L`` being the L2
slice's delay from credit to beat, so every 8 cycles at the shortest. Credits
sent earlier would not bring the data sooner, because the L2 slice answers in
order, but would stretch the holds over the whole round trip.

Misses and tile reads
~~~~~~~~~~~~~~~~~~~~~

* The fill controller keeps two miss entries per slice, matching the slice's
  two request credits, picks lookups round robin over the eight, and returns
  a credit when the entry's metadata lookup hits. A miss whose metadata word
  is being fetched stays queued.
* A miss entry is held while its surface and tile are listed in the
  encoder, from its row 0 until its metadata update is taken. The L2 port has
  no write queue, so by then the tile's last beat has been sent.
* A lookup is issued only while the eight-entry read queue has room for its
  result. At most six tile reads are outstanding at the L2 slice, and a
  metadata read goes ahead of the tile reads queued beyond them. A read holds
  its place for about ``L + 13`` cycles, so six reads cover an L2 round trip of
  up to about 35 cycles.
* A reserved-mode tile reads one sector. Slice ``s``'s miss lane and its
  credits pass ``4 - s`` registers each way.

Codec
-----

The formats are specified in Interface, Codec and Memory image. Each unit was
synthesized on its own with RVT and LVT cells and its registers kept, the
encoder before its fifth tile entry. Both also close at 850 ps.

=======  ======  =========  ===  ==================================================================
unit     cells   registers  LVT  slack estimated at 1,000 ps; cells by part
=======  ======  =========  ===  ==================================================================
encoder  17,613  5,954      5%   +3 ps; pass two 4,773, buffer 3,630, pass one 2,999
decoder  9,657   1,645      20%  +4 ps; alignment 3,849, unpack about 4,500
=======  ======  =========  ===  ==================================================================

Decoder
~~~~~~~

The decoder takes one tile in eight cycles, whatever its mode, and emits one
row per cycle: row ``r`` of a tile whose first beat is at its input in cycle
``b`` is on its output in ``b + 2 + r``. It takes the next tile's first beat in
``b + 8`` or later, which an assertion checks. Its inputs must come from
registers near it, because the first stage holds eight levels of alignment,
about twelve of header arithmetic and the ``W = 27`` patch below.

* Raw: each beat is a row.
* Plane: the first beat's ``dx`` gives the eight ``x*dx`` steps, which stay in
  the window register, and the row base steps by ``dy`` every row.
* Delta: a ring of three beat registers holds the stream. Row ``y`` starts at
  stream byte ``6 + y*W`` and each pixel field is masked, has its sign bit
  flipped and is added to the stored base, which is kept as ``P(0,0) - 2^(w-1)``
  per channel, so no sign extension is needed. Row ``y`` lies within the
  first ``y + 1`` beats for every ``W`` up to 27 but one case: row 0 of a tile
  with ``W = 27`` ends on stream bits 263:256, which the decoder takes from
  the second beat while it is on the input.
* Reserved: the masks are zero, so the rows are zero, and ``dec_reject`` pulses
  for one cycle with row 0.

A channel width above 8 acts as 8, and a bad width or sector count gives
unspecified rows in the same timing. ``dec_in_count`` is only checked.

Encoder
~~~~~~~

The encoder grants the eviction chain to one slice at a time, round robin,
and waits for the slice it has picked, so no slice starves and the chain has
no gap. With ``enc_grant[s]`` high in cycle ``g``, the rows are on the chain
output in ``g + 8 - s`` to ``g + 15 - s``. A counter holds the cycles for which
earlier grants still hold the chain, and slice ``s`` may be granted when it
reads ``9 - s`` or less, so a grant to slice ``b`` after one to slice ``a``
comes at least ``8 + b - a`` cycles later. A grant also needs the next buffer
slot free (or having its last row read in that cycle) and the next of five
tile entries free. A pass two that waits for write credits keeps its slot,
so grants stop once no slot is free and no row is overwritten.

Pass one writes the rows into the buffer straight from the chain register,
one cycle ahead of its input register, so slice 3's chain register must stand
near the encoder's banks. It finds in two stages whether the tile fits a
plane and each channel's delta width. Plane is chosen when the tile fits,
else delta when it takes 7 sectors or fewer (``W <= 27``), else raw.

The buffer has three slots of eight rows (parameter ``SLOTS``). The two
``fakeregfile_64x64`` banks hold pixels 0 to 3 of each row (slot ``k`` at
words ``8k`` to ``8k + 7``), and a register half of 1,024 flops holds pixels
4 to 7. Pass two starts on a slot once all eight rows are in, reads all eight
in every mode, packs the chosen mode into sectors and queues at most two
write beats. The tile's beats leave contiguously at
``{SURF_BASE[31:8] + tile, sector, 5'b0}`` with full byte masks, and its
metadata update follows the last beat. A raw tile's metadata byte is written
as ``0x1C``.

Five tile entries (parameter ``ENTRIES``) track the tiles from grant to
metadata update. Tiles take slots and entries in grant order, which they keep
on the chain, in pass two and at the metadata port. In the encoder's unit
bench, three slots take a tile every 8.00 cycles for raw and plane tiles from
slice 0, slice 3 or all slices, and every 8.01 to 8.06 for delta tiles. The
plan's two slots took 12.0, 10.5 and 11.5 cycles for raw tiles. A tile holds
its entry for 30 to 32 cycles, so four entries capped evictions at exactly
one tile in 8 cycles in the workload run.

Metadata cache
--------------

The cache holds one byte per tile (Interface, Memory image) in two ways of
256 sets, one in each ``fakeram_256x64``. A word holds the bytes of tiles
``4w`` to ``4w + 3`` in bits 31:0, a tag of surface and tile bits 23:10 in bits
47:32, valid in bit 48 and dirty in bit 49. The set is
``{tile[9:8] ^ surface, tile[7:2]}``, so two surfaces drawn over the same
tiles fall into different sets.

The cache is a three-stage pipeline: read in stage A, tag compare in B, write
and result in C. Flush steps, installs of a missed word, encoder updates,
lookups, installs of a probed sector and probes are taken in that order of
priority, and any write-type operation keeps stage A empty for the next two
cycles, so its write meets no read and every later read sees it.

* A miss opens the one outstanding sector fetch, which reads the 32-byte
  sector at ``META_BASE(s) + 32*floor(t/32)``. A buffer keeps the last sector
  read, and every install copies its word from the buffer. The eight words of
  a sector fall in different sets, so only a base write of its surface
  invalidates the buffer.
* A lookup that misses both ways is answered from the buffer when the buffer
  holds its sector, since the buffer then equals the L2 copy. The miss still
  installs the word, so that a later update finds it. A lookup of the
  buffered sector is therefore issued as a write-type operation, once the
  write-back queue has room for a victim, and installs its word from the
  buffer in stage C, whether or not a fetch is open. An install whose word
  is already cached writes nothing. Waiting lookups and updates are released
  when the sector arrives and by the fetch's last install, and look up again.
* The distributor names the metadata sectors ahead of the misses. It keeps,
  for each slice, the surface and the low eight sector bits of its last hint,
  and a quad sent to the slice that differs from them names its metadata
  word, one slice a cycle. The latest hint waits in the cache and goes down
  the pipeline as a probe, which gives no result, once a slot is free and no
  fetch is open. A probe that misses fetches its sector, and all eight words
  are then installed, so that the next probe can replace the buffer. A hint
  names only a tile that a quad is being sent to, so no metadata is read that
  the slices' own misses could not ask for. In the workload run a sector's
  hint comes about 30 to 70 cycles ahead of its first miss, and at most one
  lookup in a window waits for its sector.
* The victim is an invalid way, else a clean one, else the ways alternate.
* A dirty victim is queued as a write-back (two entries) of one 32-byte beat
  whose mask enables its four bytes. A sector read waits behind every queued
  write-back, so the L2 slice sees the write first.
* An encoder update that misses fetches the word, installs it and retries.
* After a core reset a 256-cycle sweep clears both ways. A flush visits all
  512 words, queues the dirty ones and rewrites them clean, and
  ``meta_flush_done`` follows once every queued write has been sent.
* A base write of surface ``s`` holds lookups, updates and probes until no
  fetch, flush or operation is under way. The cache then sweeps its 256
  sets, one write-type operation a set (768 cycles), and clears every valid,
  clean word of ``s`` in both ways, and the buffer if it holds a sector of
  ``s``. The sweep is skipped while no word of ``s`` has been installed since
  the last sweep of ``s`` or the last reset. ``BUSY`` does not cover it.

L2 port
-------

Every north port signal is registered at the port. The read and write credit
counters hold up to 16 credits each. Ids are issued in order from a ring of
16, and a read is sent only while an id is free. Metadata reads go ahead of
tile reads, and tile reads also wait while six are outstanding. A tile read
asks for the tile's sectors at ``SURF_BASE(s) + 256*t`` in one read. Fill beats
go to the decoder or to the metadata cache by the kind recorded with the id.
Between tiles a pending metadata write-back goes ahead of the encoder, and
inside a tile only the encoder's beats are taken, so a tile's beats stay
contiguous. ``l2_wr_last`` marks the last beat of a tile and every metadata
write-back.

In its own synthesis, before the eight-entry read queue, the memory side
without the decoder is 12,239 cells with +46.7 ps estimated at 1,000 ps. Its
3,796 registers are in the fill bus (1,398), fill controller (908), metadata
cache (856) and L2 port (633).

Miss-path bandwidth
-------------------

The goal is at least 60.8 bytes per clock at the north port, both directions
together (95% of 64), on misses of incompressible tiles with dirty victims,
at every L2 round trip from 8 to 29 cycles. The workload run measures it with
the testbench's L2 model in four windows of 256 misses, at L2 latencies of 24,
8, 16 and 29 cycles from read request to data, and reports the lowest as
``l2_bytes_per_clock``. Each window moves 65,792 bytes in (with 8 metadata
sectors) and 65,536 out, timed from its first beat to its last. The first
window starts from the state after the hits, and the eviction rate is
measured between it and the second. ``+l2_latency=N`` runs one window at
``N`` cycles from that first state.

.. table:: North-port bytes per clock by L2 latency

   ===========================  =====  =====  =====  =====  =====  =====  =====  =====
   L2 latency, cycles           1      8      16     24     29     32     40     48
   ===========================  =====  =====  =====  =====  =====  =====  =====  =====
   before the changes below     58.73  55.91  53.19  45.21                       37.78
   frozen RTL, one window       61.54  61.28  59.64  60.97  60.05  57.40  48.46  41.66
   frozen RTL, workload run            61.13  60.77  60.97  60.35
   one window                   62.69  62.69  62.69  62.69  62.69  61.74  58.37  50.32
   workload run's windows              62.70  62.84  62.69  62.57
   ===========================  =====  =====  =====  =====  =====  =====  =====  =====

The workload run gives 62.57, at 29 cycles. The frozen RTL gave 60.35 there
and 60.77 at 16 cycles, and three changes made since (Clocks, modes and
resets) close the gap: metadata sector probes, fill credits held to a 26-cycle
round trip, and six tile reads outstanding instead of five. Undoing one of
them gives, for the four windows at 24, 8, 16 and 29 cycles:

========================================  ===============================
undone                                    workload run's windows
========================================  ===============================
metadata sector probes                    59.26, 60.51, 60.60, 60.08
fill credits held to 26 cycles            59.53, 60.42, 59.56, 62.42
six tile reads outstanding (back to 5)    61.86, 62.02, 62.24, 61.28
========================================  ===============================

In the frozen RTL the losses gathered after metadata sector reads. Such a
read waited in order behind the tile reads already sent, and the lookups of
the new sector's tiles waited for it, so the sector's first tile read left
about 13 cycles after the sector arrived. In the window from the first state,
93 of the 145 idle fill cycles at 16 cycles followed a metadata sector,
against 44 of 97 at 24. The probes read each sector while the quads that
need it are still at the distributor (Metadata cache).

With the sectors read ahead, the shorter round trips did worse, 59.56 at 16
cycles and 60.42 at 8. A tile then reached its slice while the slice was
still waiting for its next eviction grant, so the slice did the eviction,
the replay and their drains one after the other and was seldom idle to take
quads. The distributor's two beats then held every slice's quads behind the
busiest one. With no read credited sooner than 20 cycles after it was sent
(Fill credits), each slice's fill lands just after its eviction readout at
every round trip up to 26 cycles. One window then gives 62.69 at every round
trip from 1 to 26 cycles and 62.69 to 62.72 up to 29, so a shorter round
trip does not lower the figure. The cost is latency: at an 8-cycle round
trip a lone miss gets its data about 18 cycles later, and the ``evict`` run
takes 18,224 cycles instead of 14,564. Five reads were the limit so that a
metadata read could overtake the tile reads queued beyond it, and with the
probes a lookup seldom waits for a metadata read.

The testbench counts the idle port cycles of each window by their cause.
The block never waits for a read or write credit. Below 26 cycles the L2
model's data waits for the held fill credits instead (23 idle fill cycles at
8 cycles, none at 29).

Beyond 29 cycles the six outstanding tile reads set the figure. A read holds
its entry from its request until its last sector arrives, about ``L + 13``
cycles, so at most six tiles and their write-backs, 3,072 bytes, pass in that
time: about ``3072 / (L + 13)`` bytes per clock, 58.0 at 40 cycles and 50.4 at
48, against 58.37 and 50.32 measured. The goal holds to 32 cycles. From 34 to
36 cycles six reads only just cover the round trip, and the window's ramps
bring the figure to 60.1 to 60.2.

Before the changes the holds of each fill covered the whole L2 round trip
(``dist_hold`` high in 51% of cycles per slice), evictions waited for the
whole pipeline, metadata sector reads queued behind every tile read, and a
fetched metadata word was installed twice, which could place it in both ways.
The one-tile fill credit rule alone raised the figure from 45.2 to 54.9. The
workload run on the frozen RTL at 24 cycles with one of the other changes
undone gave:

=====================================================  ======================
undone                                                 ``l2_bytes_per_clock``
=====================================================  ======================
five encoder tile entries (back to four)               56.9
eviction start on S0 to S2 empty (back to S0 to S6)    58.8
metadata lookups answered from the sector buffer       59.3
replay and eviction order                              59.6
five tile reads outstanding (a limit of 6, 8 or 16)    59.6, 58.0, 58.8
eight-entry read queue (back to four)                  60.6
=====================================================  ======================

Control, flush and status
-------------------------

The control registers (``ctl_clk``) and the counters and status (``clk``) are
read across the two domains as synchronous paths. The slave takes the write
address and data separately and writes one control cycle after both are in.
A read in the same cycle as a write to the same register returns either
value. ``CONTROL`` reads as 0. A register write reaches the slices'
blend-state copies four core cycles after it is written.

A flush written to ``CONTROL`` starts the slices' flushes. The top waits for
all four ``flush_done`` pulses and 8 more cycles, so that the last rows on the
chain reach the encoder, then for the encoder and chain to be empty, and then
flushes the metadata cache. ``FLUSH_DONE`` is set when that is done. A flush
request during a flush is ignored. A set and a clear of ``FLUSH_DONE`` in the
same cycle leave it set. A counter clear in the same cycle as an event wins,
and the event is not counted. ``BUSY`` covers a quad on a slice's port for
three cycles, until the slice's own ``busy`` shows it (the slice shows it
after two).

Clocks, modes and resets
------------------------

===========  =======================================================  ========  ===============
clock        source                                                   ``func``  ``shift``
===========  =======================================================  ========  ===============
``clk``      port ``clk``, middle of the south edge                   1.0 ns    10.0 ns
``ctl_clk``  ``clk`` gated every second cycle in ``u_clock_divider``  2.0 ns    follows ``clk``
===========  =======================================================  ========  ===============

The divider is a toggle register that enables a clock gate, so ``ctl_clk`` is
a gated copy of ``clk`` on the same tree and the two are synchronous. The
register has no reset, because the control port must keep its clock through
a core reset and the control domain's own reset pipeline needs it through a
control reset. The constraints define ``ctl_clk`` on the gate's output with
edges 1, 2 and 5 of ``clk``, its real waveform (high 500 ps in every
2,000 ps). Core logic that takes ``ctl_clk`` pulses reads its own copy of
``ctl_phase``, so the port register drives the port alone.

At reset the divider's phase is set once. In the cycle after the core
reset's synchronizer releases (its output high, the first pipeline stage
still low), and only while the control reset's synchronizer still holds,
the divider loads 0 instead of toggling. That cycle ends at the third
rising edge of ``clk`` after ``rst_n`` rises, or at the first in test mode,
where the synchronizers pass their pins. Loading 0 can only drop an enable:
one ``ctl_clk`` period may last three core cycles, and none is ever shorter
than two. A reset of either domain alone does not meet the condition and
leaves ``ctl_clk`` running as it was. All three terms are known from the
first edge of a reset, so the netlist leaves reset with a known phase from
an unknown start. Without the load, the divider's D is its own inverse, and
a four-state simulation of the netlist keeps it, and with it ``ctl_clk`` and
the control outputs, unknown for good.

This load and a gate on two control events were made to the frozen RTL for
the netlist's four-state reset check. The check releases
``rst_n`` first and ``ctl_rst_n`` 8 cycles later, and every control output
must be known from the first edge after ``ctl_rst_n`` rises. Released
together, the resets cannot pass it: before a release nothing tells one cycle
from the next, so ``ctl_clk`` has no known phase, and the control reset's
synchronizer sees unknown edges as soon as ``ctl_rst_n`` rises. Released in
that order, the control registers are reset on known edges, but only after the
core has left its reset. The core therefore takes ``flush_start`` and
``count_clear`` only while the control reset branch to the core (``ctl_run``)
is released. In two states this drops only a flush or counter clear written in
the control cycle in which a control reset reaches the control registers.

The only other change to the frozen RTL is on the miss path, for its
bandwidth goal (Miss-path bandwidth). The distributor names the metadata
sectors that the quads reach and the metadata cache probes them, fill credits
wait until 20 cycles after their read, and six tile reads may be outstanding
instead of five.

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. OCV is 5%
early and late on cells and nets. The memories have a typical timing view
only, so they carry 10%, and every figure that rests on their timing (the
218 ps read data of the tile banks, for one) is an estimate.

In ``func`` ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1, the
clock gates are held open by their test enable on ``scan_en``, and every
register shifts on ``clk`` at 100 MHz with 4.0 ns of the 10 ns cycle outside
every port. Every register is on a chain except the two stages of each reset
synchronizer, which pass their pins straight through in ``scan_mode``.

Resets
~~~~~~

Each reset is released by a two-stage synchronizer on its own clock. ASAP7 has
no scan flop with an asynchronous reset, so each is then a synchronous reset
sent through two common stages and a branch register beside each unit. The
slices take one more register of their own, and the control port's ready
outputs rise one ``ctl_clk`` edge after the control registers leave reset. In
``func`` the constraints bound the reset pins to their synchronizers with a
500 ps maximum delay and no hold check, because the pins carry no clock.

Beyond what the interface states:

* A core reset alone also keeps the slices' blend-state copies and LRU order,
  and ends a flush without ``FLUSH_DONE``. The metadata cache takes no lookup
  during its 256-cycle sweep.
* A control reset alone lowers ``quad_ready`` at most six core cycles after
  ``ctl_rst_n`` falls, until the resend ends. Quads already taken, including
  those in the distributor's buffer, complete with the states from before the
  reset. A flush that ends while the control
  domain is in reset leaves ``FLUSH_DONE`` clear.
* With both in reset, each follows its own rule, and the resend waits for the
  later of the two.

After either reset the broadcast unit waits 8 cycles, so that the slices are
out of reset, then sends states 0 to 7 in eight cycles. ``quad_ready`` rises
22 cycles after ``rst_n`` rises, and 24 cycles after both resets rise
together, or 26 when setting the divider's phase drops a ``ctl_clk`` edge.
A register write that arrives during the resend restarts it (33 cycles after
both resets when the write comes in their first cycle).

``quad_ready``, ``ctl_awready`` and ``ctl_wready`` fall from the first core
reset pipeline stage, one cycle before any unit enters reset. A write whose
address and data were both taken before the reset waits until the core
leaves it. The north port's registers and credit counters are in reset, so
every incoming credit or fill beat is dropped. Every top unit that sends to a
slice is idle for at least 8 cycles after release, so nothing reaches a slice
before it runs.

Sizes
-----

=============================  =======  ===============  ===================================================
level                          planned  cells            macros
                                        (registers)
=============================  =======  ===============  ===================================================
``rop_slice``, four instances  27,000   29,994 (7,993)   8 x ``fakeregfile_128x64`` (1R1W), tile cache banks
``rop_top``, own logic         18,000   52,723 (16,852)  2 x ``fakeram_256x64`` (1RW), metadata ways;
                                                         2 x ``fakeregfile_64x64`` (1R1W), encoder buffer
block                          126,000  172,699
=============================  =======  ===============  ===================================================

Both are the flow's synthesis (``make synth-rop_slice`` and
``make synth-rop_top``) with RVT and LVT cells at 1,000 ps, -60 and -84 ps
before repair. The top's count includes the eight macro and slice instances
and 648 clock gates, most of them inferred by synthesis. SLVT is barred at
both levels for now (28% is allowed). The slice is 86.0% RVT and 14.0% LVT,
and the top 87.5% and 12.5%.

The slice is 11% over its plan. One blend channel takes about 730 cells, so
the 16 channels of four lanes take about 11,600. The top is three times its
plan. The sign-off size check holds it to 1.5 times the 36,000 of the top's
locked limits, 54,000 cells without buffers and ties. It counted 54,342 after
the blend-state drain, 0.6% over. The data registers toward each slice and
the odd stages of the miss-request lanes now hold their data inverted (the
next paragraph says why), which took the count to 52,550. By the units' own syntheses, which sum to about
58,000 cells, some 3,700 more than the whole top, the cells go as follows:

=======================================  ===========  =========
unit                                     cells        registers
=======================================  ===========  =========
encoder, four tile entries               17,613       5,954
decoder                                  9,657        1,645
memory side without the decoder          12,239       3,796
distributor (quad crossbar about 3,200)  8,809
control registers                        about 3,600
slice edge registers, each of four sets  about 1,320
counters, blend-state broadcast, status  1,009
=======================================  ===========  =========

The codec alone is about 27,000 cells, because it unpacks and packs 32
variable-width fields of a row every cycle and holds 3,072 buffer register
bits. ASAP7's scan flops have only a QN output, so a register kept at its own
polarity costs an inverter. The codec stores its buffer stages, write-queue
head and decoder output row inverted, which saves about 3,600 cells, and the
slice-port data and miss-lane stages do the same (1,792 cells); the other
registers still carry one (about 9,000 inverters in the top).

``BLEND_LANES``, the pixels a slice blends per clock, is 4. The plan allowed 2
or 3 if the slice came out far from 27,000 cells. 4 lanes took 29,456 cells
in the slice's own synthesis, and 2 would save about 5,500 at half the hit
throughput, with a hit written at ``q + 8``. 3 do not split a quad evenly. 4
is nearest to the plan and keeps its throughput, so only 4 is implemented,
and an assertion in the blend pipeline fails on any other value.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is sized so that cells, 2% spares, well taps and the eight banks
fill 53% of a core 1.5 times as high as wide. The outline was derived from an
earlier 30,207-cell netlist, and the current 29,994 cells place at 53.5%
(run 007).

=============================================  ====================================
item                                           area or size
=============================================  ====================================
standard cells                                 5,324 um2
spares, 2%                                     106 um2
well taps, one every 25 um of row              80 um2
8 banks, 8.36 x 33.6 um                        2,247 um2
core at 53%                                    14,640 um2, 98.8 x 148.2 um at 1:1.5
die, 1.08 um margins, 0.432 x 2.16 um steps    101.088 x 151.2 um (1:1.496)
=============================================  ====================================

The steps let the slice's sites and M4 and M5 tracks line up with the top's
at every slice origin. The banks stand in two columns of four, centred on the
core's height: banks 0 to 3 from south to north on the west edge (mirrored,
``MY``) and bank ``b + 4`` beside bank ``b`` on the east edge (``R0``). The
banks' pins are on their left edge, so both columns face the centre, and a
quad's two banks face each other across the datapath. The columns are
134.4 um tall in a 149.0 um core and leave about 82 um between them for the
pipeline, which runs north from the quad pins. Every macro has a 2 um halo.

=====  =========================================================================================
edge   pins, on M5 (power pins on M6)
=====  =========================================================================================
south  ``quad_``, ``clk``, ``rst_n``, ``scan_en``; ``scan_in`` at 10 to 22% and ``scan_out`` at 78
       to 90% of the edge, just inside the bank columns
north  ``miss_``, ``evict_``, ``fill_``, ``bs_``, ``flush_``, ``busy``
=====  =========================================================================================

Top outline
~~~~~~~~~~~

The four slices stand in a row, each ``R0``, with 10 um channels (9.936 um on
the 0.432 um step) between them and at the east end of the row. A west
channel takes the control port and scan pins, a south strip the distributor,
a north strip the buses and the L2 port, and the codec column stands at the
east end.

=====================  ===========  =====================  ======
across, west to east   um           up, south to north     um
=====================  ===========  =====================  ======
margin                 1.08         margin                 1.08
west channel           9.72         south strip            18.36
four slices            4 x 101.088  slices                 151.2
four channels          4 x 9.936    north strip            35.64
codec column           80.0         margin                 1.08
margin                 1.08
die width              536.544      die height             207.36
=====================  ===========  =====================  ======

The strips were planned at 18 and 34 um. With the slice and the margins that
is 205.36 um, which the 2.16 um step rounds up to 207.36 um. Across, the parts
with a 45 um codec column sum to 501.2 um, 2.42:1. The width short of 2.5:1
went to the codec column, and the die was 518.4 x 207.36 um (2.50:1) through
placement. After the clock tree and hold repair the column also holds about
2,000 clock buffers and most of the top's hold buffers, and its west side
overflowed in global route (runs 009 and 010), so the column is 80 um wide
and the die 536.544 x 207.36 um (2.59:1, within the plan's 2.5 +- 0.1).

In the codec column the two metadata ways stand stacked on the east edge
(``R0``), pins facing west into the codec logic, and the encoder banks on the
column's west side (``MY``), pins facing east. Both stacks are centred on the
slice band, each stack with a 0.54 um gap between its two memories
(abutting encoder banks broke M4 spacing, run 011). The codec and memory
side, all but the fill bus lanes, are placed in a fence over the full height
of the column, each logic cell with the register it feeds (runs 004 to 006).
The fence is removed before the clock tree, with every cell left where it
stands, so that clock, hold and repair buffers can stand beside their
registers in the column (run 010). They fill 63% of its rows at the
floorplan and 67% after placement. The top's own cells use 30.5% of the rows
outside the slices and halos, against a plan of 25 to 40%.

=====  ===============================================================================================
edge   pins, on M5 (west edge on M4, power on M9)
=====  ===============================================================================================
south  ``quad_`` at 25 to 75% of the edge; ``clk`` at its centre
north  ``l2_`` at 80 to 100% of the edge, over the codec column
west   ``ctl_`` (with ``ctl_phase`` and ``ctl_rst_n``), ``rst_n``; ``scan_in`` at 5 to 15%, ``scan_out``
       spread over 10 to 95%
=====  ===============================================================================================

.. figure:: images/rop_top_placed.png
   :width: 100%

   The top after detailed placement (run 006): slices 0 to 3 from west to
   east, the codec column with its fence at the east end.

Clock trees
~~~~~~~~~~~

Both levels build their trees from LVT buffers (BUFx4 to BUFx12f, a BUFx12f
at the root), on M4 to M6 in the slice and M4 to M7 at the top, with clock
wires estimated on M5. The tree is bounded to 20 ps of its own skew and aims
at 50 ps of slew at the register clock pins at the slow corner, so that the
typical corner stays under sign-off's 60 ps.

* Slice: one tree from the ``clk`` pin on the south edge, leaf clusters of
  at most 24 registers within 40 um. The 74 clock gates are taken in as
  branches and balanced with the free registers. The latency of the
  registers is about 250 to 260 ps at the slow corner; the tree's own skew is
  10 ps (52.8 ps over all derated ways), and the slice's timing views carry
  that latency as the clock pin's insertion delay.
* Top: one tree from ``clk`` at the middle of the south edge to the top's
  16,852 registers, the 648 clock gates, the ``ctl_clk`` gate and divider,
  the four memories and the four slices' ``clk`` pins. The builder counts
  each slice's insertion delay from its view, so a slice pin is reached
  about 230 ps before the top's registers and the slice's registers then
  stand level with the top's (latency 239 ps at the slice pins, up to 487 ps
  at the top's registers). Leaf clusters are smaller than in the slice (16
  registers within 20 um), since the top's registers spread over strips and
  a column some 500 um apart; with 40 um clusters the clock pins reached
  73 to 81 ps of slew.
* ``ctl_clk`` is the same tree behind its gate, so the two clocks stay
  synchronous; the divider's register and the gate stand on a ``clk`` leaf.
* Port registers: every slice port is registered on both sides within about
  20 um of the edge, and the top's port registers sit in the strips nearest
  their pins; the skew at them is what the sign-off clocks check reports.
* Scan chains are stitched gate by gate (see Scan), which keeps most links
  under one clock gate and cut the top's hold buffers from 9,446 to about
  3,000 after the tree.

Strips and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M6 in the slice and M2 to M7 at the top, and clocks on
M4 to M6 and M4 to M7. M7 is the only top layer over the slices and is
vertical, so every horizontal top bus runs in the strips. M8 and M9 carry
power only.

.. table:: Trial global route after global placement (run 006)

   =====  ================  ==========================  ========
   strip  M4 and M6 tracks  wires at the busiest cut    overflow
   =====  ================  ==========================  ========
   north  742 and 556       1,069, over slice 3 (82%)   0
   south  382 and 286       509 (76%)                   0
   =====  ================  ==========================  ========

The plan counted about 600 wires in the north strip and left out the 256
bits of surface and metadata bases that run from the control registers to
the codec, the blend-state broadcast and the miss lanes. The tightest gcell
is at 122% beside the encoder banks, and 6.1% of the die is above 100%.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

======  =================================  ===============================================
layer   slice                              top
======  =================================  ===============================================
M1, M2  rails under every row              rails in the strips and channels
M5, M6  straps, 5.4 um pitch; pins on M6   straps, 5.4 um pitch; M5 at 2.16 um over memories
M7                                         straps 0.544 um wide, 2.7 um pitch, onto the slices' M6 pins
M8                                         straps 2 um wide, 6 um pitch
M9                                         straps 2 um wide, 6 um pitch, under the bumps
======  =================================  ===============================================

The memories' supply pins on M4 connect to M5 straps of their own at 2.16 um,
and these to the M6 straps. At the top the M6 to M7 and M8 to M9 vias use a
wider cut pitch (0.078 and 0.114 um), because the default cuts break the
spacing rule. M7 takes straps of 0.544 um at most (the deck's width
table), M8 and M9 of 2 um with 1 um between straps that wide. At 10.8, 20
and 40 um the straps read 9.0% of drop on VDD (run 013), at 5.4, 8 and 8 um
with 1.6 um on M8 and M9 2.72% on VSS, and at the pitches above 1.46% (run
018). The sign-off command draws each slice's power at its centre, so the
slices' centres are the worst points, and M7 every 2.7 um doubles the V6
arrays onto their M6 pins there.

The top is fed at its bumps alone: each rail's bumps stand 40 um apart across
and 52 um apart up, the VSS grid 20 um across from the VDD grid, and each bump
is a 16 um pad that feeds the M9 straps of its net beneath it.
``scripts/bump_sources.py`` writes these feed points from the final DEF into
the top's sign-off configuration.

The static drop must stay within 3% of 0.63 V per rail, 18.9 mV. The drops of
the two levels add, so we give 1.0% (6.3 mV) to the slice and 2.0% (12.6 mV)
to the top, whose grid carries the current of all four slices and its own
logic from the bumps down to the slices' M6 pins. Each SRAM macro counts as
4 mW: 32 mW (51 mA) for a slice's banks, and 144 mW for the macros of the
whole block. The slice's drop passes its 1.0% in its whole sign-off run; the
top's is in the README with the run that measured it.

Timing across the boundary
--------------------------

Every slice port is a register inside the slice, and the top registers every
slice signal within about 20 um of the slice's edge. Outside the slice a
boundary path then takes at most 290 ps for an input and 195 ps for an
output, and we give it 300 ps of the cycle (Slice port budgets).

The long buses are chains of these edge registers. The fill bus, the
``fill_hold`` chain and the eviction chain have one register at each slice's
north edge, 111 um apart (slice width plus channel), inside the plan's
150 um. The top's own ports have 500 ps at the south edge, 400 ps at the
north edge (the L2 slice abuts it) and 900 ps of the 2 ns control cycle at
the west edge, as the requirements give them.

Layout reads the functional constraints with ``scan_en`` and ``scan_mode``
free at an input delay of 0, so that its repair also sees the shift paths,
and bounds ``scan_en`` by the 10 ns shift cycle (run 001). The slice's timing
views are written without input drivers, which would count into every arc.

Placement results
~~~~~~~~~~~~~~~~~

Both levels are placed within the period with ideal clocks at the slow corner.
Clock trees and routing are not built yet.

======================  ================  ==================  =======  ============
level, run              worst slack,      worst slack, after  hold     trial route
                        global placement  detailed placement           overflow
======================  ================  ==================  =======  ============
``rop_slice``, run 007  -0.4 ps           +55.6 ps            -6.7 ps  0
``rop_top``, run 006    -732.2 ps         +69.2 ps            -6.7 ps  0
======================  ================  ==================  =======  ============

In the slice the worst paths are the S4 multipliers, and two more placement
seeds on the previous RTL gave +54.9 and +46.2 ps. At the top the closest
paths, with 560 to 690 ps of logic, are the decoder's row data, the
encoder's pack stage and the distributor's ready logic, which gathers the
four slices' state across the south strip. The base muxes stand in the
codec column with the fence and read the register copies of the bases
(``rop_top_bases``, 204 flops), which the placer puts at the column's west
edge (run 034), so the wires across the die from the control registers end
at the copies. Hold is left to the repair after the clock tree.

Test and late changes
---------------------

Scan
~~~~

Scan is full. Scan flops are swapped in after the floorplan and stitched by
location after the first global placement. Each of the eight chains of a
level takes one horizontal band with an equal share of the flops, the bands
ordered by the height of their ports. A band is walked clock gate by clock
gate: the flops that share a clock net form a group, the groups are taken in
a serpentine over their centres from the flop nearest the chain's head to the
flop nearest its port, and each group in a serpentine of its own. Neighbours
under different gates see the skew between gated branches, and at the fast
corner nearly every such link needed a hold buffer. Chain ``i`` runs from
``scan_in[i]`` through slices 0, 1, 2 and 3 in order and then the top's own
flops, and leaves through a BUFx4 on ``scan_out[i]``. The chains exist in the
layout only: the slice's RTL ties ``scan_out`` to 0, and the top's RTL passes
each chain through the slices. By the global placement logs a chain holds
1,013 or 1,014 flops in each slice and 2,142 at the top, about 6,200 in all,
62 us a load at 100 MHz. The netlist scan check (``make scan-shift-LEVEL``)
shifts a pattern through every chain of the final netlists and checks each
length against the stitch.

Spare cells
~~~~~~~~~~~

Every level gets spares after global placement: every 20 um square of rows
with room outside the macro halos holds at least one set, and sets are added
until they make 2% of the cell area. A set is NAND2x1, NOR2x1, XOR2x1,
INVx1, AO22x1, BUFx2 and SDFHx1, with one tie cell per square. The ASAP7
library has no 2:1 mux, so AO22x1 stands in for it, with the set's inverter
making the complement select. Logic spares have their inputs tied and are
kept from optimization. Spare flops have tied data, sit on the chains and are
left to the tree builder to take onto ``clk`` leaves. At the top, every
square that holds ``ctl_clk`` registers, and its neighbours, gets a second
spare flop on ``ctl_clk``. The slice has 114 sets (798 cells) in 40 squares
and the top 232 sets (1,686 cells) in 157 squares, 2.00% of the cell area at
each level (global placement logs).

Metal-only changes
~~~~~~~~~~~~~~~~~~

Revision B is revision A's routed layouts changed through their spare cells
alone: only V1 and the layers above change, and no cell is added, moved or
resized. Each change is within 30 gates, equal to its patched RTL and signed
off at the same limits, with a frozen table against revision A.

* Change 1 (slice, all four instances): a missing quad stalls while the
  queue holds its last free entry, keeping one for a writeback. In the RTL
  the ready compare keeps one more entry free (``KEPT_FREE``), so the
  window constant goes from 5 to 6. The layout change is 7 spare cells
  that rebuild bit 0 of the reserved count and replace one term of the
  compare (an AO22 in place of a NAND2, an inverter and a NOR2, which kept
  the slice's ready path within its period).
* Change 2 (top): ``STATUS`` bit 3, ``FILL_REJECT``, a sticky flag set by
  the decoder's ``dec_reject`` pulse and cleared by writing one to it. The
  RTL brings the pulse out of the memory side as ``ev_reject`` and keeps
  the flag in a ``clk`` register of the status unit. Synthesis of the base
  removed ``dec_reject``, which drove nothing, so the layout change rebuilds
  it in a second spare flop: 22 spare gates and 2 spare flops in all, both
  flops on ``clk`` leaves and on their scan chains. The flag stands beside
  the control registers, and the decoder's register beside the decoder.
  The clear is a control write, which the flag takes only in a core cycle
  with ``ctl_phase`` high, two ``clk`` cycles after the control registers
  change it. Revision B's constraints give the paths from ``ctl_clk`` to the
  flag two cycles, and an assertion in the patched status unit checks the
  premise: the clear's control-clock terms (``reject_clear_written``) change
  only in cycles with ``ctl_phase`` low. A write held through a core reset is
  released by ``core_run``, a ``clk`` register, and that path is timed as one
  cycle.

The behaviour at the ports is in the Interface, section Respin (revision
B), and the patches and the cells and nets of each layout change are in the
notes Revision B changes.

Speed grade 1100 MHz
--------------------

The block has a second product, the 1100 MHz speed grade (``rop_slice_1100``
and ``rop_top_1100``): the same block at 909 ps at SS, with revision B's
function in its RTL, the same outlines and the top's pins at the same
places, so that it drops into the same GPU floorplan. Revisions A and B stay
as released; the grade's RTL patches, constraints, settings and floorplan
changes are files of its own, and ``make GRADE=1100`` builds it under
``build/grade1100``.

=======================  ================================  ================================
item                     release                           grade
=======================  ================================  ================================
``clk``                  1.0 ns                            0.909 ns
``ctl_clk``              2.0 ns                            1.818 ns, still ``clk`` over two
function                 revision A; B by metal-only ECO   revision B's, in the RTL
port budgets             ``quad_`` 500, ``l2_`` 400,       the same absolute values
                         ``ctl_`` 900 ps of ``ctl_clk``
latencies                hit 8 cycles, fill 9 to slice 0,  exactly the same
                         forward in one, hold-back of two
outlines and top pins    as released                       the same
=======================  ================================  ================================

Inside the top 0.909 ns leaves 379 ps after the ``quad_`` and ``ctl_phase``
budgets and the uncertainty, 479 ps after ``l2_``, and 888 ps of
``ctl_clk`` after ``ctl_``. Every ``ctl_`` output comes from a register, so
no ``ctl_`` input reaches an output through logic alone.

RTL
~~~

The grade's RTL is a copy of the base tree with the respin's patches applied
as logic, then the grade's own patches (``grade1100/``). Its only patch pads
the encoder's arrays of three slots and five entries to the codes of their
pointers, so that every read is in range by construction (``make GRADE=1100
index-reads``: 0 of 29 reads at the top). No register or cycle was added,
so every latency of the table above holds, and ``make latency`` compares
them with the release's from the bench: hit 8 cycles, fill 9, 8, 7 and 6
cycles to slices 0 to 3, forward distance 3 to 4 quads, the distributor's
path of 3 cycles and hold-back of two quads, and the slice's ready window.
Change 2's clear reaches the fill-reject flag through ordinary logic in the
grade, so its path from ``ctl_clk`` is timed in one ``clk`` cycle, without
revision B's multicycle exception.

Timing
~~~~~~

At 1.0 GHz the slice's worst path used about 958 ps and the top's about
952 ps, with RVT and LVT cells alone, so each level needed about 50 ps back.
The levers were judged in the plan's order at the tree stage, with the
paths read (runs 026 to 028):

* Hold repair pads only the ends that miss its margin. The release's repair
  also padded ends that met it, and such chains stood at the D pins of
  setup-critical paths (run 023). The margins are stated in the grade's
  settings: 14 and 12 ps in the slice, since flat timing reads the slice's
  hold 4 to 6 ps worse than the slice alone, and 9 and 8 ps at the top. At
  the top's route stage the repair then adds 1,398 hold cells where the
  release's kind of repair added 2,161.
* Both levels' trees are built from SLVT buffers, the top's with leaf
  clusters of 20 registers within 24 um. The two trees must be of one
  threshold voltage: with an SLVT tree at the top and an LVT one in the
  slices the trees scaled apart across corners, and at FF the slices'
  registers stood about 40 ps ahead of the top's (run 027). At the top's
  tree stage the largest insertion is 364 ps instead of 450, with 1,985
  buffers instead of 2,340, up to 12 levels instead of 13, and 79 ps
  between registers by the timer instead of 101.
* Repair may swap RVT and LVT cells for SLVT ones of the same footprint on
  the paths that need them. Synthesis still maps to RVT and LVT alone.
* No RTL change was needed for timing.

The top's second ECO round also repairs the hold in ``shift`` of
``rst_n`` and ``ctl_rst_n``. In shift they pass their synchronizers'
bypass and count from ``clk``'s mean arrival like any input, but the
functional constraints give them no hold check, and flat timing found the
path from ``ctl_rst_n`` to the divider's register 2.83 ps short at FF (run
028).

The worst setup paths at the top run from the ``quad_`` inputs into the
distributor through hold buffers that the inputs' own hold checks need: the
capture registers behind clock gates stand about 23 ps after the budget's
reference pin at FF.

Floorplan
~~~~~~~~~

The grade keeps both outlines, the macro placement and the power grid. The
top's pins come from a table of the release top's abstract
(``grade1100/rop_top_pins.tsv``, written by ``make grade-pin-table``), so the
grade's abstract has every pin on the release's layer and rectangle
(``make pins-compare``: 0 differences over 1,414 pins and 1,590 shapes).
The slice's pins are placed by the pin placer, as in the release, and the
top's do not depend on them.

The rows under the L2 pins were the release's most crowded corner (140% in
global route). At 909 ps the route stage's repairs filled them until
detailed routing left 89 violations there (run 026). Global placement now
holds the three rows under the L2 pins' span to 40% of cells, after which
the top routed clean.

Results
~~~~~~~

The figures come from the grade's layouts of the current RTL, the slice's
signed off in run 032 and again in runs 033 and 034, the top's laid out
and signed off in run 034 (release 1.1's grade, run 030, read +20.4 ps, +4.2 ps,
38.1 ps and 435.7 mW).

=====================================  ========================  ==========================
figure                                 ``rop_slice_1100``        ``rop_top_1100``
=====================================  ========================  ==========================
setup at SS, hold at FF (sign-off)     +31.9 ps, +8.8 ps         +16.0 ps, +2.7 ps
flat, setup at SS and hold at FF       both levels together      +18.37 ps, +1.75 ps
clock latency, skew, port registers    225 ps, 16 ps, 8.9 ps     363 ps, 52 ps, 37.6 ps
SLVT share of cells                    4.8%                      11.1%, the trees included
power at the workload (TT)             89.8 mW                   436.3 mW with the slices
static IR drop                         0.85%                     1.59%
=====================================  ========================  ==========================

Both levels' static drop was estimated on the placed design before routing
(``make GRADE=1100 placed-ir-LEVEL``): the slice read 0.87% against the
release's 0.82% on its placement, the top 2.99% against the release's
2.83%, a figure that the layout tool reads far above the sign-off's at the
top (the release's routed top reads 1.50% at sign-off). Both grew by about
6%, and the sign-off figures above confirm the headroom.

The grade's synthesis maps each reset synchronizer's test-mode bypass
(``scan_mode ? pin : stage 2``) into the divider's realign logic as an
OA222 that keeps the mux's consensus term (the pin or not stage 2). With
``scan_mode`` at 0 that term never changes the output, but it leaves a
structural path from ``rst_n`` and ``ctl_rst_n`` to the divider's two
registers, which the sign-off's crossings search reports. The grade's
configuration lists those two crossings as scheme other, ahead of the reset
entries, and the final netlist's equivalence proof, which holds the scan
controls at 0, shows the divider's next state free of both pins.

Verification
------------

The reference model (``model/rop_ref.py``) defines the blend and the codec bit
for bit. Its 29 tests pass (``make reference``), including that the committed
vectors (300 blend pixels, 40 encoded tiles, 4 decode cases) equal a fresh
generation, and a unit bench holds the testbench's own reference functions
against those vectors. The slice's tags, miss queue and replays and the
block's L2 ordering are model-checked in Murphi, as the Protocol models
document describes. ``make model`` finds no error in the message model
(3,777,701 states, 87 s, liveness proved) or in the pipeline model with one
top register (6,211,878 states, 84 s) and at the contract timing (8,875,220
states, 119 s), which reach every cover. In
``make -C model/murphi model-faults`` each of the 13 broken variants ends on
its error trace, in about 4 minutes for all.

The models found three counterexamples, each answered in the RTL:

* A miss to a tile overtook the tile's own eviction rows still on the chain
  and read old data, so the hold must cover the tile from the chain grant. In
  the RTL the slice sends no miss before the cycle after the last row of an
  earlier eviction, and the rows are in the encoder's input register, listed
  in ``enc_tiles``, before that miss reaches the fill controller.
* A quad in flight when a fill ended picked the replaying line as its victim,
  so a replay must count as in flight from S0. The RTL's victim excludes every
  line held by a quad or replay in S0 to S6.
* The window is ``TopDelay + 3`` quads in the model's accounting, 6 under the
  contract. The RTL counts the same quads from a later point and needs 5 (Miss
  queue and in-flight window). Writebacks are in a separate list in both.

The testbench is self-checking and written from this document and the
interface by someone other than the RTL's authors. Each run is named by its
``test`` plusarg and covers the Design review findings listed with it.

==============  ========  ==========================================================================
run             findings  content
==============  ========  ==========================================================================
``workload``              sustained hits over all four slices, then misses of incompressible tiles
                          with dirty victims; prints the three figures below
``miss_storm``  1         back-to-back misses to new tiles of one slice; no accepted quad is lost
``fills``       2, 6, 7   same-pixel quads to missing tiles, fills back to back to one slice against
                          a stream of hits, plane tiles back to back at an L2 latency of 1, miss-queue
                          entries reused behind a slow read
``evict``       3, 8      dirty misses in every slice with write credits withheld, an eviction missed
                          again before its write-back leaves, metadata tags differing in one bit
                          within one set, the victim order checked through each write-back; after a
                          core reset at rest, probes of cached sectors beside metadata updates, which
                          must read no metadata, and a flush whose write credits come one every 12
                          cycles, with every metadata write-back checked at its own sector
``surfaces``    9         one tile index on four surfaces at once, evictions across them
``core_reset``  10, 11    core reset alone in mid-traffic, with quads, a register write and credits
                          in the first cycles after it; a reset while every read credit is held;
                          a reset in test mode
``ctl_reset``   11        control reset alone in mid-traffic, the bases written again after it
``codec``       12        the reserved mode, and the encoder's choice on tiles of every structure
``regs``                  register map, strobes, unmapped addresses, flush, counters, a sweep of
                          blend arithmetic, ``BUSY`` across back-to-back quads
``random``                random states, coverage, sparse beats, same-pixel runs, stalls and a flush
                          in traffic (seeds 1, 2 and 3)
==============  ========  ==========================================================================

The sign-off's bench takes twelve runs at most, so the directed runs below
stand beside them and run in the simulator (``make bench-more``, also in
CI), on both revisions. The slice's sign-off bench also takes
``surface_base``.

=========================  ========================================================================
run                        content
=========================  ========================================================================
``surface_base``           a flushed surface pointed at a new target, then ``META_BASE`` alone
                           moved; quads after the writes use the new target and metadata, and the
                           old target is never read or written again
``delta_width``            delta tiles with width fields of 9 to 15 on one to three channels, each
                           changed by one quad and written back
``miss_bandwidth``         after 128 dirty raw tiles, 256 misses of new raw tiles, four quads a beat,
                           at round trips of 8, 16, 24 and 29 cycles; fails below 60.8 bytes a clock
``flush_resend``           a flush 0 to 40 cycles after a state write's response, and a flush whose
                           write is held through core resets of 1 to 12 cycles
``reset_pulse``            core resets of 1 to 7 cycles at 0 to 12 cycles into a fill, then a checked
                           run on the same tiles, and a first reset of 6 cycles
``hit_rate``               the hit rates of Same-pixel forward and spacing, printed and not judged
``control_reset_traffic``  five control resets of 8 to 16 cycles, 20 to 80 cycles into 200 quads on
                           tiles 4096 to 4295 of a surface away from base 0, with misses queued or
                           dirty victims and L2 round trips of 20 to 60 cycles; the bases are written
                           again, and every read and write must stay in the target
``control_reset_target``   a control reset after a flushed target away from base 0, with no base
                           written; the next quads must read their tiles and metadata at base 0 and
                           never touch the old target
``control_reset_redo``     four rounds of quads at a target away from base 0, a control reset and
                           its write-back, then a second control reset 0 to 500 cycles after
                           ``BUSY`` reads 0, while the drop is pending; no base is written, and the
                           next quads must read their tiles and metadata at base 0
``reject_reset``           revision B: a ``STATUS`` clear taken as core resets of 2 to 12 cycles
                           begin
=========================  ========================================================================

Every run checks at the ports: reads and writes only with a credit and at
most 16 of each, unique read ids, a read's sectors back to back, tile fills
at least 8 cycles apart, read lengths that match the metadata, contiguous
write-backs inside the memory image, the reset rules, no unknown value where
one is checked, every touched tile through its metadata after a flush, the
encoder's mode and exact sectors, every register read, the four counters
against the events seen at the L2 port, and that every quad taken is blended
once. The hit and fill bounds are inside the block and are left to the RTL
assertions. Scan and the gate on two control events are not in the
testbench.

``ctl_phase`` must alternate in every cycle. The one exception is the
setting of the divider's phase when ``rst_n`` rises with the control domain
still in reset: ``ctl_phase`` must then read 0 and 1 in the two cycles that
Interface, Clocks and resets names, and the cycle before the 0 may read 0 as
well. Until that setting a netlist started from unknown values may show
an unknown phase.

The sequences set the reset and test-mode inputs, and the testbench passes
them to the block at the next falling edge of ``clk``, so the block still
sees each change at the same rising edge. Wired straight to the sequences'
signals, the two-state netlist simulation computed the term ``rst_n`` AND
``scan_mode`` of the synchronizer's bypass only at time 0. In test mode the
core reset then took the synchronizer path, and ``quad_ready`` rose 22
cycles after ``rst_n`` instead of 20.

The testbench's L2 model keeps the integration rules and makes these choices:
it grants its first credits 16 cycles after ``rst_n`` rises, drops an
unfinished fill as soon as ``rst_n`` falls, may send a tile's first beat two
cycles after its first credit, and applies a write before a read of the same
sector in the same cycle. Its latency (24 cycles, or each of the workload's
window latencies in turn, or ``+l2_latency``) runs from a read request to the
cycle from which its data can be sent. The memory holds delta tiles of at most 7 sectors only. Bytes are
counted as 32 for each fill beat plus the enabled bytes of each write beat.
Quads that need a new blend state follow its write response by 16 cycles,
more than the design needs.

The figures below come from release 1.0.1's run (run 025, one
``make signoff`` of commit 2f20573, whose figures equal run 024's) on the
final layouts and their RTL; release 1.1's clean run (run 029, one
``make signoff`` of commit 8e9d24f) gives the same figures. The two-state
bench time and the mutants come from ``make function-rop_top`` and
``make function-rop_slice`` with the metadata phases of ``evict``, which
came after run 025.

.. table:: Results on the current RTL

   ======================================  ===========================  =============================================
   check                                   command                      result
   ======================================  ===========================  =============================================
   twelve bench runs, two-state            ``make function-rop_top``    all pass, about 16 s in all with Verilator
   twelve bench runs, four-state           ``make sim``                 all pass
   twelve bench runs, synthesized netlist  ``signoff``, gatesim only    all pass from four starts, cycle counts as on the RTL (run 025)
   ``blend_lanes``                         ``make sim``, workload       4 (goal 4)
   ``hit_pixels_per_clock``, per slice     ``make sim``, workload       4.000, 4,096 quads in 1,024 cycles (goal 3.92)
   ``l2_bytes_per_clock``                  ``make sim``, workload       62.57 (run 031, mended RTL), lowest over 8 to 29 cycles (goal 60.8)
   mutants, top, all and control draws     ``make function-rop_top``    29 of 30 (96.7%, bar 85%), 18 of 20 (90%, bar 70%)
   mutants, slice, all and control draws   ``make function-rop_slice``  28 of 30 (93.3%), 20 of 20
   line and branch coverage, top's runs    ``signoff``, coverage only   99.0% and 98.1%, one unreachable default excluded (run 034)
   bench's reference against the vectors   ``make reference``           344 cases agree
   slice's placed netlist against its RTL  ``make equivalence``         equivalent (one NAND2 made a NOR2 is caught)
   final netlists against their RTL        ``make equivalence-LEVEL``   all four equivalent, every point proven
   DRC, further draws on revision B        ``make drc-draws``           five a level, no marker beyond stock rules
   early sign-off, both levels             ``make early``               pass (placed slice; top with slice views)
   clean-copy continuous integration       ``.ci/run``                  14 steps pass (cb403bc, run 034)
   ======================================  ===========================  =============================================

Of the first draw's survivors, the metadata tag bit, the LRU eligibility
term, the read-credit clear on reset and the S3 term of the slice's
pipeline-active signal are now caught by the cases added to ``evict``,
``core_reset`` and ``regs``. Two survivors of the later draw are caught by the
metadata phases at the end of ``evict`` (``make function-rop_top``):

* With the second write-back entry loaded whenever it is the tail, a
  write-back held at the head of a full queue took the sector address of
  whatever stood in stage C, so its word was written to another sector.
  No earlier run reached that state.
* With probes issued while a write is in stage A or B, a probe read its
  tags before that write, or during it, when the macro gives the last read
  word. It then missed on a sector whose eight words were cached and read the
  sector again (seven reads in ``make metadata-bad``).

The other survivors change nothing that any port can see, or only timing,
which no bound of this specification limits:

* The miss request's tile and surface bits are wrong only in cycles without
  ``miss_valid``. The fill bus carries the word beside its valid bit through
  the same number of registers, and the fill controller loads it only with
  the valid bit.
* Bank 0's extra read on odd eviction rows is never used.
* With the metadata update wait held for one cycle only, an update that
  missed retries every four cycles while its word is fetched, rather than
  after the fetch's last install. A retry can open no fetch while one is
  open, so lookups and probes only wait longer for the pipeline. The
  metadata reads then differ in order, and in which sectors the buffer still
  holds, but no run's result.
* With slot 15's flush mark always set, the marks are a superset of the
  RTL's, so ``flush_done`` can only wait longer, for the readout of slot 15's
  dirty victim, which is done in any case. Whether a line dirtied during a
  flush is written back by it is free (Interface, Control port).
* The metadata sector-valid term can differ only on a metadata beat outside
  the beat state. The one metadata read is sent as the fetch enters that
  state and reads are answered in order, so the L2 rules allow no such beat,
  and the assertion ``beat_expected`` checks it in every four-state run.

The RTL carries assertions at the points below, and the testbench fails on
any of them.

============  ======================================================================================
where         checks
============  ======================================================================================
slice         quads taken equal quads in S0 to S6 and the queue; a read in S2 writes four cycles
              later; no read of a pixel that S3 or S4 writes; fill rows written the cycle after the
              port; no fill row meets a quad write; no eviction read meets a quad read; queue never
              written when full; evictions start with S0 to S2 empty (S0 to S6 for a flush) and
              replays with no port quad in S0 to S2; request credits at most 2
distributor   quads sent only inside the ready window and outside the hold; spacing of one and two
              cycles; no quad lost or sent twice
memory side   row 0 and rows 1 to 7 on each slice's fill port in their cycles; the nine-cycle bound;
              the seven-cycle ``fill_hold`` lead; the ``dist_hold`` window; one tile credited at a
              time; the decoder's eight-cycle rate; beats only with a known id and a credit; credit
              counters at most 16
codec         row ``r`` out ``2 + r`` cycles after the first beat; rows on the chain exactly when
              scheduled and never from two grants; no buffer row overwritten before it is read
control port  AXI4-Lite handshake rules; no write taken while the core is in reset
============  ======================================================================================

Open items
----------

* Beyond a round trip of 29 cycles the six tile reads limit the L2 figure
  (61.74 bytes a clock at 32 cycles, 50.32 at 48), and at short round trips
  a single miss waits about 18 cycles longer than before the metadata fetch
  ahead.
* The surviving mutants that only delay (the metadata update wait, the flush
  mark) have no bound to be tested against. The top's control draw catches
  18 of 20 and its full draw 29 of 30, the slice's 20 of 20 and 28 of 30.
* Blend-state writes during traffic and a flush during a reset are not yet
  tested at the slice.
* Same-pixel forward and hit throughput are missed (Same-pixel forward and
  spacing): same-pixel streams run at a third of the lane rate, and random
  hits at 0.978 against the goal of 0.98.
* The four-state reset check releases ``ctl_rst_n`` eight cycles after
  ``rst_n``; released together, no four-state simulation can give the
  divider a known phase.
* In the release's RTL fifteen reads in the encoder (grant, buffer, tiles
  and pack units) index arrays of 3 or 5 entries by pointers that the RTL
  does not keep in range by construction, so an out-of-range read gives x
  in simulation and any value in the netlist (``make index-reads``; the
  synthesis findings name 13 of them, the first read of each array in a
  module). The top's equivalence proof takes such an x as any value (run
  024); that every pointer stays in range is not proven. The 1100 MHz
  grade's RTL pads every such array to its pointer's codes, so none is
  left there. The grade's top reference still holds x from the unused
  defaults of if and case chains in other units (the L2 port, the status
  unit, the fill controller and the metadata cache), which its proof also
  takes as any value.
