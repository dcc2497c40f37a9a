023 Top: hold chains at setup-critical pins, and the clock tree's depth
=======================================================================

Two weaknesses of revision A's top, measured on its final layout (run 019)
without changing it: hold buffers that stand at the D pins of the worst
setup endpoints, and a clock tree of about eleven levels whose derates cost
every path. The data are the final top's database (``6_final.odb``), the
sign-off's extraction at SS, TT and FF, the flow's own extraction
(``6_final.spef``) for the layout's view, the slice's timing views and the
final timing report. ``make timing-reports`` writes every figure below to
``build/timing_reports``, on four threads; ``make hold-insertion`` replays the route
stage's repairs on the tree stage's database in memory and writes nothing
back.

Three views of the same netlist are timed. Function holds ``scan_en`` and
``scan_mode`` at 0, shift holds them at 1 and times the scan path from the
chain's previous flop, both on the sign-off's extraction by corner. The
layout view leaves the scan controls free and adds the shift reference of
the ``ctl_`` inputs, as the second ECO round repairs hold, on the flow's one
extraction. Hold cells are the cells that the hold repair names ``hold*``.

Hold chains
-----------

On the final top the worst setup path, into
``u_memory_side.u_meta_cache.c_base[14]$_DFF_P_``, ends in three hold
buffers, and the second worst group, into ``u_bs_broadcast.bs_ctrl``, in
five or more. Every buffer of both chains serves one check
only, the hold check at its own D pin, in every mode and corner. The
hold-critical path starts at a configuration register of the control port
(``ctl_clk`` in function, ``clk`` through the open divider gate in shift),
and the D pin's check and its paths are the same in both modes, so function
and shift give the same slacks. The scan path is no part of it: the SI pin
has its own net from the chain's previous flop.

