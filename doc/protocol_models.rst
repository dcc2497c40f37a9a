Protocol models
===============

The tile cache, the miss queue, the replays and the ordering of tiles and
metadata against the L2 slice were model-checked in Murphi before their RTL.
Two models sit in ``model/murphi``:

* ``messages.m`` follows the messages between the slices, the fill controller,
  the encoder, the decoder, the metadata cache and the L2 slice with its three
  credit channels. A message that arrives in a state that does not expect it
  is an error.
* ``pipeline.m`` follows one slice cycle by cycle, with its tag table, miss
  queue, replays, eviction reads and fill rows, and the top's ready register,
  distributor and fill timing around it.

Both check ownership, data, order and deadlock. ``make -C model/murphi model``
generates each verifier with rumur (Debian package ``rumur``), compiles it with
``cc -O2 -mcx16 -pthread``, runs it with four threads and fails on any error,
deadlock or cover property that is never reached. ``make -C model/murphi
model-faults`` runs the broken variants listed below and passes only if every
one of them ends on its own error trace. Output goes to ``build/model``. The
models are not run in CI.

.. list-table:: Results (4 threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``messages.m``
     - 3,777,701
     - 13,481,594
     - 87 s
     - no error, liveness proved
   * - ``pipeline.m``, one top register
     - 6,211,878
     - 12,557,361
     - 84 s
     - no error, every cover reached
   * - ``pipeline.m``, contract timing
     - 8,875,220
     - 17,864,454
     - 119 s
     - no error, every cover reached
   * - 13 broken variants
     -
     -
     - about 4 min in all
     - each caught

Message model
-------------

The model has two slices of one line each. Tile ``t`` lives in slice ``t``,
and both surfaces use both tiles, so a slice evicts one surface's tile to
fill the other's at the same tile index. Both tiles of a surface share one
metadata word, and the two surfaces' words compete for a metadata cache of one
entry. The encoder has its two tile buffers, and the write queue and the write
channel have one entry and one credit each, which the L2 slice returns at any
later step. The request table holds two reads. Tile 1 of surface 1 starts with
the reserved mode in its metadata byte.

Data are checked with a current bit on every copy of a tile and of a metadata
byte: a blend of a tile, or an encoder update of its metadata byte, marks every
other copy stale, in memory, on the eviction bus, in the encoder, in the write
queue and in reads on their way back. The properties are:

* every fill decodes sectors that are current, read with a current metadata
  byte, and a reserved-mode fill gives zero only while the tile has never
  been blended;
* a valid line holds the tile's last blend, and no copy of that tile is on the
  eviction bus, in the encoder or in the write queue (ownership);
* unexpected messages are errors: fill rows for a line that is not waiting
  for them, a fill beat while the decoder still holds a tile, a metadata
  sector that the cache is not waiting for, eviction rows into an encoder
  buffer that pass two has not packed, and two slices on the eviction bus;
* from every reachable state, a state with no miss, eviction, write-back or
  read outstanding can be reached (liveness), which also rules out deadlock.

We made these abstractions:

* A read takes its sectors from memory when it is sent, and a write beat
  reaches memory when it is sent. This is the L2 slice's rule that a later
  read of a sector sees an earlier write. Read credits are always available.
  Reads return in order, and a read's beats need fill credits.
* Only tile 0 of surface 0 may be encoded into one sector (plane). Every other
  eviction writes two sectors (raw). This halves the run time, and the current
  bits catch stale metadata whatever the modes.
* Rows travel as one message per tile on the eviction bus and as one fill per
  tile from the decoder.

Pipeline model
--------------

The model has two lines and three tiles, with two quad positions in a tile, so
that quads of one tile can follow each other without sharing a pixel. Lines
start holding tiles 0 and 1, clean. The top sends at most five quads, one per
cycle at most, and the run then starts again. A pixel's bank value counts the
quads blended into it, and every quad carries its place in program order for
its pixel. The S5 result must equal that place, which catches a lost update, a
stale destination and a blend out of program order.

The timing is that of the specification. A quad on the port in cycle ``q`` is
in S0 in cycle ``q + 1`` and writes at the closing edge of cycle ``q + 7``.
The bank read in S2 does not see a write at the same edge, so a quad 3 cycles
behind takes the S6 result register and a quad 4 cycles behind takes the
write-back register. The distributor holds a quad whose pixel was sent in
either of the two previous cycles. The top raises ``fill_hold`` 7 cycles
before row 0, sends no quad on the port from ``k - 6`` to ``k + 1`` around row
0 in cycle ``k``, and the rows are written one cycle after they are on the
port, positions in rows 0 and 4. Every quad or replay write during the eight
row writes is an error, and so is an eviction read that meets a quad in S2.

Ready is registered in the slice, and ``TopDelay`` registers of the top stand
between it and the distributor's decision, so that with ready low on the slice
port from cycle ``r`` quads can still be on the quad port in cycles ``r`` to
``r + TopDelay``. Ready falls while the free entries of the miss queue are no
more than the in-flight window. Up to two entries can start taken by lines
outside the model, which free them at any cycle, so that the queue can start
close to its limit. The model runs in two configurations:

* as written, with ``TopDelay`` 1, a window of 4 and 6 entries, where five
  quads can fill the queue;
* with the quad port contract's ``TopDelay`` of 3 (quads on the port up to
  ``r + 3``), a window of 6 and 8 entries, where five quads cannot fill the
  queue and that cover is left out.

