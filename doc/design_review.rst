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
       strip (run 006); the routed top: global route without overflow after
       the clock tree and repairs, detailed route with no violation (runs 011
       to 014)
   * - 5
     - The parts sum to 445 x 180 um in a 440 x 178 um outline, slices 1 and 2
       stand 45 um apart, and an 8 um south strip cannot carry the quad
       crossbar.
     - high
     - Codec column at the east end beyond a 10 um channel; strips sized from
       their wire counts.
     - floorplan check of channels, aspect and pin sides on the placed top
       and on the routed top (``make routedcheck-rop_top``: channels 9.72 to
       9.94 um, aspect 2.59, every pin on its side); global route with no
       overflow after the codec column grew to 80 um and its fence was
       lifted before the clock tree (runs 009 to 011)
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

Second review
-------------

A second reading of the plan against the requirements gave six more cases,
none of them run at the time. Each is now a directed phase of a bench run,
checked at the ports; the checks that need the block's internals are in the
review bench (``make review``), which is outside sign-off. Cases 13 to 16
were already handled by the RTL, case 17 needed an integration rule, and
case 18 failed and is fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The stop for a fill started from the beat at the north port, so a
       quad already past the distributor was written in the cycle of row 0 in
       the nearest slice, and a bank's one write port lost one of the two
       writes.
     - high
     - The holds are raised from the tile's credit schedule, before the beat,
       and timed for each slice. The last quad is on the slice port seven
       cycles before row 0 and the next one two cycles after it, with no slack
       either side.
     - bench ``test=fills`` (fill-collide phase: lost quad writes show in the
       memory image); review bench (``make review``): write-port collision
       monitor and the count of quad writes that reach the banks in each
       slice
   * - 14
     - A quad to a tile whose dirty line was just taken as a victim missed
       into a clean line, and its fill was read from the L2 slice before the
       earlier eviction of the same tile had been written.
     - high
     - Miss requests leave in allocation order, each after its own victim is
       read out and after the last row of any granted eviction. A slice takes
       no quad while it has flush evictions left, so a line cleaned by a flush
       is not seen by a quad during that flush.
     - bench ``test=evict`` (overtake phase): the tile is read only after its
       write-back ends, and the memory matches the reference
   * - 15
     - Writebacks and quads shared the miss queue, so with every line dirty
       the queue either filled with quads that all waited for a writeback, or
       lost accepted quads.
     - high
     - The victim's old tag stays in the allocation list, so a writeback never
       takes a queue entry.
     - bench ``test=miss_storm`` (dirty-storm phase), with a progress
       timeout; slice assertion on a full queue
   * - 16
     - Two encoder buffer halves with a grant only after a half is freed took
       at least 21 cycles for two raw tiles, about 24 bytes per clock of
       evictions and 49 for both directions.
     - high
     - Three buffer slots and five tile entries. Evictions alone take
       8.00 cycles a tile (32.0 bytes per clock), and raw misses with dirty
       victims reach 62.0 bytes per clock over the steady part of the window
       at an L2 latency of 24.
     - bench ``test=workload`` (eviction-rate phase, against 30.4 and 60.8
       bytes per clock)
   * - 17
     - The L2 slice's end of the port left reset before the block's credit
       counters and granted credits that the block dropped, for good.
     - high
     - An integration rule (Integration notes, Resets): the L2 end puts no
       credit on the port before the cycle that the eighth ``clk`` edge after
       ``rst_n`` closes. A credit in the cycle that the sixth edge closes is
       kept, and one a cycle earlier is lost; two cycles are left for a
       synchronizer that resolves late.
     - bench ``test=core_reset +l2_release=5``: the whole run at that limit,
       and the block must spend every credit the L2 end granted; the same run
       with ``+l2_release=4`` fails (15 of 16 of each); review bench compares
       both ends' credit counts whenever the port is quiet
   * - 18
     - A quad that missed read its blend state again when it replayed, so a
       state rewritten or reset while it waited gave it the old surface with
       the new factors.
     - high
     - A quad uses one blend state whole, the one held when it was taken.
       The top holds ``quad_ready`` low after a state write or a reset, waits
       until no earlier quad is in the block, then sends all eight states.
     - bench ``test=ctl_reset`` (state-change phases; failed before the fix:
       4 quads used the old surface with the new factors); top smoke monitor;
       assertion ``sent_with_no_quad_in_flight``