.. list-table::
   :header-rows: 1

   * - figure
     - ``u_meta_cache.c_base[14]``
     - ``u_bs_broadcast.bs_ctrl[13]``
   * - worst setup path, SS (sign-off extraction; final report)
     - from ``u_way1.u_macro/rd_out[49]``: +48.09 ps; +41.88 ps
     - from ``resend_count[2]``: +55.95 ps; +43.16 ps
   * - hold cells at the D pin, delay on the setup path at SS
     - ``hold50682`` (BUFx4) 41.0, ``hold51078`` 30.2, ``hold51079``
       28.4: 99.6 ps (100.2 ps on the flow's extraction)
     - ``hold22421`` 32.7, ``hold50586`` 25.0, ``hold50587`` 24.9,
       ``hold51008`` 25.3, ``hold51009`` 25.0 (all BUFx2): 132.9 ps
       (134.1 ps)
   * - launch of the hold-critical path
     - ``u_ctl_regs.g_surface[3].u_meta.g_bit[19]``
     - ``u_ctl_regs.g_blend[1].u_ctrl.g_bit[13]``
   * - hold at FF, function and shift; layout view
     - +73.40 ps; +75.96 ps
     - +78.37 ps; +81.87 ps
   * - chain's delay on that path at FF
     - 40.1 ps
     - 58.7 ps
   * - hold at FF without the chain, function and shift; layout view
     - +33.3 ps; +35.7 ps
     - +19.7 ps; +22.8 ps
   * - the same at TT and SS (function)
     - +59.7 ps, +107.6 ps
     - +43.1 ps, +87.2 ps
   * - setup of the launch's own branch to the pin, SS
     - +529 to +556 ps (four surface copies)
     - +496 to +532 ps (four blend copies)
   * - SI pin in shift at FF
     - +25.9 ps from ``c_base[11]``
     - +14.4 ps from ``g_slice[3].u_port.bs_const_n[11]``
   * - hold at FF without the derates (function)
     - +102.8 ps
     - +107.5 ps

.. code-block:: text

   0.71  219.81 ^ u_ctl_regs.g_surface[3].u_meta.g_bit[19].g_stored.bit_q$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  16.51  329.01 v hold50682/Y (BUFx4_ASAP7_75t_R)
  12.02  341.04 v hold51078/Y (BUFx2_ASAP7_75t_R)
  11.56  352.60 v hold51079/Y (BUFx2_ASAP7_75t_R)
   2.10  268.40 ^ u_memory_side.u_meta_cache.c_base[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -2.69  273.71   clock reconvergence pessimism
         73.40   slack (MET)

The launch and capture clocks part at the root buffer, and at FF the
configuration register's clock stands 48.6 ps ahead of the capture's.
Neither chain is needed by any check that sign-off times: without them
both endpoints keep more hold slack than the top's worst (+9.7 ps).

The pattern is common. Of the 50 worst setup endpoints at SS, 26 carry hold
cells on their worst path (105 cells, 3.10 ns at SS), and 22 end in a chain
at the D pin (88 cells, 2.50 ns at SS). The other four are distributor
paths from ``quad_valid``, whose nine hold cells sit on the port's branches
and serve the port's own hold checks at ``quad_ready``, ``pending[1]`` and
``taken_count[2]`` (+36.8 to +60.6 ps at FF).

.. list-table::
   :header-rows: 1

   * - endpoints with a chain at the pin
     - chains, cells
     - delay at SS
     - hold-critical launch
     - hold at FF without the chain, function (shift; layout view)
   * - ``u_bs_broadcast.bs_ctrl``, ``bs_const``
     - 14, 71 (4 to 7 a pin)
     - 1,979 ps
     - ``u_ctl_regs.g_blend[*]`` control and constant bits
     - -1.96 to +22.95 ps (the same; +0.25 to +25.84 ps)
   * - ``u_meta_cache.c_base``
     - 4, 11
     - 348 ps
     - ``u_ctl_regs.g_surface[3].u_meta`` bits
     - +26.96 to +42.92 ps (the same; +29.12 to +45.54 ps)
   * - ``u_distributor.pending``
     - 3, 5
     - 146 ps
     - port ``quad_valid[2]``
     - +6.47 to +27.70 ps (+5.42 to +26.65; +3.07 to +24.59 ps)
   * - ``u_encoder.u_pack.s2_data[152]``
     - 1, 1
     - 31 ps
     - ``u_pack.s1_data[152]``
     - +23.25 ps (the same; +23.69 ps)

Only ``bs_ctrl[21]`` (-1.96 ps) and ``bs_ctrl[20]`` (-1.16 ps) would fail
hold at FF without their chains of 7 and 6 cells, in function and shift; a
single BUFx2 (about 11.5 ps at FF) covers each. No sign-off check needs
the other 20 chains. The derates take about 29 ps of hold slack at FF from
each of the 18 checks launched by a configuration register, since launch
and capture share only the root buffer.

Where the chains came from
--------------------------

The replay of the route stage on ``5_cts.odb`` (global route, its
estimated wires, design repair, setup repair, hold repair with the 3 ps
margin, scan controls free) ends with 5,506 hold cells in the level, as
many as ``6_route.odb`` holds, and with the same 22 pin chains, name for
name. The first one or two cells of the 14 ``u_bs_broadcast`` chains
(``hold22xxx``) were already there from the tree stage.

.. code-block:: text

   step setup repair    3285 hold cells in the level, 26 endpoints under the 3 ps hold margin at FF
   step setup repair    u_memory_side.u_meta_cache.c_base[14]$_DFF_P_/D      hold FF   16.39 ...  pin chain {}
   step setup repair    u_bs_broadcast.bs_ctrl[13]$_DFF_P_/D                 hold FF    7.72 ...  pin chain {hold22421}
   step hold repair     5506 hold cells in the level, 0 endpoints under the 3 ps hold margin at FF
   step hold repair     u_memory_side.u_meta_cache.c_base[14]$_DFF_P_/D      hold FF   71.33 ...  pin chain {hold50682 hold51078 hold51079}
   step hold repair     u_bs_broadcast.bs_ctrl[13]$_DFF_P_/D                 hold FF   69.17 ...  pin chain {hold22421 hold50586 hold50587 hold51008 hold51009}

Before the hold repair, 21 of the 22 endpoints already met the 3 ps margin,
at +4.0 to +23.7 ps (only ``pending[0]`` stood at +1.6 ps). The repair
added 2,221 cells for the level's 26 endpoints under the margin and left
these 22 at +34.5 to +71.7 ps. The ECO rounds left the chains as they
were, and on the final extracted wires the endpoints gain a few more
picoseconds.

Next layout
-----------

* Drop a chain at a D pin whose endpoint keeps the margin without it. On
  these endpoints that gives back the chain's SS delay to setup: 99.6 ps at
  ``c_base[14]`` (+48.1 to about +147.7 ps) and 132.9 ps at ``bs_ctrl[13]``
  (+56.0 to about +188.9 ps), 2.50 ns over the 22. The worst of the 50
  endpoints would then be +57.2 ps (``u_distributor.accept_ready``) in
  place of +48.1 ps.
* Where hold is short, put the delay on the short branch: the
  configuration bit's own fan-in (``u_ctl_regs.g_blend[6].u_ctrl.g_bit[21]``
  to ``bs_ctrl[21]`` has +543 ps of setup at SS), not the D net shared with
  the setup path from ``resend_count``. The flow already did so on some
  branches of ``c_base[14]`` (13.6 and 17.7 ps on the ``g_surface[0]`` and
  ``[1]`` branches).
* Repair hold in the route stage against the extracted wires of the ECO
  rounds, or repair there only what misses the margin, so that endpoints
  that meet it are not padded.
* Useful skew is not needed for these checks. The configuration registers
  sit on ``ctl_clk``, whose registers are balanced to ``clk``'s mean for the
  port budgets (run 017), so skewing them would move that balance.

Clock tree depth
----------------

The top's 17,244 registers take 9 to 13 buffers of ``clk``'s tree (10.95
on average) and 0.67 clock gates on average. Insertion delays below are
the late arrivals at SS without derates (the timer's early arrivals stand
20.8 ps below them even so); the derated late arrival is what a setup
launch sees.

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - buffers min, mean, max
     - gates, mean
     - insertion at SS, min, mean, max
     - derated late, early (mean)
   * - west channel
     - 12
     - 12, 12.58, 13
     - 0
     - 407.8, 413.4, 423.5 ps
     - 434.1, 382.5 ps
   * - south strip
     - 2,513
     - 10, 11.30, 13
     - 0.55
     - 395.8, 413.7, 456.9 ps
     - 434.4, 372.6 ps
   * - channels between the slices
     - 728
     - 10, 11.52, 12
     - 0.09
     - 397.7, 416.4, 446.0 ps
     - 437.3, 378.0 ps
   * - north strip
     - 3,653
     - 9, 11.17, 12
     - 0.24
     - 397.3, 414.1, 431.0 ps
     - 434.8, 378.0 ps
   * - codec column
     - 10,338
     - 9, 10.75, 12
     - 0.89
     - 396.2, 407.0, 429.5 ps
     - 427.4, 365.4 ps
   * - all the top's registers
     - 17,244
     - 9, 10.95, 13
     - 0.67
     - 395.8, 409.9, 456.9 ps
     - 430.4, 369.7 ps

The registers spread over 61.1 ps without derates (64.1 ps derated late),
at 35.4 ps a level on average.

.. list-table::
   :header-rows: 1

   * - unit
     - sinks
     - buffers min, mean, max
     - gates, mean
     - insertion at SS, min, mean, max
   * - ``u_distributor``
     - 2,167
     - 10, 11.12, 12
     - 0.67
     - 398.5, 416.2, 456.9 ps
   * - slice port registers (``g_slice[*].u_port``)
     - 2,084
     - 11, 11.69, 13
     - 0
     - 397.2, 413.1, 451.6 ps
   * - ``u_encoder.u_buffer``
     - 3,224
     - 10, 10.68, 11
     - 1.00
     - 396.3, 403.0, 413.0 ps
   * - ``u_encoder`` ``u_pack``, ``u_analyze``, ``u_output``, ``u_tiles``
     - 1,115, 595, 586, 534
     - 9 to 12, 10.57 to 11.25
     - 1.00 to 1.43
     - 398.3 to 424.6 ps, means 408.5 to 409.9 ps
   * - ``u_memory_side.u_decoder``
     - 1,644
     - 10, 10.34, 12
     - 0.82
     - 401.4, 409.6, 429.5 ps
   * - ``u_memory_side.u_fill_bus``
     - 1,398
     - 11, 11.54, 12
     - 0
     - 401.6, 416.3, 431.0 ps
   * - ``u_memory_side.u_fill_ctl``
     - 1,070
     - 10, 10.50, 12
     - 0.80
     - 397.2, 407.3, 420.4 ps
   * - ``u_memory_side.u_meta_cache``
     - 855
     - 10, 10.82, 12
     - 0.59
     - 400.8, 408.2, 428.5 ps
   * - ``u_memory_side.u_l2_port``
     - 633
     - 10, 11.24, 12
     - 0.18
     - 400.9, 408.8, 416.7 ps
   * - ``u_ctl_regs`` (``ctl_clk``, through the divider gate)
     - 784
     - 9, 9.98, 10
     - 1.04
     - 398.7, 406.8, 428.6 ps
   * - ``u_counters``, ``u_bs_broadcast``, ``u_status``
     - 131, 73, 17
     - 11 to 12
     - 0
     - 405.6 to 446.0 ps, means 415.0 to 426.6 ps
   * - spare flops
     - 289
     - 10, 11.43, 13
     - 0.20
     - 395.8, 410.6, 447.9 ps
   * - metadata ways, encoder banks (clock pins)
     - 2, 4
     - 11 to 12
     - 0
     - 411.6 to 420.0 ps, 414.0 to 416.1 ps
   * - slice clock pins
     - 4
     - 5, 5, 5
     - 0
     - 186.7, 198.8, 204.2 ps (derated late 208.7 ps)

Derates
-------

The constraints of both modes set a flat derate, 0.95 early and 1.05 late
on every cell and net (0.90 and 1.10 on the memories' cells), and
``signoff/rop_top.limits.toml`` sets none; no derate depends on depth. At
35.4 ps a level each level costs about 1.8 ps on each side of a check, so
the cost of a path is set by the tree below the point its launch and
capture share. Taken per path as the late launch and early capture against
the same arrivals without derates, less what the derates add to the
reconvergence credit at the common point:

.. list-table::
   :header-rows: 1

   * - setup paths at SS, function
     - launch
     - capture
     - credit
     - net cost, mean (median, range)
     - tree below the common point, launch and capture
     - levels shared, mean (median)
   * - 50 worst
     - 20.7 ps
     - 19.6 ps
     - 16.9 ps
     - 23.4 ps (20.0, 6.7 to 36.8)
     - 482.9 ps
     - 4.7 (6)
   * - 1,613 worst between two sinks of the tree
     - 20.6 ps
     - 19.4 ps
     - 18.1 ps
     - 21.9 ps (21.2, 5.8 to 38.5)
     - 453.3 ps
     - 5.0 (5)

The typical path pays about 22 ps, 4.8% of the tree below its common point.
Among the 50 worst, 22 paths share six levels (common point
``clkbuf_6_5__f_clk``: 18 decoder paths into ``row_data_n`` and the four
from metadata way 1 to ``c_base``) and pay 18.5 to 20.2 ps; the 15
``resend_count`` to ``bs_ctrl`` and ``bs_const`` paths share only the root
buffer and pay 36.7 ps. Launch and capture of those 15 under one branch of
the tree would give back about 17 ps each.

Not measured
------------

* The chains were not taken out of a layout; revision A does not change.
  The slack without a chain is the slack less the chain's delay on the
  same path, so the driver's lighter load and the wire left in its place
  are not timed.
* The tree stage's own hold repair, which placed the first cell of the
  ``u_bs_broadcast`` chains, was not replayed, since that needs the tree
  built again. Why the route stage's hold repair padded endpoints that met
  its margin was not traced inside the repair; the replay shows only that
  it did.
* The slices' own trees are not included: the slices are read by their
  timing views, and the 27 of the 1,613 paths that end at a slice pin count
  from that pin.
* The clock report is at SS only, in function. Hold cells beyond the 50
  worst setup endpoints are not counted here (run 015 counts them all).
* With no depth-based derate in the constraints, no derate table by depth
  was compared.