Cover properties show that the run reaches a full miss queue, two writebacks
waiting, a replay forwarded from S6, a quad forwarded from the write-back
register, a replay held by ``fill_hold``, and a quad written in the cycle
before row 0.

Decisions
---------

The models needed these rules, which the plan did not state. Each is now part
of the specification.

#. The hold of a miss covers its tile from the grant of the eviction bus, not
   only from pass one. The message model found a miss overtaking its tile's
   own rows: slice 1 evicts tile A of surface 1 for B, B's fill completes and
   a quad misses A again while A's rows are still on the bus. The fill reads A
   before pass one has recorded it, and the fill returns old data. In the
   slice with 32 lines this needs only a quad to A right behind the one to B.
#. The in-flight window is ``TopDelay + 3`` quads when the ready register
   samples the free count after the cycle's own allocation and replay: the
   quads in S1 and S0, the one on the port and the ``TopDelay`` that the top
   can still send. A window one smaller overflows the queue (variant
   ``FaultShortWindow``, at one top register). Under the quad port contract
   this is 6 quads, or 7 if the ready register samples the count before the
   cycle's allocation. The model keeps writebacks in a list of their own. If
   a writeback takes a queue entry, as the plan has it, each of these quads
   can bring one, and the window counts 12 entries of the 16. The RTL keeps
   writebacks apart too, and counts the same quads from its own free count,
   which already leaves out the port quads in S0 to S2; in that accounting
   the window is 5 (see the specification's miss queue section).
#. A replay counts as in flight from S0. A victim must have no replay in S0 or
   S1 and no quad or replay in S2 to S6. The pipeline model found a quad that
   was already in flight when the fill ended reaching S1 just after the last
   replay had left the queue, choosing the replaying line as its victim, and
   the replay then wrote into a line that held another tile.
#. Replays start only when the slice's ready has been low for
   ``TopDelay + 1`` cycles (4 under the contract) and the quad port register is
   empty, so that no quad can reach S0 in the same cycle. They need
   ``fill_hold`` low in the previous cycle and no eviction waiting, and a
   replay whose pixel was issued in either of the two previous cycles waits.
#. The slice raises ``evict_request`` once its ready has been low for
   ``TopDelay + 1`` cycles and the port register, S0 and S1 are empty. S2 is
   then free from the cycle after any grant. It sends the miss for the new
   tile after the last row has been read, as the slice port rule says.
#. Fill credits go to the oldest read only, and to a tile read only while the
   decoder holds no tile. A metadata sector takes its credit at once.
#. A metadata read waits while a write-back of the same word is in the write
   queue. Once a write beat is sent, the L2 slice keeps the order.
#. The encoder grants the eviction bus only while the bus is empty and the
   next pass-one buffer is free. Rows that arrive at a busy buffer are an
   error, because the slice sends them on fixed cycles.
#. The metadata cache serves one miss at a time. The requester, fill
   controller or encoder, completes its lookup or update in the step in which
   the sector arrives, so the two cannot take the entry from each other
   without progress.
#. The encoder's metadata update reads the word first when it is not cached.

Counterexamples and testbench cases
-----------------------------------

Each broken variant removes one rule. The testbench case named with it should
be written so that the same fault fails it.

.. list-table::
   :header-rows: 1

   * - variant
     - what the model reports
     - testbench case
   * - ``FaultNoMissHold`` (no hold on the encoder and write queue)
     - fill returns data other than the last written
     - ``evict_then_miss``: a dirty tile is evicted while the L2 model withholds
       write credits, and the same tile misses again at once
   * - ``FaultNoBusHold`` (hold ignores rows still on the eviction bus)
     - fill returns data other than the last written
     - ``evict_then_miss_bus``: quads to B and then A right behind it in one
       slice, A dirty and the LRU line, slice 0 (longest bus)
   * - ``FaultNoMetaHold``
     - fill reads with stale metadata
     - ``meta_writeback_then_read``: an eviction updates a metadata word, a
       miss of another surface's tile evicts that word while write credits
       are withheld, then the first tile misses again
   * - ``FaultGrantWithoutBuffer``
     - pass one overwrites a tile that pass two has not packed
     - ``encoder_credit_stall``: dirty misses in all four slices at once with
       write credits withheld
   * - ``FaultEarlyFillCredit``
     - fill beat overruns the decoder
     - ``fill_back_to_back``: plane tiles returned at the L2 model's shortest
       latency, fill bound asserted from the north port
   * - ``FaultReservedNoRows``
     - liveness violated
     - ``reserved_mode_fill``: a quad to a tile whose metadata byte holds the
       reserved mode completes with zero destination
   * - ``FaultTagWithoutSurface``
     - a valid line holds another tile's blend
     - ``two_surfaces_same_tile``: two blend states with surfaces 0 and 1 draw
       the same tiles
   * - ``FaultShortWindow``
     - an accepted quad finds the miss queue full
     - ``miss_queue_window``: back-to-back misses to new tiles in one slice
       with the queue near its limit, no accepted quad lost
   * - ``FaultReplaySpacing``
     - blend out of program order or on a stale destination
     - ``replay_same_pixel``: several quads to one pixel of a missing tile
   * - ``FaultReplayInFill``
     - a quad or replay writes the banks during fill rows
     - ``replay_then_fill``: two fills to one slice back to back, the first
       with queued quads
   * - ``FaultEarlyUnpend``
     - blend out of program order
     - ``pending_until_drained``: a quad to a pixel with queued quads, sent in
       the last cycles before ready falls at the end of the fill
   * - ``FaultVictimInFlight``
     - replay to a line that lost its tile
     - ``victim_with_replay``: a miss that reaches S1 while the last replay of
       the LRU line is in S0 or S1
   * - ``FaultMissBeforeEviction``
     - blend on a stale destination
     - ``evict_before_fill``: a dirty victim with the eviction grant delayed
       and the fill returned at once

What the models leave out
-------------------------

* The message model has one line a slice, two of the four slices and one
  metadata cache entry. Flush, resets and the control port are not modeled.
* The pipeline model has no liveness property. Its check alone took over
  eight minutes at this size, so the run relies on rumur's deadlock check
  (a state whose every step leads back to itself), which finds a stall but
  not a cycle of states that makes no progress. The message model does check
  liveness.
* The grant of the eviction bus, fill starts and background entries are free
  choices, but row 0 always comes exactly 7 cycles after ``fill_hold`` rises.
  A later row 0 moves the quad stop with it and only widens the replay
  margin.
* Under the contract timing the queue never fills, so the window of 6 is
  derived there and checked, with its one-short failure, at one top register
  only.
* With two lines, a quad can find no victim where the slice's 32 lines always
  have one. Such a quad is dropped, and its tile takes no further quads in
  that run. This happens in many runs, which the cover ``tile lost for want of
  a line`` counts.
* The blend-state table, coverage, write masks and the blend arithmetic are
  not in the models. One blend adds one to the pixel's value.