Closure findings
----------------

The open items of the top's first whole sign-off run and the weaknesses
listed beside it were worked from their reports to their causes. Each
class names the run record or test that decided it.

.. list-table::
   :header-rows: 1

   * - class
     - cause found
     - fix
     - run or test
   * - hold in shift at the control inputs; ``ctl_phase``'s port skew
     - the tree balanced ``ctl_clk``'s branch on estimated wires; routed, a
       long trunk left the branch and the divider's leaves 40 ps late
     - ECO rounds move the divider's gate and the ``ctl_phase`` register
       along ``clk``'s tree and size the gate on extracted wires; hold in
       shift repaired against both references
     - run 017; sign-off slack and clocks of run 019
   * - test-mode reset count on the netlists (22 against 20)
     - the sign-off simulator evaluated ``rst_n & scan_mode`` of the
       synchronizer's bypass only at time 0, the bench driving both from
       class code
     - the bench drives the reset and mode inputs from module variables
     - run 020; sign-off gatesim of run 019
   * - four-state reset check given a divider start
     - the divider's toggle register had no defined state
     - the divider's phase is set as the core reset ends, while the control
       domain is still in reset
     - run 020; ``make xcheck-rop_top``
   * - static IR drop at the slices' centres
     - the slices' current spread through M9 and M8 at a fifth of each layer
       and through one V6 array in two near the centre
     - M7 straps every 2.7 um, M8 and M9 2 um every 6 um
     - run 018; sign-off ir of run 019
   * - hold buffers
     - most sit on port paths, padded for a reference register chosen
       before the wires were annotated; scan links crossed leaves
     - constraints read again once the wires are annotated; chains walked
       leaf by leaf in falling clock arrival
     - run 015
   * - L2 bandwidth lower at shorter round trips
     - a metadata sector read waited behind the tile reads, and the new
       sector's lookups behind it
     - the distributor names each new sector to the metadata cache, which
       fetches it ahead; fill credits held 20 cycles; six tile reads
     - run 021; bench ``test=workload`` over 8, 16, 24 and 29 cycles
   * - cycle counts differing between the simulators
     - draws in one expression, wide calls in both branches, shared
       generators in forked threads, a dropped store in one simulator
     - one draw a statement, a generator a thread
     - run 021; both simulators print the same lines
   * - a spare square short of its inverter
     - spares were legalized with the other cells before they were locked
     - each spare on a legal site inside its square, locked when made
     - run 016; ``make routedcheck-rop_top``
   * - coverage in CI
     - the RTL is frozen
     - CI runs coverage with the function checks
     - ``make ci``
   * - a tool's name outside the tool layer
     - one comment of the timing session script
     - the comment speaks of the router session
     - ``grep`` over the repository outside ``tools/``

Release review findings
-----------------------

Release 1.0 was rebuilt from a clean checkout and its hand-off read as chip
integration receives it. Revision A's layout stays as it was; each finding
names the run record or test that answers it.

