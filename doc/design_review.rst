Design review
=============

The plan was reviewed before design work started, against the requirements
alone, by people who had no part in writing it. Each finding below came with a
failing case, and the plan was changed for each. The last column names what
covers the finding now. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Back-to-back misses to new tiles in one slice fill the miss queue while
       the quads sent in the cycles before ready falls still reach the tag
       stage, so four accepted quads find no entry.
     - high
     - 16 entries; ready falls while the free entries are no more than the
       in-flight window, which the specification derives.
     - bench ``test=miss_storm``; pipeline Murphi model; slice assertion that
       no accepted quad is lost
   * - 2
     - Two quads to one pixel of a missing tile replay back to back and the
       second blends over the old destination; replays of one fill meet the
       rows of the next fill on a bank write port.
     - high
     - Replays keep the spacing rule and the fill window; a line stays pending
       until its queue drains.
     - bench ``test=fills``; pipeline Murphi model; slice assertion
       that no quad write meets a fill row
   * - 3
     - Two slices evict dirty lines in the same cycle and one tile is lost;
       pass one of the next tile overwrites rows that pass two has not packed
       while write credits are withheld.
     - high
     - One grant at a time; the buffer between the passes holds three tiles
       (two were measured too few for a tile every eight cycles); a stalled
       pass two holds back the next grant.
     - bench ``test=evict``; encoder assertions
   * - 4
     - Four eviction buses need about 1,460 wires across one cut of the north
       strip, which has about 1,100 tracks.
     - high
     - One 256-bit eviction bus chained through a register and mux at each
       slice's edge.
     - trial global route of the placed top with no overflow in the north
       strip (run 006); the full route is pending
   * - 5
     - The parts sum to 445 x 180 um in a 440 x 178 um outline, slices 1 and 2
       stand 45 um apart, and an 8 um south strip cannot carry the quad
       crossbar.
     - high
     - Codec column at the east end beyond a 10 um channel; strips sized from
       their wire counts.
     - floorplan check of channels, aspect and pin sides on the placed top;
       trial global route with no overflow (run 006); the full route is
       pending
   * - 6
     - With one stop cycle for all slices, a nearer slice's first fill row
       meets the last quad on a bank write port, or the farthest slice misses
       the nine-cycle bound.
     - high
     - The stop is timed for each slice from its own first-row cycle.
     - bench ``test=fills``; fill-bound assertions per slice
   * - 7
     - Three one-sector tiles returned in consecutive cycles reach the decoder
       at 0, 8 and 16, so the third writes its first row 23 cycles after its
       beat arrived.
     - high
     - Fill credits are released one tile at a time, so tiles arrive no faster
       than the decoder takes them.
     - bench ``test=fills`` (plane tiles back to back at the shortest L2
       latency); fill-bound assertion
   * - 8
     - A tile missed right after its eviction reads old metadata, and its read
       can overtake the tile's own write beats.
     - high
     - A miss to a tile in the encoder or write queue waits for its last write
       beat and metadata update; metadata reads wait behind a pending
       write-back of the same word.
     - bench ``test=evict``; message Murphi model
   * - 9
     - Two blend states naming surfaces 0 and 1 hit one line at the same tile
       index, and an eviction cannot form its address.
     - high
     - A 2-bit surface in the line tags, the evictions and the metadata tags.
     - bench ``test=surfaces``
   * - 10
     - Credits, outstanding read ids and fill beats in flight are lost or
       misrouted when only the block resets.
     - high
     - The L2 slice's end of the port is reset with ``rst_n`` (integration
       rule), and both ends restart from zero credits.
     - bench ``test=core_reset``
   * - 11
     - A control reset restores the registers but not the slices' copies, a
       core reset does the reverse, and a state written during a core reset
       never reaches the slices.
     - high
     - All eight states are sent again after either reset with ``quad_ready``
       low until done; no register write is taken while the core is in reset.
     - bench ``test=core_reset`` and ``test=ctl_reset``
   * - 12
     - A tile whose metadata holds the reserved mode never completes and
       ``quad_ready`` stays low; a ``ctl_clk`` spare flop would catch only
       half of the one-cycle reject pulses.
     - high
     - A rejected tile reads one sector, returns its credit and writes eight
       rows of zero; the flag's spare flop is on a ``clk`` leaf.
     - bench ``test=codec``; the second change's bench case (pending,
       metal-only change)