.. list-table::
   :header-rows: 1

   * - finding
     - cause found
     - fix
     - run or test
   * - revision B's top views describe revision A's slice
     - every top session took the slice views from the base slice's
       folder, so the respin top's ECO stage and its Liberty views read
       revision A's slice
     - a session may name its slice views; revision B's top stage, views
       and reports read revision B's; its DEF, netlist and GDS layers are
       unchanged, its Liberty moves by 0.2 ps at most, and ``quad_ready``'s
       arcs by 0.01 ps against revision A's at every corner
     - run 024; ``make views-compare``
   * - final netlists not proven equal to their RTL
     - the sign-off command's own equivalence leaves some compare points to
       random cycles (slice 385 of 25,561, top 4 of 53,882), and CI proves
       only the slice's placed netlist
     - the equivalence checker proves every final netlist of both revisions
       against its own RTL, each a step of ``make signoff``, every compare
       point proven
     - run 024; ``make equivalence-LEVEL``, ``make equivalence-bad``
   * - what the DRC covered
     - the sign-off's DRC checks a draw of the die's 10 um windows, 36 of
       the slice's 176 and 227 of the top's 1,134, which the README did not
       say
     - five further draws a level on revision B's masks, each with its own
       seed, windows and markers listed
     - run 024; ``make drc-draws``, ``make drc-draws-bad``
   * - release bars not applied
     - release 1.0 was signed by ordinary runs
     - ``make signoff`` runs the sign-off command with its release bars,
       which hold the main figures to ``runs/signoff.csv``; the command
       refuses ``--record`` in a release run, so recording is a run of its
       own (``RECORD=1``)
     - run 024
   * - stale figures in the hand-off documents
     - the integration notes kept the power and IR figures of an earlier
       grid
     - README, specification results and integration notes brought to the
       release run, each naming its run and release 1.0.1's commit
     - runs 024 and 025
   * - no single ``make signoff`` of the release commit
     - revision B's top sign-off was stopped by the machine running out of
       memory with DRC draws beside it, and the final-netlist proofs joined
       the target after the run had started
     - one ``make signoff`` of 2f20573 from a clean checkout, with the
       machine to itself: 27 of 27 steps in 3 h 01 min
     - run 025
   * - hold buffers at setup-critical D pins
     - the route stage's hold repair padded endpoints that already met its
       margin; 20 of the 22 chains at the 50 worst setup endpoints serve no
       check that sign-off times
     - listed for a next layout (revision A does not change): drop such
       chains, or delay the configuration bit's own branch, giving back up
       to 133 ps of setup a path
     - run 023; ``make timing-reports``, ``make hold-insertion``
   * - clock tree depth
     - 9 to 13 buffers to the top's registers, 395.8 to 456.9 ps at SS;
       the flat 5% derate costs a typical path about 22 ps
     - listed; launch and capture under one branch would give back about
       17 ps on the paths that share only the root buffer
     - run 023; ``make timing-reports``

Review of the 1100 MHz speed grade
----------------------------------

The plan for the 1100 MHz grade was read against the requirements before
its first layout. Each finding names the test or run that covers it on the
grade.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - A stage added to S1, S4 or S5 makes the last quad that the fill stop
       cannot block write in the same cycle as slice 0's first fill row, on
       a bank that row 0 also writes, so one write is lost.
     - high
     - The grade keeps every latency of the release. RTL changes go inside
       the existing stages; a stage that cannot be avoided is an
       architecture change that derives the stop lead again.
     - bench ``test=fills`` (fill-collision phase) with the write-port
       assertion, on the grade's RTL (``make GRADE=1100 sim``) and its
       netlists (sign-off gatesim of ``rop_slice_1100`` and
       ``rop_top_1100``); ``make latency``, which compares the grade's hit,
       fill, forward, distributor and ready-window latencies with the
       release's, and ``make latency-bad``
   * - 20
     - A stage added to the blend lets a quad three behind a same-pixel
       quad read its destination before the earlier write, and a tag
       search split over two cycles counts one more quad in flight than
       the ready window allows.
     - high
     - As for 19: the hold-back, replay spacing and ready window stay
       derived from one unchanged latency.
     - bench ``test=fills`` and ``test=miss_storm`` on the grade's RTL and
       netlists; ``make latency`` (forward distance 3 to 4, distributor
       hold-back of two quads, ready window as the release's); no latency
       changed, so the pipeline model needs no new run
   * - 21
     - The IR headroom (22% in the slice, 33% at the top) may not cover the
       faster clock, SLVT leakage and a stronger clock tree.
     - medium
     - Power estimated with the grade's SLVT cells and tree at the IR
       check's corner, static IR on the placed design before routing, LVT
       where it is enough, slice straps if needed.
     - ``make GRADE=1100 placed-ir-rop_slice`` on the placed slice; the
       sign-off power and ir checks of both grade levels
   * - 22
     - A grade built from revision A's function would drop the fill-reject
       flag and Change 1's reserve entry.
     - medium
     - The grade's RTL is a copy of the base with the respin's patches
       applied as logic, judged by revision B's testbench.
     - the Change 1 and Change 2 tests of revision B's testbench (bench
       ``test=queue_reserve`` in the slice's list, and ``test=codec``'s
       fill-reject-flag phases) on the grade's RTL and netlists, in both
       grade sign-off runs
   * - 23
     - One verdict for the repository would mark the release unsigned while
       the grade closes.
     - low
     - Each product has its own target and verdict: ``make signoff`` for
       revisions A and B, ``make signoff-1100`` for the grade; the grade's
       misses stand in the pending list under its own names.
     - the README's verdicts by product, each from its own clean run
